Release 1.2 (candidate)
=======================

Release 1.2 of Bearberry-PIMC is the respin of release 1.1 on its outline:
the same die, core, pins and their order, ports, registers, frame
schedule, latency and power states. It makes the lane sum exact, puts the
register file's fields behind a clock gate, mends four port-level defects,
holds each lane beside its register files during placement, and adds
spare-cell islands and decap fill. These notes are those of its candidate
at ``f9eba6f``. The candidate passes sign-off and the own checks, but its
release run has not been made, and its frozen power (75.6%) misses the
1.1 figure (75.1%) that the release must keep. Release 1.1 (``a5cd8e3``)
stays the signed-off release.

Commit
------

=========================  ===============================================================
item                       state
=========================  ===============================================================
RTL                        ``cf591d3``: the port-level repairs on the RTL frozen at
                           ``becf4ed``; bench runs with a test of each repair, each of
                           which fails on the RTL before them
candidate                  ``f9eba6f``: ``make signoff SIGNOFF_FLAGS=--record`` in a clone,
                           from the route of a build of ``56bfb8b`` from an empty build
                           folder, whose inputs it does not change; SIGNOFF PASS, 28
                           checks, the lock compared; own checks all passed or pending
                           (``runs/2026-12-28-port-repair-layout.rst``)
``56bfb8b``                the same RTL with the ECO's swaps on a violation only:
                           SIGNOFF PASS at +2.0 ps setup, in a first build and in a
                           rebuild from an empty build folder with the same figures
earlier candidate          ``5481b66``, before the port-level repairs
                           (``runs/2026-12-28-respin-candidate.rst``)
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
- Port-level repairs: each downlink carrier has its own two-entry buffer
  and registered ``tready``, so a sample moves on its own AXI4-Stream
  handshake and pair k is sample k of each carrier; every ``NCO_PHASE`` or
  ``NCO3_PHASE`` write sets a load pending until the next pair, which loads
  the value written last; ``TAP_I`` and ``TAP_Q`` are held in ``aclk``
  registers loaded when ``TAP_STATUS`` is set, so ``rst_n`` leaves a
  finished readback; the detector forms K and the empty-band test from the
  band captured with a block's last bin
  (``runs/2026-12-28-port-defect-tests.rst``).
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
- ECO: setup is repaired by Vt swaps of the worst paths' gates (LVT or
  RVT to SLVT, the gate of largest stage delay on each path under a 12 ps
  margin), since ``repair_timing -setup`` stopped with signal 11 on this
  layout; each spare flop clocked ahead of every working register takes a
  clock buffer.
- Scan reorder: a chain's exit moves only at a buffer that serves
  ``scan_out`` alone, which fixed netlists that ``equiv`` refused on two
  placements other than the flow's (``runs/2026-12-27-respin-flow.rst``).

Figures
-------

Routed and extracted, from the candidate's sign-off run and own checks
(``runs/2026-12-28-port-repair-layout.rst``), with the earlier candidate's
beside them.

=====================================  =======================  =======================
figure                                 candidate ``f9eba6f``    earlier ``5481b66``
=====================================  =======================  =======================
setup slack, SS / TT / FF              +12.5 / +103.1 / +119.6  +11.6 / +76.1 / +97.4
                                       ps                       ps
worst setup path, SS                   ``u_dtd/power_x[1]`` to  ``u_dtd/power_y[2]`` to
                                       ``u_dtd/b3[15]``         ``u_dtd/b3[4]``
hold slack, SS / TT / FF               +20.5 / +10.2 / +1.6 ps  +24.2 / +14.4 / +3.8 ps
worst hold path                        ``scan_in[9]`` to the    ``s_axis_dl1_tdata[25]``
                                       SI pin of                to the input skid
                                       ``spare_8_0_flop_0``     register (FF)
shift mode, SS                         setup +5,608 ps, hold    setup +5,603 ps, hold
                                       as in func               +24.2 ps
``clk`` skew, SS / TT / FF             61.5 / 48.7 / 42.8 ps    77.9 / 63.2 / 55.7 ps
``clk`` insertion, SS                  241.3 to 302.8 ps        226.2 to 304.1 ps
``aclk`` skew and latest sink, SS      40.4 ps, 284.9 ps        25.7 ps, 278.1 ps
clock-pin slew, TT                     48.3 ps (10,755 pins)    50.1 ps (10,705 pins)
worst ``scan_en`` slew, SS / TT        207.7 / 137.2 ps         237.5 / 160.8 ps
SLVT share, logic / all instances      1.5% / 1.4%              1.3% / 1.3%
flops behind clock gates               97.6%                    97.6%
static drop at 1.25 x full load        VDD 0.71%, VSS 0.82%     VDD 0.82%, VSS 0.77%
router and DRC violations              0                        0
placed cells (sign-off)                117,546                  118,415
spare cells                            1,152 in 72 islands      1,152 in 72 islands
decap and fill                         74,142 decap cells       73,902 decap cells
                                       (12,248.9 um2), 69,739   (12,152.5 um2), 69,862
                                       fillers                  fillers
