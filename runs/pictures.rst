Layout pictures
===============

The placement by unit is that of the release 1.2 lane floorplan, drawn
from the clock-tree database of ``fa20b00`` (``2026-12-27-lane-floorplan``),
which has not been routed. The other pictures are those of release 1.1. Its
congestion map is drawn from the routed database of the clean build of
``ca89b51`` (``2026-12-26-clock-slew-eco``), which the release keeps up to
its ECO. The drop maps and the final layout
(``final.png``, shown in the README) are drawn from the final database of
the candidate's build (``2026-12-27-clock-gate-median``). The release run
of ``a5cd8e3`` (``2026-12-27-release-run-1.1``) repeated that build: its
clock-tree database equals that of ``ca89b51`` byte for byte, and its final
DEF the candidate's.
``make runs-pictures`` draws them again from the build in ``build/pimc``
and copies them here. The drop maps need the maps that ``make check-ir-drop``
writes, and that check needs the workload activity of ``make check-power-runs``.

.. image:: placement-units.png

Placement after the clock trees (``cts.odb``, ``scripts/layout_image.py
--units``), every logic cell coloured by its unit, with the clock buffers
(black), the clock gates (red) and a line from each clock net's driver to
every buffer and gate that it drives. The nets from the last buffers and
gates to the flip-flops are not drawn. Each lane lies in its own band east
of its history (H) and tap (T) register files, with the normalizer and the
cancel unit in the column east of the bands. The picture is of the release
1.2 flow run at ``1b69d1c`` (``runs/2026-12-27-respin-flow.rst``). The tree
has 136 buffers and 655 gates and clones. A cell takes the unit of its
instance name (114,324 cells). The 3,008 cells without a unit in their name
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
61.5% of their tracks and M5 to M7 51.2% (release 1.0: 61.6% and 51.3%).
Outside the macros the fullest bins are 91% on M2 to M4 around (88, 74) um,
and 80% on M5 to M7 around (54, 20) um, beside the
detector RAMs at the south edge.
The global route had no overflow.

.. image:: ir-vdd.png

Static drop of VDD at 1.25 times full-load power on the final layout
(``final.odb``, ``scripts/ir_image.py`` on the map that
``scripts/ir_drop.tcl`` writes), with the workload activity and the
extracted parasitics of the power runs, the six VDD bumps and the worst
point. The worst is 5.00 mV (0.71%; release 1.0: 5.41 mV) at a clock
buffer of the register file's tree at (73.1, 133.7) um, beside the
north-east corner of the lane 2 history RAM, about 50 um from the nearest
VDD bumps. The south-east corner, furthest from the bumps, lies around 3.5
to 4 mV.

.. image:: ir-vss.png

Static drop of VSS from the same analysis, with the six VSS bumps. The
worst is 3.77 mV (0.54%; release 1.0: 4.73 mV at a leaf clock buffer at
the east end of the centre band) at the detector's memory clock gate
clone ``u_dtd/u_clock_gate.u_icg_macro1``, at (53.0, 33.5) um.
