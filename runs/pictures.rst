Layout pictures
===============

Every picture is of the release 1.2 candidate build at ``f9eba6f``, the
port-repair layout (``2026-12-28-port-repair-layout``), whose tree and
route databases are those of the rebuild of ``56bfb8b`` from an empty
build folder: the placement by unit from its
clock-tree database, the congestion map from its routed database, and the
drop maps and the final layout (``final.png``, shown in the README) from
its final database. ``make runs-pictures`` and ``make runs-final`` draw
them again from the build in ``build/pimc`` and copy them here. The drop
maps need the maps that ``make check-ir-drop`` writes, and that check
needs the workload activity of ``make check-power-runs``. The pictures of
release 1.1 are in the history at ``a5cd8e3``.

.. image:: placement-units.png

Placement after the clock trees (``cts.odb``, ``scripts/layout_image.py
--units``), every logic cell coloured by its unit, with the clock buffers
(black), the clock gates (red) and a line from each clock net's driver to
every buffer and gate that it drives. The nets from the last buffers and
gates to the flip-flops are not drawn. Each lane lies in its own band east
of its history (H) and tap (T) register files, with the normalizer and the
cancel unit in the column east of the bands. The tree has 136 buffers and 617
gates and clones. A cell takes the unit of its instance name (113,579
cells). The 3,009 cells without a unit in their name
(repair, hold, tie and port buffers, the ``scan_en`` tree and the spare
cells) take the unit of most of the cells on their signal nets, repeated
until no cell changes, and the 76 left without one are drawn grey. Tap cells are not drawn. Macros are tinted by their unit. Each
memory clock pin has its own gate clone beside it.

.. image:: route-congestion.png

Global-route usage against capacity in the routed database (``routed.odb``,
``scripts/congestion_image.py``), as the route stage's global router left it
in the gcell grid, for M2 to M4 and for M5 to M7, with the macros outlined.
The router counts the tracks that macros, power straps and the layer
adjustment take as used, so the macros show full on M2 to M4. M2 to M4 use
64.9% of their tracks and M5 to M7 52.8% (release 1.1: 61.5% and 51.2%).
Outside the macros the fullest bins are 98% on M2 to M4 around (74, 64) um
and 97% around (75, 15) um, along the east edge of the lane register
files, and 96% in the north-east corner around (202, 146) um, under the
AXI4-Lite read pins; on M5 to M7 92% around (71, 80) um, beside the lane 1
register files. The global route
had no overflow, and the detailed route no violation.

.. image:: ir-vdd.png

Static drop of VDD at 1.25 times full-load power on the final layout
(``final.odb``, ``scripts/ir_image.py`` on the map that
``scripts/ir_drop.tcl`` writes), with the workload activity and the
extracted parasitics of the power runs, the six VDD bumps and the worst
point. The worst is 4.97 mV (0.71%; release 1.1: 5.00 mV) at the lane 0
tap file ``u_filter/g_lane[0].u_lane/u_taps.u_ram`` at (67.1, 10.7) um.

.. image:: ir-vss.png

Static drop of VSS from the same analysis, with the six VSS bumps. The
worst is 5.74 mV (0.82%; release 1.1: 3.77 mV) at the detector's memory
clock gate clone ``u_dtd/u_clock_gate.u_icg_macro2``, at (53.0, 34.0) um.