signal wire                            704,113 um               714,117 um
cell area, utilization                 16,157.9 um2, 55.4%      55.3%
throughput and uplink latency          32 cycles, 3 cycles      32 cycles, 3 cycles
idle and frozen power                  9.6% and 75.6%           9.6% and 75.7%
memory power                           11.2 mW (estimate)       11.2 mW (estimate)
sign-off                               SIGNOFF PASS, 28         SIGNOFF PASS, 27
                                       checks, lock compared    checks, lock N/A
=====================================  =======================  =======================

Power against 1.1
-----------------

Standard-cell power at TT with the testbench's activity, on the routed
netlists with extracted parasitics. The decap cells have no Liberty view,
so their leakage is outside every figure and ratio.

===========  ====================  ====================  ====================
run          1.1 (``a5cd8e3``)     earlier ``5481b66``   candidate ``f9eba6f``
===========  ====================  ====================  ====================
full load    40.13 mW              41.19 mW              40.93 mW
idle         4.56 mW (11.4%)       3.94 mW (9.6%)        3.92 mW (9.6%)
frozen       30.13 mW (75.1%)      31.18 mW (75.7%)      30.93 mW (75.6%)
===========  ====================  ====================  ====================

By unit (``make power-breakdown``), full load / frozen, on the earlier
candidate (no breakdown of ``f9eba6f`` was run):

=============================  =======================  =======================
unit                           1.1                      earlier ``5481b66``
=============================  =======================  =======================
three lanes                    28.90 / 19.00 mW         30.28 / 20.37 mW
basis                          2.05 / 2.05 mW           2.12 / 2.12 mW
detector                       3.99 / 3.99 mW           4.30 / 4.30 mW
normalizer, cancel, sweep      2.23 / 2.14 mW           2.42 / 2.32 mW
register file                  1.12 / 1.12 mW           0.19 / 0.19 mW
clock trunk                    1.56 / 1.56 mW           1.74 / 1.74 mW
=============================  =======================  =======================

The register file's gate saves 0.93 mW in every run. Full load less
frozen power is 10.0 mW in each build, so the frozen ratio follows full
load, and the logic that runs in both states grew: in the earlier
candidate the lanes' MAC and accumulator by 1.2 mW, the detector and basis
by 0.4 mW, the clock trunk by 0.2 mW, with the routed wire up by 22%,
most of it in the lanes' multipliers, the detector's dot products and the
basis multiplier, which the lane bands spread at the core's density.

Listed misses
-------------

- ``frozen_power_pct`` (``signoff/pending``): 75.6% of full load against
  70%, and against 1.1's 75.1%, which this release was to keep (75.7% on
  the earlier candidate). Attempts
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

- After ``replace_cell``, ``sta::worst_slack -max`` and
  ``report_worst_slack`` read about -417 ps in the ECO session where the
  path reports gave the true slack; the ECO reads its swaps' result from
  the paths, but its log still prints the wrong figure after pass 1.
- Hold is +20.5 / +10.2 / +1.6 ps at SS / TT / FF, each on one path,
  ``scan_in[9]`` to the SI pin of the spare flop ``spare_8_0_flop_0``,
  against +3.8 ps at FF on the earlier candidate and +7.5 ps on 1.1. The
  ECO repairs hold only when it is negative, and its hold repair
  (``repair_timing -hold``) did not run on this layout, so whether it
  stops with signal 11 as the setup repair did is not known.
- ``aclk`` skew at SS is 40.4 ps and its latest sink 284.9 ps, against
  25.7 ps and 278.1 ps on the earlier candidate; its cause was not traced.
- The static VSS drop is 0.82% (5.74 mV at the detector's memory gate
  clone ``u_dtd/u_clock_gate.u_icg_macro2``), against 0.77% on the earlier
  candidate; VDD is 0.71% against 0.82%.
- ``repair_timing -setup`` stops with signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` on this layout whatever its moves
  (``runs/2026-12-28-port-repair-layout.rst``), so setup is repaired by
  Vt swaps only, which cannot size a gate or add a buffer.
- The ECO's first pass routed clean at its third attempt: the first two
  stopped on DRT-1231 at the SI pins of ``u_filter/u_sweep/dtd_y[8]`` and
  ``u_filter/u_sweep/pair[1][53]``.
- The sign-off's RTL comparison rests part of its compare points on
  20,000 random cycles, not a proof; on the earlier candidate 168 of
  33,242, the first that it names the basis multiplier's saved carry rows.
- The route stage's hold repair has no setup margin (the tree stage's has
  20 ps). In the first 1.2 run the repaired global route lost 26 ps
  between repair and the detailed route, which was not traced.
- Spare flops take their clock from a unit's root gate only, since
  ``equiv`` left them undecided on synthesized gates. Those that a tree
  clone clocks ahead of every working register take a clock buffer in the
  ECO (seven in this build).
- ``check_floorplan.py``'s scan walk stops at hold buffers on a tree
  database; it is run on placement only.
- ``model/filter_precision.py`` runs the two wrap cases too, and at 20 by
  23 bits they fail its mean limit. That concerns a filter change that was
  not built.
- The model compares the coherence and freeze thresholds in force at a
  block's last bin, the RTL those in force when it forms the decision in
  the next sample; no bench case writes between the two.
