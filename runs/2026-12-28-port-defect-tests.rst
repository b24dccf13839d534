Port tests: carrier handshakes, NCO phase loads, tap readback across rst_n, decision band
=========================================================================================

The testbench counted a downlink transfer only in a cycle in which both
carriers were valid, and failed any run in which ``s_axis_dl0_tready`` and
``s_axis_dl1_tready`` differed. A master that moves one carrier on its own
handshake could therefore be neither driven nor judged. Each carrier source
now advances on its own ``tvalid`` and ``tready``, its rows are checked
carrier by carrier, and a pair counts once both carriers have moved its
sample. The equal-tready check is gone, and the check of ``tready`` after
``rst_n`` watches both carriers. With this change alone the twelve earlier
runs pass on the RTL of cf591d3.

Four runs were added, each against the model's expected outputs. The two
new cases, ``nco_loads`` and ``band_late``, come from ``model/gen_cases.py``,
and the generator stops unless the model decides step index 15 for block 2
of ``band_late`` and 0 for block 3. ``python3 model/gen_cases.py --check``
reports ``0 of 90 files differ``.

==============================  ==========================================================================
run                             stimulus and check
==============================  ==========================================================================
``carrier_skew`` (workload)     Saturating uplink. The carriers run in step for 100 pairs, then each takes a
                                new sample 33 to 41 cycles after its own transfer up to uplink 1,500, then
                                pairs come at random gaps with one carrier 1 to 6 cycles late. The run fails
                                if no carrier ever moved while the other was not valid (1,986 and 1,980
                                such transfers in the random part at seed 7).
``nco_loads``                   ``NCO_INC`` 0 and two complete ``NCO_PHASE`` writes (0x40000000, then
                                0x20000000) before ``CTRL`` 0 and the first pair. At the latest downlink
                                phase of the carrier rate, two more writes (0x60000000, then 0x10000000)
                                complete between the transfers of pairs 299 and 300. The outputs must match
                                the value written last loaded by pair 300 or 301.
``tap_reset`` (workload)        300 samples, streams stopped, lane 0 tap 0 read back (not zero, and equal to
                                the tap after every update so far). ``rst_n`` low for 8 cycles with
                                ``aresetn`` high, then after 300 cycles ``TAP_STATUS`` must read 1 and
                                ``TAP_I``, ``TAP_Q`` the same values. After a second training, ``rst_n``
                                falls in the cycle after ``BVALID`` of a ``TAP_SEL`` write, and that
                                readback must complete with zero.
``band_late``                   ``COH_THR[i]`` = 100 i, full band, ``CTRL`` 0, saturating load with a PIM
                                channel. Every stream stops after uplink 254, which carries bin 63 of
                                block 2, ``BAND`` is written 0x003F 60 cycles after its acceptance, and
                                traffic resumes 500 cycles later. ``STATUS`` must show index 15 at uplink
                                289 and 0 at uplink 354.
==============================  ==========================================================================

Each run was built with Verilator in the sign-off command's settings on a
scratch copy holding the ``rtl/`` files of af45bf6, which has no
``pimc_stream_carrier.sv``. Their first errors:

==================  =====================================================================================  ==============
run                 first error on the RTL of af45bf6                                                      RTL of cf591d3
==================  =====================================================================================  ==============
``carrier_skew``    ``cleaned sample 121: expected 00d40586, seen 031f0f4d (uplink 081009c1)``             pass
``nco_loads``       ``no outcome matches: the nearest, with the last write loaded at pair 300, differs     pass
                    from cleaned sample 41 (expected 0060ffe4, seen 0060ffe5)``
``tap_reset``       ``TAP_I after rst_n alone: register 0c8 reads 00000000, expected fffbf2fc``            pass
``band_late``       ``cleaned sample 261: expected ff780037, seen ff760039 (uplink 014f03d2)``             pass
==================  =====================================================================================  ==============

