Release 1.2 candidate build
===========================

The whole flow and the sign-off of the release 1.2 respin at ``5481b66``,
the first run with the tree stage's gates moved off trunk nets
(``2026-12-27-trunk-gates``).

How it ran
----------

- A clone of ``5481b66`` with an empty ``HOME``, 8 threads, ``make signoff
  SIGNOFF_FLAGS=--record``, so that ``signoff run`` wrote
  ``runs/signoff.csv``, which is committed from it.
- The build folder started with the synthesis, floorplan, grid and
  placement of the working build (``2026-12-27-respin-flow``, made at
  ``635e859``). No input of those stages changed between ``635e859`` and
  ``5481b66`` (only ``flow/cts.tcl``, ``flow/scan_reorder.tcl`` and
  ``scripts/check_floorplan.py`` did), so make kept them by their
  checksums, and every stage from the tree on ran in this build. The flow
  repeats exactly at 8 threads: the tree database equals the one of the
  trunk-gate trial, made from the same placement, in every reported
  figure.
- The sign-off run found no ``../shared/lock`` beside the clone, so its
  ``lock`` check was N/A. The release run must have it.

Stages
------

==================  ===================================================================
stage               result
==================  ===================================================================
tree                setup +28.1 ps, hold +8.2 ps; clk skew 59.4 ps at SS, worst
                    clock-pin slew 53.6 ps at SS (estimate); 18,224 um2
route               detailed route with no violation, 713,936 um of wire; setup
                    -14.0 ps and hold +7.7 ps after repair on global-route parasitics
ECO                 2 passes, extracted: setup -13.1 to +11.6 ps, hold -2.4 to
                    +8.1 ps; one clock gate resized (``u_dtd/_16282_``, ICGx6p67DC
                    to ICGx8DC, 76.0 ps at its registers), none moved more than
                    2 um (1.1: 37 and 22); pass 1's first route stopped on DRT-1231
                    at a ``scan_en`` net and its second attempt routed clean
fill                73,902 decap cells (12,152.5 um2) and 69,862 fillers
sign-off            SIGNOFF PASS, 27 checks passed; N/A: lock, frozen, antenna,
                    rebuilt, levels, faults, record
own checks          all passed or pending (frozen power)
==================  ===================================================================

Figures
-------

Sign-off (``build/signoff/pimc/report.json``) and the own checks
(``build/pimc/checks``):

=========================================  ===============================================
figure                                     value
=========================================  ===============================================
setup slack, func, SS / TT / FF            +11.6 / +76.1 / +97.4 ps
worst setup path, SS                       ``u_dtd/power_y[2]`` to ``u_dtd/b3[4]``
worst at TT and FF                         ``rst_n`` to ``s_axis_ul_tready`` (port to
                                           port); other paths from +184.0 / +252.1 ps
hold slack, func, SS / TT / FF             +24.2 / +14.4 / +3.8 ps
shift mode, SS                             setup +5,603 ps, hold +24.2 ps
``clk`` skew, SS / TT / FF                 77.9 / 63.2 / 55.7 ps (earliest
                                           ``u_filter/u_cancel/reduced_valid``, latest
                                           ``u_dtd/x_real[1]``)
``clk`` insertion, SS                      226.2 to 304.1 ps
``aclk`` skew and insertion, SS            25.7 ps, 252.4 to 278.1 ps
clock-pin slew at the registers, TT        50.1 ps (sign-off, 10,705 pins)
``scan_en`` slew, SS / TT                  237.5 / 160.8 ps
port skew, SS, ``clk`` / ``aclk``          40.7 / 13.6 ps (limits 47.1 / 94.1 ps)
SLVT share                                 1.3% of logic cells and of all instances
flops behind clock gates                   97.6% (10,451 of 10,705)
static drop at 1.25 x full load            VDD 0.82% (5.77 mV), VSS 0.77% (5.37 mV)
sign-off's drop (its own load)             VDD 0.68%, VSS 0.61%
power, TT, full load / idle / frozen       41.19 / 3.94 / 31.18 mW
idle / frozen ratio                        9.6% / 75.7%
placed cells                               118,415 logic cells, 147,875 fill, tap and
                                           decap cells
cell area, utilization                     16,251.7 um2, 55.3% with the macros
signal wire                                714,117 um
synthesized cells                          112,259
=========================================  ===============================================

Power against 1.1
-----------------

Both routed, extracted, TT, with the testbench's activity; 1.1 from its
release build, with ``make power-breakdown`` run on it in this session:

