Lane floorplan of release 1.2
=============================

In release 1.1 the global placer put lane 0's logic in the south-east
corner, about 100 um east of its history and tap register files, and split
lane 2 in two (release 1.1's placement picture, drawn from the build of
``2026-12-26-clock-slew-eco``). The
regions tried for 1.1 failed legalization (``2026-12-26-lane-regions``),
because repair buffers belonged to no group and the port buffers of the
north edge fell inside lane 2's region. Release 1.2 keeps the 1.1 outline,
core, macros and pins.

Change
------

``flow/floorplan.tcl`` (``fa20b00``) gives each lane a band east of its
register files, as an odb region with a group of the lane's cells. A band
has the lane's share of the cell area applied to the free core area, which
gives 70.1 to 173.9 um in x and 45.4 um of height for each lane, and stops
5.4 um above the core bottom and 10.8 um below its top. ``flow/place.tcl``
removes the regions and groups right after global placement, before any
cell is added, so the spare, scan, tie, port, repair, tree and hold cells
join no group and legalization sees none. The timing-driven iterations of
global placement run with ``-keep_resize_below_overflow 0``. They weight
nets only, because this placer puts every cell that repair adds during
placement outside all regions, however far from the lane that it serves.

The placement check (``scripts/check_floorplan.py``, ``62f7597``) counts
each lane's cell area in 5 um bins, takes the bins that the lane covers to
a tenth as the lane's, and fails when no edge-joined set of them holds 95%
of the lane's cell area. It also reports, for each lane, the distance from
every register that a history or tap output reaches to that output's pin.
``make check-floorplan-fails`` now also builds ``tests/cases/split_lane.tcl``,
which moves the eastern half of lane 0 north by half the core height, and
requires the check to fail on lane 0 alone::

    FAIL lane 0: 50.8% of the lane's cell area in its largest piece, 2 pieces of 1% or more; one piece holds 95% or more

Runs
----

Both runs started from release 1.1's synthesized netlist and views, at the
flow's 8 threads with timing-driven placement, beside other users' jobs.
Run A is the flow of ``fa20b00``, through the clock tree. Run B is a trial
on top of it, not taken: the lane register files moved from x = 64.1 to
72.5 um, so that the west column gives the basis generator, the detector
and the stream inputs their share of the free area, with the bands moved
with them. It ran to placement.

The figures of 1.1 are those of its release build
(``2026-12-27-release-run-1.1``), read again with the same scripts. Slack is setup at SS on the placement estimate, with ideal
clocks at placement and the built tree after it
(``scripts/path_classes.tcl``). Distances and pieces come from
``scripts/check_floorplan.py``, on ``placed.odb`` and ``cts.odb``. Read
registers are 92 a lane (46 history and 46 tap bits).

==========================================  ===============  ===============  ===============
figure                                      release 1.1      run A            run B (trial)
==========================================  ===============  ===============  ===============
lane 0 read registers, farthest / mean      92.5 / 49.1 um   22.7 / 12.8 um   23.1 / 15.0 um
lane 1 read registers, farthest / mean      17.0 / 7.5 um    15.0 / 7.1 um    15.9 / 7.1 um
lane 2 read registers, farthest / mean      34.3 / 16.5 um   25.9 / 10.1 um   13.4 / 5.2 um
lane 0, 1, 2 area in the largest piece      97.5, 98.8,      99.7, 99.7,      99.7, 99.4,
                                            56.4%            99.8%            99.6%
the same after the tree                     97.2, 98.9,      99.7, 99.7,      --
                                            56.1%            99.8%
worst setup slack at placement              +21.9 ps         +16.4 ps         -36.3 ps
TNS at placement                            0                0                -211.4 ps
placed cell area, utilization               17,125 um2, 52%  17,661 um2, 54%  17,664 um2, 54%
wire at placement (HPWL after               469,301 um       586,830 um       623,742 um
legalization)
global-route wire, usage, overflow          729,496 um,      856,420 um,      910,225 um,
                                            22.5%, 0         27.2%, 0         29.2%, 0
worst setup slack after the tree            +26.7 ps         +27.3 ps         --
worst hold slack after the tree             +7.6 ps          +7.6 ps          --
hold buffers at the tree                    280              702              --
area after the tree                         17,492 um2       18,028 um2       --
``clk`` skew at SS after repair             52.4 ps          57.0 ps          --
worst ``clk`` clock-pin slew at SS          66.5 ps          89.9 ps          --
==========================================  ===============  ===============  ===============