The ``nco_loads`` error at sample 41 comes from the writes before the first
pair. A scratch case with a single write there fails on the writes during
traffic alone, at ``cleaned sample 304 (expected ffbfffe8, seen ffb4ffe4)``,
and passes on cf591d3. On the old RTL eight of the twelve earlier runs fail
too (all but ``idle``, ``late_downlink``, ``modes`` on the modes case and
``regs``), because their gap and carrier-rate phases now move the carriers
in different cycles.

The model self-check gained ``test_last_phase_write_loads`` (two writes of
``NCO_PHASE`` and of ``NCO3_PHASE`` before one pair load the last) and
``test_band_from_last_bin``. Both fail on a model that keeps the first write
or takes an empty band at the decision. ``make check-model`` passes 21
tests with ``workload_converges`` open as listed.

Sign-off
--------

``signoff run signoff/pimc.toml --only lock,design,bench,mutants,coverage -j 3``
at 0f6e211:

==========  ======  =========================================================================
check       result  figures
==========  ======  =========================================================================
lock        pass    2 of 2
design      fail    ``fail bench/runs: 16 runs (at most 12)``
bench       pass    16 runs, 8.5 s of simulation (``rtl_simulation_s``), 1.3 s of it the new runs
coverage    pass    99.3% of lines, 98.2% of branches
mutants     pass    30 of 30, and 19 of 20 in control logic
==========  ======  =========================================================================

The survivor is ``numerator_slot`` stuck at 1 in ``pimc_dtd``, the mutant
that ``2026-12-26-mutant-92-proof`` proves equivalent, so no test can catch
it. Among the lines that no run reaches is ``rtl/pimc_basis.sv`` line 142, a
pair accepted while ``aresetn`` is low. No run checks that ``aresetn``
cancels a pending NCO phase load.

The design check failed because design.json listed sixteen runs and the
sign-off command takes twelve. A run can hold a list of tests
(``+test=resets,tap_reset +case=workload,workload``), each from its own
power-on, so the new tests are joined to ``late_downlink``, ``modes`` on the
modes case, ``resets`` and ``regs`` (``carrier_skew`` then runs at seed 7).
With those twelve runs in design.json, ``--only lock,design,bench`` passes
(13.8 s of simulation). At ``6349b9e``, ``--only
lock,design,bench,mutants,coverage -j 4`` passes every check: 9.8 s of
simulation, 99.3% of lines and 98.2% of branches, mutants 100% and 95% in
control logic, with the same survivor.

Four lanes
----------

