Layout of the port-level repairs
================================

The port-level repairs (``cf591d3``) add registers and logic in four units:
a second two-entry buffer and ready register for the downlink carriers, a
pending flag for each NCO phase load, a 46-bit readback answer on ``aclk``
behind its own clock gate, and an enable on the detector's band registers.
Synthesis changes with them, so their layout is a new run of the whole flow
on the 1.1 outline, with no change to the flow up to the ECO stage.

How it ran
----------

- A clone of ``18d9b0b`` with an empty build folder, an empty ``HOME`` and
  the lock beside it, ``make signoff SIGNOFF_FLAGS=--record``, 8 flow
  threads. The synthesized netlist is byte for byte the one of the clone's
  first commit, ``9c4ff62``, whose design.json listed the bench runs before
  they were joined into twelve; the clone was moved to later commits while
  the flow ran, each of them changing no input of a layout stage (the
  testbench, the model, documents, ``scripts/four_lanes.py``) except
  ``flow/eco.tcl`` at ``6349b9e``, which was in place before the ECO stage
  began. The clone stood at ``0aa89df`` when the ECO stage ran.
- A second clone with the lane bands of ``2026-12-28-band-density`` ran
  beside it to the first detailed-route iteration. Each detailed route
  held 22 GB (peak 22.7 GB in this run), so the two left 3 GB of the
  48 GB free, and the second was stopped. Its tree read 68.7 ps of ``clk``
  skew, setup +3.1 ps after repair at global route, and frozen power of
  75.1% at the tree (30.29 of 40.33 mW), against 75.6% (30.60 of
  40.48 mW) for this run.

Spare flops and the skew of clk
-------------------------------

The tree stage read 67.5 ps of ``clk`` skew at SS against 59.4 ps for the
1.2 candidate. A copy of the own clock-tree check that writes every sink's
arrival and clock path (outside the repository) shows where it comes from:
the five earliest sinks are spare flops, 230.5 to 241.7 ps, and the
earliest working register arrives at 241.7 ps, so over the working
registers the tree's skew is 56.3 ps. Each of those spare flops is alone on
a gate clone: the tree stage splits a root gate into clones by location,
and a spare flop far from the gate's other registers becomes a group of
one. With one flop to drive, the clone clocks it early.

On the routed and extracted database the same copy read 74.8 ps over every
sink and 60.3 ps over the working registers (``spare_8_8_flop_0`` at
226.9 ps, the sweep's ``primary[1]`` registers at 301.6 ps). From tree to
routed layout the arrivals moved by +1.2 ps on the mean in the west half
and -2.1 to -3.2 ps in the east, a smaller gradient than the candidate's.

Each ECO pass now buffers the clock pin of every spare flop that its
extracted arrival puts ahead of all working registers (``flow/eco.tcl``,
``6349b9e``). On the tree with placement parasitics the step buffered the
five early ones with a BUFx2 (SLVT), which moved them to 247.1 to
258.7 ps. In this run's first ECO pass it buffered seven, from 226.9 to
241.1 ps against 241.3 ps.

Stages
------

==================  ===================================================================
stage               result
==================  ===================================================================
synthesis           111,416 cells, 16,266 um2 (Yosys)
placement           18:54 to 19:55; 17,726 um2, 54% utilization, no overflow
tree                setup +26.8 ps, hold +8.0 ps; ``clk`` skew 67.5 ps at SS (56.3 ps
                    over the working registers), ``aclk`` 41.5 ps; worst clock-pin
                    slew 53.6 ps at SS (estimate); frozen power 75.6% at the tree
                    (30.60 of 40.48 mW, power runs on a copy, outside the repository)
route               global route with no overflow; setup +5.2 ps and hold +6.1 ps
                    after repair on global-route parasitics; detailed route with no
                    violation after 8 iterations (66 min), 703,967 um of wire
ECO pass 1          extracted: setup +0.2 ps, hold +5.0 ps, 12 slew violations, one
                    clock gate over the slew bound; seven spare flops buffered, one
                    gate resized (ICGx6p67DC to ICGx8DC), 63 cells new, resized or
                    moved; the first two routes stopped on DRT-1231, at the SI
                    pins of ``u_filter/u_sweep/dtd_y[8]`` and
                    ``u_filter/u_sweep/pair[1][53]``, the third routed clean
ECO pass 2          extracted: setup -0.6 ps on 2 endpoints, hold +5.0 ps, no slew or
                    spare-flop item; ``repair_timing -setup`` stopped with signal 11
                    in ``grt::GlobalRouter::addDirtyNet`` under
                    ``rsz::VTSwapSpeedMove::doMove`` (a cell swap), so the stage and
                    ``make signoff`` ended at 23:51, 5 h 6 min after the start
fill, sign-off      not run
==================  ===================================================================

The crash is the one that ``flow/eco.tcl`` already records for a setup
repair on the 1.1 layout (signal 11 in ``addDirtyNet`` during a cell
swap). There it came with setup met; here setup is 0.6 ps short on two
endpoints after the first pass.

The crash and the setup repair by Vt swaps
------------------------------------------

Four OpenROAD sessions on the first pass's database (``eco_1.odb`` with
its extracted SPEF, outside the repository) read the cause. Setup reads
-0.59 ps in each.