The worst slack of each lane's path classes, at placement and after the
tree (ps):

==================================  ===========  =========  ===========  =========
class (lanes 0, 1, 2)               1.1 placed   A placed   1.1 tree     A tree
==================================  ===========  =========  ===========  =========
macro read to read register         572, 602,    601, 607,  516, 560,    581, 583,
                                    591          612        585          582
read register onward (multiply      204, 187,    252, 195,  139, 138,    214, 163,
pre-adds)                           214          197        165          168
accumulate                          392, 419,    447, 426,  374, 399,    421, 392,
                                    399          399        403          369
broadcast of the scaled residual    691, 595,    660, 573,  656, 543,    634, 548,
and step to the lane edge           595          568        542          543
root-gate enables                   775, 774,    775, 768,  574, 633,    619, 607,
                                    773          760        626          622
==================================  ===========  =========  ===========  =========

The worst path of run A at placement is ``rst_n`` to ``s_axis_ul_tready``
(+16.4 ps), and after the tree ``s_axis_ul_tvalid`` to
``u_filter/u_cancel/count[1]`` (+23.0 ps). The root-gate enables of the
basis generator, the detector and the normalizer read 546, 660 and 649 ps
after the tree (1.1: 545, 515 and 672 ps).

Reading
-------

- Every lane is in one piece beside its register files, at placement and
  after the tree, and the check refuses 1.1's lane 2. The read registers
  lie 7 to 13 um from their pins on average, and up to 26 um. That is not
  the few microns that the architecture asks: each register sits between
  its pin and the multiplier pre-adds that it feeds, and nothing holds it
  nearer. The macro read paths keep about 580 ps of slack, so the distance
  costs no timing.
- The lane classes change by tens of picoseconds either way and none is
  near failing. Run A's worst paths lie outside the lanes, at the uplink
  stream ports (1.1's in the normalizer and the detector).
- The half-perimeter wire grows by a quarter and the global route's by
  17%. The lanes' own nets grow by a tenth. Most of the rest comes from the
  units outside the bands, counting the nets within one unit: the
  detector's grow from 104,898 to 134,646 um, the register file's from
  26,057 to 51,308 um and the normalizer's from 38,934 to 55,626 um. The
  register file now spreads along the north edge and the normalizer lies
  in a column 43 um wide. The detector fills the west column and puts
  2,787 of its cells, its divider among them, in the east column.
- Run B brought the detector back to the west column (712 cells east), but
  its divider then failed setup on its own nets (``divisor[19]`` to
  ``partial[25]``, -36.3 ps) and the wire grew again, so the register
  files stay at 1.1's place.
- The tree needs 702 hold buffers against 280, 34 of them in front of the
  stream input registers, and its worst ``clk`` clock-pin slew at SS rises from
  66.5 to 89.9 ps at ``u_dtd/coherence_saturated``. The release 1.1 ECO
  held the slew at TT within 60 ps by resizing gates, and this layout will
  need at least as much there.

Pins
----

The PINS section of run A's ``pdn.odb`` (``write_def``) equals that of
release 1.1's final DEF line for line once the net names are set aside:
279 signal pins and both supplies, in the same order, on the same layers
and at the same places. The nets of 21 outputs (the response codes,
``s_axis_dl1_tready`` and the scan outputs) differ in name only, since the
scan, tie and port buffering of later stages rename them.
``scripts/pin_table.py`` on that DEF gives ``doc/tables/pins.rst``
unchanged. Run B's pins were the same.

Not run
-------

- Routing, the ECO, the final database, sign-off and the power and drop
  runs. No routed, power or clock-pin slew figure at TT exists for this
  floorplan, so its effect on the frozen and idle ratios is not known.
- The placement with ``TIMING_DRIVEN=0`` that CI runs. Only its global
  placement ran, in a separate script, and gave lanes of 99.8 to 99.9% in
  one piece.
- ``make ci`` as a whole and ``signoff run --early`` on this placement.
  ``make check-floorplan``, ``make check-floorplan-fails`` and ``make
  check-power-sources`` passed.
- The spare-cell islands and the release 1.2 RTL. Their cells will join
  no group, since the bands are gone before any cell is added.
- The scan part of the floorplan check applies to ``placed.odb`` only. On
  a tree database it stops at the hold buffers and reports broken chains,
  as on release 1.1's.
