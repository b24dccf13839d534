Release 1.0
===========

Release 1.0 of Bearberry-PIMC is the flat block ``pimc`` in ASAP7 at
1.0625 GHz: RTL, constraints, flow and hand-off views, with the layout that
``make signoff`` builds from them. It is signed off by the ``signoff``
command in both modes. Frozen power misses its target and is the one listed
miss.

Commit
------

=========================  ===============================================================
item                       state
=========================  ===============================================================
released commit            ``364fe68``
layout                     built by ``make signoff`` in a clean checkout of ``99172e7``,
                           with an empty build folder; no later commit changes an input
                           of a stage up to the GDS
hand-off views             written again at ``06dc941`` in the same build
RTL freeze                 ``6ed5002``; two later RTL changes, each with its power report
sign-off verdict           SIGNOFF PASS, 28 checks passed (``runs/2026-12-26-signoff-clean.rst``)
own checks                 all passed or pending at ``06dc941`` (``power_runs`` open on
                           the frozen ratio)
release run                ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
                           ``364fe68``: SIGNOFF PASS under the release bars, own checks all
                           passed or pending (``runs/2026-12-26-release-run.rst``)
=========================  ===============================================================

What is signed off
------------------

The whole ``signoff run`` in both modes, on the routed and filled layout
with extracted parasitics, passed 28 checks: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals. Frozen,
antenna, rebuilt, levels and faults had nothing to judge, and record is
not judged in the run that writes ``runs/signoff.csv``.

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, SS / TT / FF              +12.0 / +109.4 / +131.9 ps
hold slack, SS / TT / FF               +8.9 / +6.6 / +5.5 ps
``clk`` skew and latest sink, SS       58.6 ps, 319.0 ps
``aclk`` skew and latest sink, SS      24.0 ps, 323.2 ps
worst ``scan_en`` slew, SS             229.9 ps (limit 320 ps)
router and DRC violations              0
standard cells, macros                 114,539 logic cells, 10 macros, 55.2% utilization
signal wire                            590,740 um, 1,207,379 vias
=====================================  ==============================================

Power
-----

Standard-cell power on the routed netlist, with the testbench's activity
(99.1% of pins annotated) and extracted parasitics at TT
(``runs/2026-12-26-power-release.rst``):

===========  ==========  ==================  ========
run          power       ratio to full load  target
===========  ==========  ==================  ========
full load    50.70 mW    100%
idle         5.24 mW     10.3%               15%
frozen       38.22 mW    75.4%               70%
===========  ==========  ==================  ========

Static drop at 1.25 times full-load power is 0.77% (5.41 mV) on VDD and
0.68% (4.73 mV) on VSS, against 3%.

Memory power is the specification's count, 1.2 mW for each 1R1W register
file and 0.8 mW for each single-port RAM (11.36 mW in all), an estimate,
since the memory views carry no power data.

Listed misses
-------------

Each row stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - item
     - best figure
     - what limits it
     - run
   * - frozen power (``frozen_power_pct``)
     - 75.4% of full load (38.22 of 50.70 mW of standard cells at TT), limit 70%
     - The three MAC multipliers of each lane, their carry-save accumulator
       and their clock tree run while frozen as while adapting, since the
       cancellation goes on. They take 42.0% of full load, and with every part
       that only adaptation uses at zero, frozen would still be 74.4%. Three attempts
       were recorded: adaptation operands held still while frozen (taken),
       shared units clocked only in their working cycles (no gain, not
       taken), and MAC Booth rows that do not flip on zero digits with the
       tap side recoded (taken).
     - ``runs/2026-12-25-power-breakdown.rst``,
       ``runs/2026-12-25-power-attempt-1.rst`` to ``-3.rst``,
       ``runs/2026-12-26-power-release.rst``

Known limitations
-----------------

- Memory power, and timing through the memories, are estimates: the memory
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
  power is left out.

Known weaknesses
----------------

- No run restarts after bypass with live data in the alignment words, so
  an alignment fill counter left uncleared in bypass goes unseen (the
  increment fault named earlier is caught by the delay run, whose second
  case restarts on the first case's data).
- The four-state check shows ``scan_out`` known after a shift but not its
  values (the scan shift check compares them).
- Control mutant 92 (``u_dtd.numerator_slot`` stuck at 1) survives; it is
  argued equivalent in ``runs/2026-12-24-bench-mutants.rst``, not proven.
- ``scripts/own_checks.py`` repeats the targets that each own check holds
  (for example 15% and 70% in ``scripts/power_runs.py``), so the two copies
  could drift apart.
- The clock tree's register clones are ICGx5. A trial with ICGx2 register
  clones gave 46.2 ps of ``clk`` skew at SS instead of 57.5 ps at the clock
  tree, and 148 fewer hold buffers; it was not routed or taken
  (``runs/2026-12-26-cts-register-clone-size.rst``).
- The memory clock clones added 982 hold buffers at the clock tree; 148 are
  explained by the ICGx5 register clones, and the rest is not traced.

Found after the release
-----------------------

These entries were added after the released commit; the release itself is
unchanged.

- The model self-check (``python3 tests/test_pimc_model.py``, not part of
  ``make ci``) fails its workload convergence test at the released commit,
  as it has since the workload moved to full-scale carriers: the residual is
  14.9 dB below the PIM in the last 500 samples against the test's 20 dB,
  and still falling. It stands in ``signoff/pending``
  (``runs/2026-12-26-model-convergence.rst``).
- The gap in the alignment fill counter's tests is closed by the refill
  case (``runs/2026-12-26-alignment-fill-test.rst``), which the RTL of the
  release passes.
- The views folder of the release lacks the GDS, which stays at
  ``build/pimc/final.gds``. ``make views`` now copies it into the folder and
  its manifest, and ``check_views`` reads it there.
