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
                    moved; the first route stopped on DRT-1231 at
                    ``u_filter/u_sweep/dtd_y[8]`` (SI), the second routed clean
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
endpoints after the first pass. Not tried for lack of time: a setup repair
in the second pass without the Vt swap move, or a pass that resizes only
the two endpoints' drivers.

Not run
-------

- Fill, final database, views, ``signoff run`` and the own checks on this
  layout, so no sign-off figure of the port-level repairs exists yet.
- The second clone (lane bands at 70%) past its first detailed-route
  iteration.