- ``repair_timing -setup -sequence "vt_swap,sizeup,buffer"``: signal 11 in
  its first move, as in the build.
- ``-sequence "sizeup,buffer"``: signal 11 in its first move, under
  ``rsz::SizeUpMove::doMove``, the same ``addDirtyNet`` frame.
- every net's guides cleared first (117,136 nets): signal 11, the same.
- ``replace_cell`` of one gate on the worst path (XOR2x2, LVT to SLVT):
  done, setup -0.35 ps. A ``repair_timing`` after it stopped with
  EST-0104 (inconsistent parasitics state).

So the crash comes with ``repair_timing`` itself, whatever its moves, and
not with a cell swap as such. The worst path has no cell with an
unconnected pin; 1,008 instances have one, all of them spares.

The ECO stage (``56bfb8b``) now repairs setup by its own Vt swaps. In
each round it takes the worst path to each endpoint under a 2 ps margin,
and on each path it swaps the LVT or RVT gate with the largest stage delay
to SLVT. It leaves registers, clock gates, latches, dont_touch spares, and
gates through which a hold path has under 10 ps. A gate's L, R and SL
layouts differ only in the Vt implant (their LEF macros are the same but
for the implant layer), so a swap keeps its pins, its wires and the
extracted parasitics of its nets. A pass whose only change is swaps
writes its database without a route session. Two faults were met while
writing it, each of which stopped the session with signal 11:

- a PathEnd property read after another timing query;
- the ``pin`` property of a PathEnd.

The stage therefore copies each path out before it reads hold slacks.

ECO and sign-off at 56bfb8b
---------------------------

The same clone moved to ``56bfb8b``, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again from 03:53 with a new empty ``HOME``.
Synthesis to the route kept their databases, since their inputs' content
was unchanged. The ECO stage ran from the routed database.

==================  ===================================================================
stage               result
==================  ===================================================================
ECO pass 1          as in the first run, line for line: setup +0.2 ps, 12 slews, seven
                    spare flops buffered, one gate resized; the first two routes stopped
                    on DRT-1231 at the same two SI pins, and the third routed clean
                    (03:53 to 06:00)
ECO pass 2          setup -0.6 ps on 2 endpoints; one slew repaired by resizing; three
                    gates swapped to SLVT (NAND2x1 and BUFx2 LVT, XNOR2x2 RVT), setup
                    +2.0 ps, hold +5.0 ps; the clock gate
                    ``u_regs/u_fields_gate.u_icg_clone26`` stepped from ICGx5 to
                    ICGx6p67DC (62.0 ps at its registers), moved 3.8 um in
                    legalization; 9 nets routed again, clean
ECO pass 3          extracted: setup +2.0 ps, hold +5.0 ps, no slew, gate or spare
                    item, so the stage ended after 2 passes (06:51); 18,155 um2, 55%
fill                74,142 decap cells (12,248.9 um2), 69,739 fillers
sign-off            SIGNOFF PASS, 28 checks passed (the lock compared), 07:25
own checks          PASS but ``power_runs`` (frozen 75.6%, listed in
                    ``signoff/pending``)
