Release 1.2 (candidate)
=======================

Release 1.2 of Bearberry-PIMC is the respin of release 1.1 on its outline:
the same die, core, pins and their order, ports, registers, frame
schedule, latency and power states. It makes the lane sum exact, puts the
register file's fields behind a clock gate, holds each lane beside its
register files during placement, and adds spare-cell islands and decap
fill. These notes are those of its candidate. The candidate passes
sign-off and the own checks, but its release run has not been made, and
its frozen power (75.7%) misses the 1.1 figure (75.1%) that the release
must keep. Release 1.1 (``a5cd8e3``) stays the signed-off release.

Commit
------

=========================  ===============================================================
item                       state
=========================  ===============================================================
RTL freeze                 ``becf4ed``: bench 16 of 16 runs, mutants and coverage as
                           before (one survivor, control mutant 92)
candidate                  ``5481b66``: ``make signoff SIGNOFF_FLAGS=--record`` in a clone,
                           from the placement of the working build, which no later input
                           changed; SIGNOFF PASS, 27 checks; own checks all passed or
                           pending (``runs/2026-12-28-respin-candidate.rst``)
``runs/signoff.csv``       the candidate's figures
release run                not made
release 1.1                ``a5cd8e3``, rebuilt by ``make signoff`` in a clean checkout
                           of it
=========================  ===============================================================

Changes since 1.1
-----------------

- Lane sum (design review R23, R24): each lane's accumulator and the
  cancel unit hold the sum in 54-bit carry-save rows, two bits more, so
  that the three-lane sum cannot wrap before rounding. No logic level is
  added to the one-cycle accumulate loop. The cases ``sum_wrap_positive``
  and ``sum_wrap_negative`` join the corner run, and failed on 1.1 from
  sample 2033 (``runs/2026-12-27-lane-sum-wrap.rst``). ``make
  check-cancel`` puts 76,544 sums through the cancel unit alone.
- Register file (R26): its 759 field bits are clocked through a gate
  opened by a write or by reset. The AXI4-Lite handshake, readback and
  reset-tracking flops stay on the ungated ``aclk``.
- Floorplan (R22): during global placement each lane is held to a band
  east of its history and tap register files; the bands are removed
  before any cell is added. ``scripts/check_floorplan.py`` reports each
  lane's read-register distances and whether it is in one piece
  (``runs/2026-12-27-lane-floorplan.rst``).
- Spare cells (R27): 72 islands of 16 cells (1,152, about 1% of the
  instances) after global placement and before scan stitching; ``make
  check-spares`` (``runs/2026-12-27-spare-cells.rst``).
- Decap: the fill puts the kit's decap cells where they fit, and fillers
  elsewhere.
- Clock tree: each gate is sized for its load on the built tree and
  centred on its registers (``runs/2026-12-27-tree-gate-sizing.rst``);
  registers and gates that the tree builder leaves on a trunk net move to
  the nearest leaf net (``runs/2026-12-27-trunk-gates.rst``).
- Scan reorder: a chain's exit moves only at a buffer that serves
  ``scan_out`` alone, which fixed netlists that ``equiv`` refused on two
  placements other than the flow's (``runs/2026-12-27-respin-flow.rst``).

Figures
-------

Routed and extracted, from the candidate's sign-off run and own checks
(``runs/2026-12-28-respin-candidate.rst``).

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, SS / TT / FF              +11.6 / +76.1 / +97.4 ps (TT and FF: the
                                       ``rst_n`` to ``tready`` port path)