Sign-off builds the bench with three lanes and refuses a bench that sets a
parameter of the design (``fail bench/parameters: 1 overrides of the
design's parameters: tb/pimc_tb.sv:132 pimc #``, tried at 6349b9e). A
netlist's ``pimc`` has no ``N_LANES`` either, so a bench that passed one on
could not be built on a netlist. The testbench therefore takes its own lane
count as a parameter (``LANES``, default 3), from which the tap words, the
``ID`` value and the readback loops follow, and reads its cases from
``+case_folder`` (default ``tests/cases``). The design's lane count is set
in a copy of ``rtl/pimc.sv`` whose ``N_LANES`` defaults to 4, made at run
time. The ``regs`` run reads ``ID`` as 0x50494D04 there, which holds the
copy and the bench to the same count, and every run but ``tap_reset`` and
``regs`` reads back all 128 taps. With the parameter at its default,
``signoff run signoff/pimc.toml --only lock,design,bench -j 2`` passes 16
of 16 bench items.

``python3 model/gen_cases.py --lanes 4 --folder DIR`` writes four-lane
cases to any folder but ``tests/cases``. Their PIM channel gives lane 3 a
gain of 0.3 (0.5 in the full-load cases). A three-lane channel draws the
same random taps as before, so the committed cases stay as they are
(``--check`` reports ``0 of 90 files differ``). The case ``nco3_loads`` exists only there. It makes the
four writes of ``nco_loads`` to ``NCO3_PHASE``, with ``NCO3_INC`` 0,
``NCO_INC`` 0x0C4A5F13, carriers at -6 dBFS and lane 3 at the gain of lane
2.

``python3 scripts/four_lanes.py`` runs outside CI and sign-off. It writes
the cases ``workload``, ``nco_loads``, ``nco3_loads`` and ``band_late`` to
``build/pimc/four_lanes/cases``, builds the bench with Verilator
(``--binary --timing``, 3 jobs, ``-GLANES=4``) and fails unless every run
ends with ``BENCH PASS``. ``--rtl-commit REV`` builds from ``rtl/`` of
another commit. On the RTL of 6349b9e, which is that of cf591d3, it ends
with ``PASS four_lanes: 7 of 7 runs on rtl/ end with BENCH PASS``. With
``--rtl-commit af45bf6`` it ends with ``FAIL four_lanes: 6 of 7 runs on
rtl/ of af45bf6 did not end with BENCH PASS``:

===============================  ===========================================================================  =========
run                              first error on the RTL of af45bf6                                            6349b9e
===============================  ===========================================================================  =========
``nco_loads`` on ``nco3_loads``  ``no outcome matches: the nearest, with the last write loaded at pair        pass
                                 300, differs from cleaned sample 42 (expected f2b9f541, seen f2b9f542)``
``nco_loads`` on ``nco_loads``   ``... differs from cleaned sample 37 (expected 00e106d5, seen 00e106d6)``    pass
``carrier_skew`` (seed 7)        ``cleaned sample 121: expected 043b05a3, seen f64f0d4c (uplink 08bf0843)``   pass
``tap_reset`` (seed 5)           ``TAP_I after rst_n alone: register 0c8 reads 00000000, expected fffc7f3f``  pass
``band_late``                    ``cleaned sample 261: expected ff7c0039, seen ff7b003b (uplink 015403d0)``   pass
``workload``                     ``uplink sample 766: 36 cycles from first presentation to output``           pass
``regs``                         none                                                                         pass
===============================  ===========================================================================  =========

Sample 42 lies before pair 300, so the ``nco3_loads`` error comes from the
writes before the first pair, as at three lanes. Whether the old RTL also
loads a ``NCO3_PHASE`` write made during traffic wrongly is not shown. The
``regs`` run passes on both RTLs.

Not covered
-----------

Sign-off and CI still build the bench with three lanes, so lane 3 and
``NCO3_PHASE`` are tested only when ``scripts/four_lanes.py`` is run by
hand. ``stalls``, ``resets``, ``modes``, ``idle``, ``frozen``,
``late_downlink``, ``delay`` and ``corner``, with the lane-sum wrap cases,
were not run at four lanes, and the four-lane build has had no coverage,
mutant or gate-level run.

``tap_reset`` cuts one readback at one cycle offset. The zero answer that it
checks is what the old RTL gave as well, so only the finished readback
separates the two RTLs. A load of ``NCO_PHASE`` still pending when ``rst_n``
falls, which ``rst_n`` cancels, is not tested. ``band_late`` writes only ``BAND`` after a block's last bin,
not ``AVG`` or the thresholds. The block's two-entry buffers hold one
carrier at most two samples ahead of the other, which is the largest lead
that ``carrier_skew`` reached. Gate-level simulation of the new runs was
not run.

A write of ``COH_THR`` in the stall after a block's last bin is where the
model and the RTL disagree. The model compares with the
thresholds in force at the last bin, and the RTL with those in force when
it forms the decision in the following sample. A scratch case like
``band_late`` with ``COH_THR[1]`` written 0x1FFFF in the stall (the model
decides index 15 for block 2) fails on the RTL of cf591d3 from ``cleaned
sample 261: expected ff780037, seen ff770037``. The interface description
says only that the thresholds are read when they are used, so the bench
has no case there. The RTL reads ``FREEZE_COH`` and ``FREEZE_POW`` at the
same point, which was read in ``rtl/pimc_dtd.sv`` and not run.