==================  ===================================================================

Figures at ``56bfb8b``:

=========================================  ===============================================
figure                                     value
=========================================  ===============================================
setup slack, func, SS / TT / FF            +2.0 / +103.1 / +119.6 ps
worst setup path, SS                       ``tap_sum[2]`` to ``k1_sum_5[22]``
worst at FF                                ``rst_n`` to ``s_axis_ul_tready`` (port to port)
hold slack, func, SS / TT / FF             +20.5 / +10.2 / +1.6 ps, each at ``scan_in[9]``
                                           to the SI pin of ``spare_8_0_flop_0``
shift mode, SS                             setup +5,608 ps, hold as in func
``clk`` skew, SS / TT / FF                 61.5 / 48.7 / 42.8 ps (own check)
``clk`` insertion, SS                      241.4 to 302.9 ps, mean 273.2 ps
``aclk`` skew, SS / TT / FF                40.4 / 30.7 / 26.3 ps; latest sink 284.9 ps
clock-pin slew, TT                         48.32 ps, worst of 10,755 register clock pins
``clk`` port skew (sign-off), SS           26.9 ps
worst ``scan_en`` slew, SS / TT            207.7 / 137.2 ps (limit 320 ps)
SLVT share                                 1.5% of logic cells, 1.4% of all instances
flops behind clock gates                   97.6%
power, full / idle / frozen                40.930 / 3.919 (9.6%) / 30.931 mW (75.6%)
static drop (sign-off)                     VSS 0.65% (4.56 mV), VDD 0.60% (4.17 mV)
static drop (own check), 1.25 x full load  VDD 0.71% (4.97 mV) at the lane 0 tap file
                                           ``u_filter/g_lane[0].u_lane/u_taps.u_ram``,
                                           VSS 0.82% (5.74 mV) at the detector's memory
                                           gate clone ``u_dtd/u_clock_gate.u_icg_macro2``
synthesized / placed cells (sign-off)      111,406 / 117,546
cell area, utilization                     16,157.9 um2, 55.4%
signal wire                                704,111 um
DRC and router violations                  0 and 0
=========================================  ===============================================

The figures of the first sign-off were read from that build's report and
logs; the machine was replaced before ``runs/signoff.csv``, the pictures
and the integration tables were copied out of the clone, and before the
drop check's log was read (an earlier reading of 0.57% for VDD in this
record was wrong). The rebuild below gives every figure again, the drop
ones included.

Rebuild from an empty build folder
----------------------------------

On the new machine, a clone of ``56bfb8b`` with an empty build folder
and an empty ``HOME`` ran ``make signoff SIGNOFF_FLAGS=--record`` from
15:07 to 19:28 on 29 Dec (8 flow threads). Each stage repeated the first
build line for line where both logged it: tree setup +26.8 ps, hold
+8.0 ps, ``clk`` skew 67.5 ps at SS; the detailed route with no
violation; ECO pass 1 with setup +0.2 ps, 12 slews, seven spare flops
buffered, ``u_filter/u_cancel/_5967_`` resized, two routes stopped on
DRT-1231 at the same two SI pins and the third clean; ECO pass 2 with the
same three swaps and the same clock gate step; the same fill. Sign-off
gave every figure in the table above. Its ``lock`` check was N/A, since
no lock lay beside the clone; ``signoff run --only lock`` with the lock
beside it then passed (2 of 2 items). ``runs/signoff.csv``, the pictures
(``runs/pictures.rst``) and the integration tables come from this build.

=====================  ===========================================================
stage                  wall time
=====================  ===========================================================
synthesis              15:07 to 15:12
floorplan, grid        to 15:14
placement              15:14 to 16:11
tree                   to 16:18
route                  to 17:13
ECO                    17:13 to 18:34, 2 passes (pass 1 with three route attempts)
fill, GDS, views       to 18:40
sign-off               to 19:09 (SIGNOFF PASS, 27 passed; N/A: lock, frozen, antenna,
                       rebuilt, levels, faults, record)
own checks             to 19:27; all passed or pending (``power_runs``: frozen 75.6%)
=====================  ===========================================================

ECO to a 12 ps setup margin at f9eba6f
--------------------------------------