hold slack, SS / TT / FF               +24.2 / +14.4 / +3.8 ps
shift mode, SS                         setup +5,603 ps, hold +24.2 ps
``clk`` skew, SS / TT / FF             77.9 / 63.2 / 55.7 ps
``clk`` insertion, SS                  226.2 to 304.1 ps
``aclk`` skew and latest sink, SS      25.7 ps, 278.1 ps
clock-pin slew, TT                     50.1 ps, worst of 10,705 register clock pins
worst ``scan_en`` slew, SS / TT        237.5 / 160.8 ps (limit 320 ps)
SLVT share                             1.3% of logic cells and of all instances
flops behind clock gates               97.6% (10,451 of 10,705)
static drop at 1.25 x full load        VDD 0.82% (5.77 mV), VSS 0.77% (5.37 mV)
router and DRC violations              0 (sign-off's deck on 71 of 352 windows)
placed cells                           118,415 logic cells (111,260 in 1.1)
spare cells                            1,152 in 72 islands, each kind within
                                       22.2 um of every row site
decap and fill                         73,902 decap cells (12,152.5 um2), 69,862
                                       fillers
signal wire                            714,117 um (584,860 in 1.1)
outline and utilization                219.51 x 156.60 um, 55.3% on the final layout
throughput and uplink latency          32 cycles per sample, 3 cycles (sign-off's bench)
idle and frozen power                  9.6% and 75.7% of full load (below)
memory power                           11.2 mW at full load, the estimate of 1.0
sign-off                               SIGNOFF PASS, 27 checks passed, lock N/A
                                       (no lock beside the candidate's clone)
=====================================  ==============================================

Power against 1.1
-----------------

Standard-cell power at TT with the testbench's activity, on the routed
netlists with extracted parasitics. The decap cells have no Liberty view,
so their leakage is outside every figure and ratio.

===========  ====================  ====================  ==========
run          1.1 (``a5cd8e3``)     1.2 candidate         change
===========  ====================  ====================  ==========
full load    40.13 mW              41.19 mW              +1.06 mW
idle         4.56 mW (11.4%)       3.94 mW (9.6%)        -0.62 mW
frozen       30.13 mW (75.1%)      31.18 mW (75.7%)      +1.05 mW
===========  ====================  ====================  ==========

By unit (``make power-breakdown``), full load / frozen:

=============================  =======================  =======================
unit                           1.1                      1.2 candidate
=============================  =======================  =======================
three lanes                    28.90 / 19.00 mW         30.28 / 20.37 mW
basis                          2.05 / 2.05 mW           2.12 / 2.12 mW
detector                       3.99 / 3.99 mW           4.30 / 4.30 mW
normalizer, cancel, sweep      2.23 / 2.14 mW           2.42 / 2.32 mW
register file                  1.12 / 1.12 mW           0.19 / 0.19 mW
clock trunk                    1.56 / 1.56 mW           1.74 / 1.74 mW
=============================  =======================  =======================

The register file's gate saves 0.93 mW in every run. Full load less
frozen power is 10.0 mW in both releases, so the frozen ratio follows full
load, and the logic that runs in both states grew: the lanes' MAC and
accumulator by 1.2 mW, the detector and basis by 0.4 mW, the clock trunk
by 0.2 mW. The routed wire grew by 22%, most of it in the lanes'
multipliers, the detector's dot products and the basis multiplier, which
the lane bands spread at the core's density.

Listed misses
-------------

- ``frozen_power_pct`` (``signoff/pending``): 75.7% of full load against
  70%, and against 1.1's 75.1%, which this release was to keep. Attempts
  in this release: removing the mapping script's buffers before placement
  (75.8% at the tree, not taken; ``runs/2026-12-27-synthesis-buffers.rst``)
  and lane bands at 70% density (``runs/2026-12-28-band-density.rst``).
- ``workload_converges`` (``signoff/pending``): the model self-check's
  workload test, traced to the slow convergence of the correlated lane
  basis at full drive.

Known limitations
-----------------

- Memory power and timing through the memories are estimates. The memory
  views are abstracts with typical timing only (derated by 10%) and no
  power data. The memories have no layout, so their cells in the GDS are
  empty, and LVS takes them as their LEF pins.
- The timing models leave out scan shift, on-chip variation, clock
  uncertainty, the earliest clock-to-output, input transition and power,
  as each model states at its top.
- One extraction rule set serves every corner, so the SPEF is the same at
  SS, TT and FF.
- No test patterns are made beyond the scan shift check.
- Gate-level power comes from a simulation without cell delays, so glitch
  power is left out. The decap cells' leakage is left out too.
- The cancel unit's check samples the lanes' legal sums; no formal proof
  covers every sum (z3 and pdr left the 54-bit property undecided).

Known weaknesses
----------------

- ``clk`` skew at SS is 77.9 ps on the final layout, 2.1 ps inside the
  limit, against 59.4 ps at the tree with the placement estimate. Sink by
  sink, the change from the tree's estimate to the extracted layout runs
  from west to east: the detector, stream input and sweep registers arrive
  up to 16.7 ps later (the latest, ``u_dtd/x_real[1]``, 304.1 ps against
  287.6 ps), and the normalizer and cancel registers up to 14 ps earlier
  (the earliest, ``u_filter/u_cancel/reduced_valid``, 226.2 against
  234.5 ps). The mean moves by -0.7 ps. The gradient is in the trunk: the
  level-3 buffers in the south-west read up to 7.1 ps later than the
  estimate and those in the east up to 5.6 ps earlier. Its cause was not
  traced.
- Hold at FF is +3.8 ps (``s_axis_dl1_tdata[25]`` to the input skid
  register), the thinnest margin of the run.
- The sign-off's RTL comparison rests 168 of 33,242 compare points on
  20,000 random cycles, not a proof; the first that it names are the basis
  multiplier's saved carry rows.
- The route stage's hold repair has no setup margin (the tree stage's has
  20 ps). In the first 1.2 run the repaired global route lost 26 ps
  between repair and the detailed route, which was not traced.
- Spare flops take their clock from a unit's root gate only, since
  ``equiv`` left them undecided on synthesized gates. On the first 1.2
  tree, 13 of 72 sat alone on a clone of their gate.
- ``check_floorplan.py``'s scan walk stops at hold buffers on a tree
  database; it is run on placement only.
- ``model/filter_precision.py`` runs the two wrap cases too, and at 20 by
  23 bits they fail its mean limit. That concerns a filter change that was
  not built.
- The ECO's first incremental route stopped on DRT-1231 at a ``scan_en``
  net, and its second attempt routed clean.
