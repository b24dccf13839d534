Spare cells and decap fill for release 1.2
==========================================

Release 1.2 adds spare-cell islands for metal-only changes and fills the
rows with the kit's decap cells where they fit. The islands were tried to
placement and the clock trees on the 1.1 netlist and floorplan, and the
fill on the routed 1.1 layout. Neither has been through a route of its own.

How it ran
----------

- The build folder held release 1.1's stages up to the power grid (from
  its release build of ``a5cd8e3``), whose inputs are unchanged here, so
  ``make place`` started at placement.
- The first version of ``flow/spares.tcl`` gave each spare flop the clock
  net of its nearest register behind a root gate, synthesized gates below
  the root included. It was placed with the CI setting (``make place
  FLOW_THREADS=4 TIMING_DRIVEN=0``) and then with the flow's own settings
  (timing-driven, 8 threads, held to 4 cores by CPU affinity), and ``make
  cts FLOW_THREADS=4`` built the tree on the second.
- The first version ran from the working tree of ``4af9820`` before its
  comments were reworded. The sign-off equivalence check failed on its
  tree (below), so the second version (``4d4dd5a``) takes only the root
  gates' nets. It ran ``make cts FLOW_THREADS=4 TIMING_DRIVEN=0``.
- Comparisons without the islands: release 1.1's own placement and tree
  (timing-driven, 8 threads), and a copy of this flow with the
  ``spares.tcl`` line taken out, run outside the repository with the CI
  setting on 4 threads, to the tree.
- The fill was tried on release 1.1's ``eco.odb``: ``make final`` with
  ``flow/final.tcl`` of ``346fa4d`` and the GDS, then ``signoff run
  signoff/pimc.toml --only drc`` and ``--only lvs``.
- The sign-off command's ``equiv``, ``structure`` and ``crossings`` checks
  were run on the tree databases from a copy of ``signoff/pimc.toml``
  outside the repository that names the database under test as the
  layout.

Islands
-------

The islands stand on every other point of a grid of 13 by 11 points over
the core (17.9 by 15.2 um steps), 72 in all. Eleven points fell inside a
macro's widened halo and moved beyond its edge. The 1.1 floorplan has no
placement region, so no island joined a group. A trial on the 1.1
placement with two regions made for the test, one with a group and one
without, put 10 islands into the group and 11 into the bare region.

The figures of ``make check-spares`` on the timing-driven placement of
the first version::

    spare_instances 1152
    spare_share_pct 1.01
    spare_area_um2 122.8
    utilization_pct 52.63
    utilization_without_spares_pct 52.26
    spare_distance_inverter_um 20.30 at (217.32, 110.30)
    spare_distance_flop_um 20.74 at (2.19, 46.30)
    spare_distance_tie_high_um 22.03 at (2.19, 46.30)
    PASS check_spares

=========  =================  =====  ====================
kind       cell               count  largest distance (um)
=========  =================  =====  ====================
inverter   INVx1              216    20.30
NAND2      NAND2x1            144    19.74
NOR2       NOR2x1             144    20.01
AOI21      AOI21x1            144    18.93
OAI21      OAI21x1            144    20.71
mux        AO22x1             72     20.30
XOR2       XOR2x1             72     19.79
scan flop  SDFHx1             72     20.74
tie low    TIELOx1            72     21.87
tie high   TIEHIx1            72     22.03
=========  =================  =====  ====================

The limit is 25 um of Manhattan distance from the centre of every row
site. The worst sites lie on the west edge just above the south-west
alignment RAM, whose island had to move out of the keep-out, and on the
east edge midway between two islands of the edge column. With the cells at
the places that the script gives them, before legalization, the worst was
21.8 um, so legalization added about 0.2 um.
``make check-spares-fails`` removes the island nearest the core centre
(``spare_6_4``, 16 cells), and every kind then reads 31.5 to 31.8 um at
about (108, 63), which fails.

The second version's placement (CI setting) gives the same islands and
distances within 0.2 um (tie high 21.71 um, flop 20.84 um), utilization
54.04% with the spares and 53.66% without.

Placement
---------

The first two columns are timing-driven placements on 8 threads, the
last two the CI setting on 4 threads.