The ECO stage of ``56bfb8b`` swaps only while setup is negative, and so
ended at +2.0 ps, against +11.6 ps on the earlier candidate at
``5481b66``. A trial session on the rebuild's first-pass database
(``eco_1.odb`` and its SPEF, outside the repository) ran the second pass
with the swaps worked to a 12 ps margin: 23 gates swapped, +12.5 ps at
SS and +119.6 ps at FF by ``report_checks`` and ``find_timing_paths``,
hold unchanged in the stage's view (+5.0 ps at FF, +24.0 ps at SS), and
1,732 SLVT instances of 121,667 (1.4%, as before). In that session
``sta::worst_slack -max`` and ``report_worst_slack`` read -418.1 ps after
the swaps, which no path report showed; the stage now reads the slack
after its swaps from the paths.

``f9eba6f`` makes the margin 12 ps. A clone of it, with an empty ``HOME``
and the lock beside it, took the rebuild's synthesis to route databases
(copied, their inputs unchanged) and ran ``make signoff
SIGNOFF_FLAGS=--record`` from 19:00 to 21:19.

==================  ===================================================================
stage               result
==================  ===================================================================
ECO pass 1          as in ``56bfb8b`` (setup +0.2 ps, 12 slews, seven spare flops
                    buffered, ``u_filter/u_cancel/_5967_`` resized, two routes stopped on
                    DRT-1231 at the same SI pins, the third clean), and 20 gates swapped
                    to SLVT, +12.3 ps by the paths
ECO pass 2          extracted: setup +11.8 ps, hold +5.0 ps; 3 more gates swapped,
                    +12.5 ps; the clock gate ``u_regs/u_fields_gate.u_icg_clone26``
                    stepped from ICGx5 to ICGx6p67DC as before; 4 nets routed again
ECO pass 3          extracted: setup +12.5 ps, hold +5.0 ps, nothing to repair (20:22)
fill                74,142 decap cells (12,248.9 um2), 69,740 fillers
sign-off            SIGNOFF PASS, 28 checks passed, the lock compared (20:59)
own checks          all passed or pending (``power_runs``: frozen 75.6%)
==================  ===================================================================

=========================================  ===============================================
figure                                     value
=========================================  ===============================================
setup slack, func, SS / TT / FF            +12.5 / +103.1 / +119.6 ps
worst setup path, SS                       ``u_dtd/power_x[1]`` to ``u_dtd/b3[15]``
hold slack, func, SS / TT / FF             +20.5 / +10.2 / +1.6 ps, each at ``scan_in[9]``
                                           to the SI pin of ``spare_8_0_flop_0``
shift mode, SS                             setup +5,608 ps, hold as in func
``clk`` skew, SS / TT / FF                 61.5 / 48.7 / 42.8 ps
``clk`` insertion, SS                      241.3 to 302.8 ps, mean 273.1 ps
``aclk`` skew, SS / TT / FF                40.4 / 30.7 / 26.3 ps; latest sink 284.9 ps
clock-pin slew, TT                         48.32 ps
worst ``scan_en`` slew, SS / TT            207.7 / 137.2 ps
SLVT share                                 1.5% of logic cells, 1.4% of all instances
flops behind clock gates                   97.6% (10,497 of 10,755)
power, full / idle / frozen                40.931 / 3.920 (9.6%) / 30.932 mW (75.6%)
static drop (own check), 1.25 x full load  VDD 0.71% (4.97 mV), VSS 0.82% (5.74 mV)
synthesized / placed cells (sign-off)      111,406 / 117,546
cell area                                  16,157.9 um2
signal wire                                704,113 um
DRC and router violations                  0 and 0
=========================================  ===============================================

Against ``56bfb8b`` only setup at SS changed (+2.0 to +12.5 ps); power
moved by 1 to 2 uW. ``runs/signoff.csv``, ``final.png``, the drop maps and
the integration tables come from this build; the tree and route databases,
and so the placement and congestion pictures, are the rebuild's.

Not run
-------

- Fill, the final database, ``signoff run`` and the own checks at
  ``6349b9e``, whose ECO stage stopped; they ran at ``56bfb8b`` (above).
- The second clone (lane bands at 70%) past its first detailed-route
  iteration.
