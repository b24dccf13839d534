Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification adopted (or why there is none), and the testbench run or flow
run that covers it. Runs named ``test=...`` are runs of the top-level
testbench. Cases R1 to R17 come from the first review of the plan, S1 to S5
from a second one, R18 to R22 from the review of the release 1.2
change to the filter arithmetic, and R23 to R27 from the review of the
release 1.2 respin.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A one-frame uplink gap at a saturating downlink leaves one estimate waiting while the next sweep ends. A one-entry queue drops or overwrites it.
     - ``pimc_cancel`` queues two estimates in sample order; a third cannot occur because sweep ``n+2`` waits for the residual of ``n``.
     - ``test=stalls`` (both cases)
   * - R2
     - high
     - After reset or bypass nothing starts (frame 0 needs the residual of sample -1), and gate-level simulation starts the memories as garbage.
     - Clear sweep of taps and spectra with every ``tready`` low; fill counters make unwritten words read zero; the first two residuals are zero.
     - ``test=resets``, ``test=modes``, ``test=delay +case=refill`` (restarts with live data in every alignment word)
   * - R3
     - high
     - Freeze gated the normalizer, so the first frozen residual was never scaled and the schedule stopped; the stale power gave a step 10 to 100 times too large after a freeze.
     - The power tracker runs outside bypass; a frozen bit travels with each scaled residual and holds off only its sweep's tap writes.
     - ``test=frozen``, ``test=modes``
   * - R4
     - high
     - Gates closed at a frame boundary with the last tap writes or a memory enable in flight.
     - Every root enable is "wanted or busy", and the tap write clock sits behind the update gate.
     - assertions in every run (``pimc_mem_pkg`` counters)
   * - R5
     - high
     - A registered ``tready`` accepts a sample in the cycle where reset is first sampled, and the sample is lost.
     - Each stream ``tready`` is ANDed with ``rst_n`` and the ``rst_n`` input delay leaves room for the gate.
     - ``test=resets``
   * - R6
     - high
     - The shipped macro Liberty charges 1.345 pJ per edge, about 64 mW of macro power in place of the counted 11.2 mW.
     - Run-time copies of the macro views with internal and leakage power removed; only the counted macro power applies.
     - sign-off ``power`` and ``ir``
   * - R7
     - medium
     - Corners 79 um from the nearest bump: the drop scales to about 2.8% against 2.4%.
     - M8 and M9 straps cover at least 17% of each layer per rail; drop analysed at the floorplan from the real bumps.
     - IR analysis at the floorplan
   * - R8
     - high
     - Frozen power comes out near 75 to 80% of full load against 70%.
     - Not fixed by the plan. The MAC is built for low power (three-product multiply, carry-save accumulate); the figure stays pending if missed.
     - per-unit power split at trial synthesis
   * - R9
     - medium
     - A sweep paced by the downlink made the estimate late, about 7 cycles of uplink latency.
     - The sweep is paced by the residual and reads oldest first.
     - ``test=workload`` (``ul_latency_cycles``)
   * - R10
     - medium
     - Newest-first sweep needed a write and a read of one word on one edge, and three held samples.
     - Oldest-first sweep; the new sample is written into the word read first by the previous sweep
     - ``test=workload`` against the model
   * - R11
     - medium
     - A tap read with no sweep running waited forever.
     - Readback through the idle port with no sweep; bypass takes effect at once with no sweep.
     - ``test=stalls``
   * - R12
     - medium
     - With 4 lanes, lane 3 shifted by the common NCO lands (f1-f2) off the uplink.
     - Lane 3 has its own accumulator and increment.
     - not built (3 lanes); model function ``rot`` with ``A3``
   * - R13
     - medium
     - ``cycles_per_sample`` from the first sample reads 32.007 against 32.0.
     - Taken from the 65th sample on.
     - ``test=workload``
   * - R14
     - low
     - 32 products of two -2^22 operands overflow 51 bits.
     - 52-bit accumulator.
     - ``test=corner``
   * - R15
     - low
     - Copies stepped by an odd number of bump pitches swap the supply checkerboard.
     - Integration notes require an even step.
     - integration notes
   * - R16
     - medium
     - ``cells = 100000`` allows three times the plan.
     - No change; the plan keeps 50,000 as the estimate.
     - first synthesis count
   * - R17
     - low
     - Skew and insertion delay are not goals in the limits.
     - No change; the project's own script measures both clocks over every sink.
     - own clock script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - ``rst_n`` in bypass reaches no gated unit, because the root gates stay closed and resets are synchronous.
     - Every root enable flop is set while ``rst_n`` is low and held open through the clear sweep.
     - ``test=resets`` (reset in bypass)
   * - S2
     - high
     - The NCO stops in bypass while the real PIM phase advances, so kept taps can add the PIM after bypass.
     - Both accumulators sit on the ungated clock and advance once per accepted downlink pair, also in bypass.
     - ``test=modes`` against the model
   * - S3
     - high
     - Downlink handling in bypass was undefined, so downlink and uplink can lose their pairing.
     - In bypass pair ``k`` is accepted and discarded once uplink ``k`` is accepted; at a restart waiting pairs below ``u0`` are discarded.
     - ``test=modes``
   * - S4
     - high
     - With a late downlink phase, ``b[n]`` misses its sweep or the latency exceeds 5 cycles.
     - Basis result within 24 cycles of the pair; the last read of the sweep waits for ``b[n]``.
     - ``test=workload`` (carrier rate, random phase), ``test=late_downlink`` (latest downlink phase, both restarts)
   * - S5
     - medium
     - Only half the spectra RAM was cleared, and FFT output from unwritten delay-line words entered the averages.
     - All 128 words cleared; transform output is discarded until it comes from a block wholly after the restart.
     - ``test=resets``, ``test=frozen``