=================================  ==============  ==========  =============  ==========
figure                             1.1, no spares  spares      CI, no spares  CI, spares
=================================  ==============  ==========  =============  ==========
setup WNS at SS (ideal clocks)     0.0 ps          0.0 ps      -1.5 ps        -1.5 ps
design area                        17,125 um2      17,247 um2  17,582 um2     17,707 um2
global-route usage, overflow       22.45%, 0       22.51%, 0   25.38%, 0      25.44%, 0
``scan_en`` slew at SS             152.8 ps        152.8 ps    142.2 ps       142.2 ps
flops behind clock gates           90.4%           90.5%       --             --
scan flops on a ``clk`` chain      691 or 692      696 or 697  --             --
=================================  ==============  ==========  =============  ==========

The islands add their own area (123 um2) and nothing else at placement.
``repair_tie_fanout`` inserted 593 low and 506 high tie cells, the same as
in 1.1, since it skips the dont_touch tie cells of the islands. The first
try connected no supply pin of the dont_touch spares, since
``global_connect`` skips dont_touch cells (``ODB-0383``), so the script
now connects them itself. ``check-floorplan`` passes on the placed
database, with every scan flop on its chain, and so do the sign-off
command's early checks (``--early build/pimc/placed.odb``: placement taps,
sdc, constrained and exceptions).

Equivalence and the spare flops' clocks
---------------------------------------

In the first version the 72 spare flops took the clock nets of their
nearest registers behind a root gate (36 in the lanes, 18 in the
detector, 9 in the basis generator, 9 in the normalizer), at a median of
2.3 um from the nearest register on the same net. On its tree database
the equivalence check stopped::

    ERROR equiv        5 of 6 items passed, 56 s
            error registers: 51 of 10633 registers' next states are undecided:
            spare_0_0_flop_0, spare_0_10_flop_0, spare_0_6_flop_0, ...

Every undecided spare flop hung on a synthesized gate below a root gate,
whose enable the tree stage makes the AND of both enables. The 21 that
were decided included all 9 on a root gate, whose enable comes straight
from a flop. With every spare flop moved by script onto the nearest
register's root gate net in a copy of that database, the check passed (6
of 6 items). The second version therefore takes the root gates' nets
alone (a root gate is one that clocks other gates). Its flops hang 13.8 um
(median) and up to 29.9 um from the nearest register on their nets: 21
in lane 0, 6 in lane 1, 8 in lane 2, 12 in the detector, 9 in the basis
generator and 16 in the normalizer. Its placed database passes the
equivalence check with every spare flop decided.

Its tree database fails the check on 22 detector registers
(``u_dtd.b3[15:0]``, ``half_shift[3:0]``, ``upper_above[7]``,
``upper_equal[7]``), whose next states differ from the synthesized
netlist. The tree built without the islands from the CI placement fails
on the same 22 registers, while the first version's tree from the
timing-driven placement and release 1.1's signed-off layout pass. The
fault comes with the CI setting's placement or the tree stage's repair on
it, not with the islands. It was not traced further.

Clock trees
-----------

The first two columns are timing-driven placements, release 1.1's tree on
8 threads and the first version's on 4. The last two are the CI
placement, each tree on 4 threads.

==========================================  =============  =============  =============  =============
figure                                      1.1            first version  CI, no spares  second version
==========================================  =============  =============  =============  =============
``clk`` sinks                               9,709          9,781          9,709          9,781
``clk`` skew at SS / FF (ps)                52.4 / 31.7    55.6 / 35.6    52.1 / 32.7    67.2 / 44.5
``clk`` earliest / latest sink at SS (ps)   238.8 / 291.2  240.1 / 295.7  238.7 / 290.7  226.3 / 293.5
worst clock-pin slew, ``clk``, estimate     66.5 ps        66.5 ps        68.6 ps        69.8 ps
setup / hold after the tree's repair (ps)   +26.7 / +7.6   +29.6 / +9.2   +7.8 / +8.8    +8.3 / +8.4
gate clones                                 430            447            387            474
hold buffers in the database                841            852            802            869
``scan_en`` slew at SS                      227.4 ps       241.1 ps       235.5 ps       205.8 ps
clock changes along the chains,             5,406 / 984    5,476 / 1,001  5,146 / 897    5,284 / 1,007
before / after the reorder
design area (um2)                           17,492         17,621         17,936         18,094
``equiv`` on the tree database              (passes at     error, 51      fail, 22       fail, 22
                                            sign-off)      undecided      registers      registers