=============================  =======================  =======================
unit, full load / frozen mW    1.1 (``a5cd8e3``)        1.2 candidate
=============================  =======================  =======================
three lanes                    28.90 / 19.00            30.28 / 20.37
basis                          2.05 / 2.05              2.12 / 2.12
detector                       3.99 / 3.99              4.30 / 4.30
normalizer, cancel, sweep      2.23 / 2.14              2.42 / 2.32
register file                  1.12 / 1.12              0.19 / 0.19
clock trunk                    1.56 / 1.56              1.74 / 1.74
ports, stream, alignment       0.28 / 0.27              0.15 / 0.14
total                          40.13 / 30.13 (75.1%)    41.19 / 31.18 (75.7%)
=============================  =======================  =======================

In the lanes, by function (full load / frozen mW): MAC multipliers and
pre-adders 12.88 / 12.71 against 13.92 / 13.74, carry-save accumulator
3.18 / 3.17 against 3.40 / 3.39, lane clock gates and their tree
2.65 / 1.91 against 2.82 / 2.06; update products and tap write path
within 0.05 mW of 1.1.

The register file's gate saves 0.93 mW in each run (1.12 to 0.19 mW),
idle included, which takes idle from 11.4% to 9.6%. Full load less frozen
power is 10.0 mW in both releases, so the frozen ratio follows full load:
the MAC with the two bits of the exact lane sum, the accumulator and the
longer wires of the lane bands take 1.4 mW more in the lanes, in both
states, and the detector and the basis 0.4 mW more. The routed wire grew
from 584,860 to 714,117 um (sign-off's figures). Summed by the driver's unit with a script
outside the repository, the lanes' multipliers ``u_k2`` and ``u_k3`` grew
by 10.7 and 9.9 mm, the detector's dot products by 17 mm and the basis
multiplier by 7.4 mm (1.1's final database against this build's routed
one). The bands give each lane the core's density (52% of the band), so
each lane spreads over a band wider than it needs; the trial with bands
at 70% (``2026-12-28-band-density``) measures what that costs. Frozen
power at 75.7% misses the 1.1 figure (75.1%) that the release must keep.

Skew from tree to final layout
------------------------------

``clk`` skew at SS rose from 59.4 ps at the tree (placement estimate,
clock wires on M5) to 77.9 ps on the final layout (extracted). The own
clock-tree check, run on both databases with a copy that writes every
sink's arrival (outside the repository), gives the change sink by sink:
a mean of -0.7 ps, from -14.0 to +16.7 ps, in a gradient from west to
east. The detector's registers arrive 5.6 ps later on the mean (up to
16.7 ps), the stream input's 4.9 ps and the sweep's 3.8 ps, while the
normalizer's arrive 7.1 ps earlier and the cancel unit's 5.6 ps earlier;
the spare flops follow their place, from +12.8 ps in the west column to
-14.0 ps in the east. The latest sink, ``u_dtd/x_real[1]``, went from
287.6 to 304.1 ps, and the earliest, ``u_filter/u_cancel/reduced_valid``,
from 234.5 to 226.2 ps.

The gradient is already in the trunk (the same copy, writing the arrival
at each buffer's input): the level-3 BUFx24 in the west and south-west
(``clkbuf_3_0_0_clk`` at (34.9, 48.9) um, ``clkbuf_3_1_0_clk`` at (76.9,
45.9) um) read +7.1 and +5.6 ps against the estimate, the two north-west
ones +1.6 and +1.7 ps, and the four in the east -5.2 to -5.6 ps. At level
2 the west pair reads +2.5 and +1.1 ps and the east pair -5.5 and -5.6 ps.
The tree builder balanced the trunk on the estimate, so these 12.7 ps at
level 3 reach every sink below. One lead, read from the final database
with a script outside the repository: the west level-1 trunk net
(``clknet_1_0_0_clk``) is routed 72.0 um long for a half-perimeter of
61.9 um, mostly on M5, where the east one (``clknet_1_1_0_clk``) is
routed 60.3 um for 59.5 um; at level 2 the west nets are 60.7 and 54.2 um
for 57.6 and 54.1 um. The rest of the gradient (layers, the loads of the
level-3 nets) was not traced.

Not run
-------

- The release run (``make signoff SIGNOFF_FLAGS=--release`` in a clean
  checkout with an empty build folder, and the lock beside it).
- DRC on windows other than sign-off's 71 of 352.