Filter arithmetic of release 1.2
--------------------------------

The change rounds the lane filter's operands to the precision that the
estimate needs, to lower frozen power. Its budget stopped it before any
RTL change (``runs/2026-12-27-filter-arithmetic-budget.rst``), so no fix
below is built except that of R22, which the release 1.2 floorplan takes
up. Each other row gives what the change must do if it is taken up again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - high
     - A constant that compensates the mean of the dropped bits gives a nonzero estimate from zero products, after a reset with zero taps and history and at a bypass exit, where the cleaned uplink must equal the uplink.
     - No constant. Zero products give a zero estimate exactly, and any bias stays below half an LSB of the estimate by guard bits.
     - ``model/filter_precision.py``, zero-product condition, seen to fail with ``--offset``
   * - R19
     - high
     - The MAC saving is not alike in both runs (``r`` = 0.986), so 70% needs 7.1 mW at full load, and the plan's own cuts give 70.3% before the rounding logic is counted.
     - The budget is made against 7.1 mW, with the register file's clock gate and the detector's dot products as candidates, and the saving measured before RTL freeze. Every candidate together falls short, so the release stops.
     - ``runs/2026-12-27-filter-arithmetic-budget.rst``
   * - R20
     - medium
     - A closed-loop comparison of the residual within 0.1 dB passes an added error 12 dB above the wanted signal, and says nothing in the corner and idle cases.
     - An open-loop check at every sweep of every case sets the widths: the error within its bound, its mean within 0.1 LSB, its power 20 dB below the case's noise, zero for zero products.
     - ``model/filter_precision.py``; the closed-loop residual moved by 0.1 dB at most at every measured width
   * - R21
     - medium
     - With a weak second carrier, a lane whose filter operand rounds to zero still adapts on the full basis, and its taps drift to saturation.
     - The update multiplies by the filter's rounded basis.
     - not built; no weak-carrier case was made
   * - R22
     - medium
     - Lane regions that reach the core edges fail detailed placement on the port buffers.
     - Each lane's band holds its cells during global placement only. The bands stop short of the core edges and of the east column, and are removed before the first spare, scan, tie, port, repair, tree or hold cell is added, so no later cell needs a group.
     - ``make check-floorplan`` (lane pieces and read-register distances), ``make check-floorplan-fails`` on a split lane, ``runs/2026-12-27-lane-floorplan.rst``

Respin of release 1.2
---------------------

The respin keeps the outline, pins, ports, registers, frame schedule,
latency and power states of release 1.1. It makes the lane sum exact, gates
the register file's fields, places each lane beside its macros, and adds
spare cells and decap fill.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R23
     - high
     - Rotating tones cannot wrap the lane sum, since a tone's I and Q stay within its magnitude. The sum of three lanes passes 2^51 only with both carriers held at the corners of their range after every tap has saturated, and the 1.1 RTL then gives +32767 where the exact sum gives -32768.
     - Two more carry-save bits in each lane's accumulator and in the cancel unit, which make the sum exact by construction with no level added to the accumulate loop. The case and its mirror are bench data.
     - ``test=corner`` with the cases ``sum_wrap_positive`` and ``sum_wrap_negative``, which fail on 1.1 from sample 2033 (``runs/2026-12-27-lane-sum-wrap.rst``); ``make check-cancel``
   * - R24
     - high
     - A correction of the 52-bit sum from the top four bits of each lane's rows, with symmetric thresholds, forces -131,072 on rows whose exact estimate is 0.
     - Not used: the 54-bit rows need no correction.
     - ``make check-cancel``, with these rows among its 28 directed vectors; a trial correction from the top bits failed 14 of them (``runs/2026-12-27-lane-sum-wrap.rst``)
   * - R25
     - medium
     - A new case that exists only in a copy of the sources, or needs a thirteenth bench run, is never run by the sign-off command.
     - The new cases are files in ``tests/cases`` beside the locked ones, made by the committed generator, and join the case list of an existing run. Each fits in 150,000 cycles.
     - ``signoff run --only lock,design,bench``: 16 of 16 runs with the new cases in the corner run, 70,508 cycles each
   * - R26
     - high
     - With every register file flop behind the new gate, the write and read ready signals rise only on an edge with a write, which never comes, so no access is accepted.
     - Only the 759 field bits are behind the gate. The handshake, read data, readback and reset-tracking flops stay on the ungated ``aclk``.
     - every bench run's AXI4-Lite accesses; ``test=resets``, an access and a readback after ``aresetn`` cut in every cycle of a readback
   * - R27
     - high
     - Spare scan flops with tied inputs added after stitching sit on no chain and take no ``scan_en``, so the floorplan and scan shift checks fail; added before stitching with no clock, they stop the stitcher.
     - The islands are made after global placement and before stitching. Each spare flop takes its clock from a gated branch of the unit around it and its scan enable from the ``scan_en`` net, with only its data input tied, so it is stitched and reordered like any other flop.
     - ``make check-floorplan`` with every spare flop on its chain, on the placed layout of the first 1.2 flow run (``runs/2026-12-27-respin-flow.rst``); the scan shift simulation on a tree netlist of a trial placement (``runs/2026-12-27-spare-cells.rst``); not yet run on a final layout