==========================================  =============  =============  =============  =============

Release 1.1's tree log reports 280 hold buffers, while its database holds
841 cells named ``hold*``. The table counts the databases.

The second version costs the tree. On the root gates' nets the spare
flops lie far from the registers of their clones' groups, so the tree
stage adds 87 clones more than without the islands, and the small clones
that drive a spare flop alone arrive early: the earliest sink moves from
238.7 to 226.3 ps and the skew at SS from 52.1 to 67.2 ps, inside the
80 ps target but 15 ps nearer it. The first version added 17 clones and
3.2 ps of skew. A spare flop placed next to its root gate's registers, or
spare flops kept only where a root gate's registers are near, would avoid
the cost, and neither was tried.

On netlists written from both versions' tree databases,
``scripts/scan_shift.py`` shifted all 16 chains (10,613 scan flops, no
wrong bit) and ``scripts/four_state.py`` passed. ``scripts/gated_flops.py``
gives 90.5% (90.4% in 1.1) and ``check_spares.py`` the distances of
placement. The sign-off command's ``structure`` and ``crossings`` checks
passed on both tree databases. ``check_floorplan.py`` cannot judge the
chains after the tree, since its walk does not pass hold buffers, and it
fails alike on release 1.1's tree database.

Fill
----

``flow/final.tcl`` now lists the decap cells ``DECAPx10`` to ``DECAPx1``
(four to 22 sites) ahead of the fillers in each threshold voltage. The
placer fills each gap in the threshold voltage of the cell to its left,
widest cell first. On release 1.1's ECO database::

    [INFO DPL-0001] Placed 145790 filler instances.
    fill: 77240 decap cells of 12922.2 um2, 68550 fillers

==========================  ==============  ================================
figure                      1.1 final       1.1 ECO database, decap fill
==========================  ==============  ================================
decap cells                 0               77,240 (12,922 um2, 39% of the
                                            core)
by size, x10 / x6 / x4 /    --              17,211 / 15,525 / 12,616 /
x2 / x1                                     18,296 / 13,592
fillers                     511,698         68,550
``drc`` (71 of 352          pass, 0         pass, 0 markers, the same
windows)                    markers,        253,680 stock markers rule by
                            253,680 stock   rule
                            markers in 17
                            rules
``lvs``                     pass            pass: 0 of 111,916 nets open,
                                            0 shorts, every n-well on a tap
==========================  ==============  ================================

A read of the filled database found every gap filled in the threshold
voltage of its left neighbour, and no gap of four sites or more left to
fillers alone. ``cell_mix.py`` still gives 1.2% SLVT (1.1% of every
instance, against 1.0% with fillers only). The netlist view leaves the
decap cells out with the other masters that have no signal pin.

The kit gives the decap cells no Liberty view, so their leakage is
outside the power figures and the idle and frozen ratios. The
integration notes say so beside the ratios.

Not run
-------

- No route, ECO or final stage on a layout with the islands, so the
  islands have no routed, DRC or LVS result, and no power run. No spare
  has been used in an ECO.
- The sign-off command's timing checks (``slack``, with its gating items,
  and ``clocks``), which need a routed layout, were not run on the islands.
- The second version was built only from the CI placement. Its
  timing-driven placement and tree were not run.
- The equivalence fault of the CI placement's tree (22 detector registers)
  was not traced. Whether the route and ECO stages keep it is not known.
- The router's own checker (``--only routing``) was not run on the decap
  fill. The sign-off help warns that decap cells added after routing can
  break spacing to wires. The deck checked a fifth of the die (71
  windows) and found nothing beyond the stock markers, and the rest of the
  die is not checked.
- The islands are spaced for a 1.1-size design. A floorplan with lane
  regions will move the points that fall in them into the regions'
  groups, which was tried only on a test region.
