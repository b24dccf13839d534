Sign-off run of 99172e7 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of
``99172e7`` with an empty ``build`` folder and an empty ``HOME``, on 8 flow
threads and ``signoff run -j 8``. It built every stage from synthesis to
GDS and the hand-off views, then ran the whole ``signoff run`` in both modes
and the project's own checks. Before the sign-off stage began, the clone was
brought by ``git pull`` to ``82337e9``, which removed the slack and
electrical rows from ``signoff/pending`` and changed no input of any stage.

=====================  ==========  ==========================================
stage                  ended       result
=====================  ==========  ==========================================
synthesis              07:12       111,855 cells
floorplan, grid        07:14       52.6% of the core
placement              07:47       timing-driven, repaired to its guard band
clock trees            07:53       setup +27.3 ps, hold +8.6 ps, 2,256 hold buffers
routing                08:45       see below
ECO                    08:49       no pass needed
fill, GDS              08:49
hand-off views         08:54
``signoff run``        09:25       SIGNOFF PASS
=====================  ==========  ==========================================

The placed and clock-tree databases are byte for byte those of the working
build of the same flow (``b05e6c2``), and the route and ECO gave the same
figures as there.

Routing
-------

Global route had no overflow (23.4% of the resources used). On its
parasitics setup at SS was -11.7 ps on 121 endpoints, and repair mended it
with 146 cells (122 of them Vt swaps) and 84 hold buffers::

    worst slack max -11.7
    tns max -159.9
    worst slack max 0.6
    worst slack min 7.3
    scan_en slew global route slow: 250.4 ps, worst of 11992 pins

The detailed route took 34 minutes on 8 threads, with a peak of 22.0 GB::

    [INFO DRT-0199]   Number of violations = 34975.
    [INFO DRT-0199]   Number of violations = 6040.
    [INFO DRT-0199]   Number of violations = 4277.
    [INFO DRT-0199]   Number of violations = 143.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

ECO
---

The ECO extracted the routed layout and found nothing to repair::

    worst slack max 12.0
    worst slack min 5.8
    eco pass 1 start: setup violations 0, hold violations 0, slew violations 0, capacitance violations 0
    eco end: 0 passes

The guard bands at placement, the clock tree and global route left 12.0 ps
of setup after extraction, where the last whole run lost 44.6 ps. The shift
from global route (+0.6 ps) to extraction was +11.4 ps.

Sign-off
--------

::

    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Record is not applicable in a run with ``--record``, which wrote
``runs/signoff.csv`` (committed in ``cf1a607``).

============  ======  ==========================================================
check         result  figure
============  ======  ==========================================================
slack         PASS    setup +12.0 / +109.4 / +131.9 ps at SS / TT / FF (func),
                      +5,665.6 ps at SS (shift); hold +8.9 / +6.6 / +5.5 ps,
                      the same in both modes; 44,254 timed endpoints
electrical    PASS    13 items, every corner in both modes
clocks        PASS    latency 295.3 ps, skew 44.9 ps, clock-pin slew 23.9 ps
placement     PASS    114,539 placed cells, 55.2% utilization
routing       PASS    0 router violations, 590,740 um of signal wire, 1,207,379 vias
power         PASS    60.74 mW at TT (11.36 mW of it macros, by the specification's count)
ir            PASS    0.63% (4.39 mV) at workload power
drc, lvs      PASS
gatesim       PASS    24 items
equiv         PASS    compared with ``scan_en`` at 0
mutants       PASS    100% of all mutants, 95% of control mutants (survivor 92)
============  ======  ==========================================================

The other checks (lock, design, bench, coverage, size, rtl, structure,
crossings, macros, grid, parasitics, corners, sdc, constrained, exceptions,
goals) passed.

Own checks
----------

Four of the project's own checks passed on this layout: clock_tree (``clk``
319.0 ps latest sink and 58.6 ps skew at SS, ``aclk`` 323.2 ps and 24.0 ps),
cell_mix (SLVT 2.6% of logic cells), gated_flops (9,528 of 10,541 flops,
90.4%) and check_views. scan_shift, four_state and power_runs failed, and
ir_drop had no log, since it needs the power runs' activity::

    FAIL scan_shift: Yosys wrote no model for ICGx5_ASAP7_75t_SL
    FAIL four_state: Yosys wrote no model for ICGx5_ASAP7_75t_SL
    FAIL power_runs: gate-level build exited with an error

The project's own simulations take the clock gates from behavioural models,
since Yosys builds none from the gates' Liberty, and the clones of the
clock tree of ``b05e6c2`` are ICGx5, which had no model. The model was added
(``90aa19d``).

Second run, with the model and the new views
--------------------------------------------

The clone was brought by ``git pull`` to ``06dc941`` (the clock gate model,
``runs/signoff.csv`` of the first run, and the hand-off views of
``2026-12-26-handoff-views``), and ``make signoff`` ran again in the same
build. No flow stage ran: the views were written again (8 minutes), then
``signoff run`` (29 minutes) and the own checks (50 minutes, the power runs
most of it). The figures of the sign-off run are the first run's, and its
record check passed against the committed file::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS scan_shift
    PASS four_state
    PASS clock_tree
    PASS cell_mix
    PASS gated_flops
    OPEN power_runs: pending frozen_power_pct; frozen at 75.4% of full load, limit 70%
    PASS ir_drop
    PASS check_views
    own checks: all passed or pending

The power runs and the drop are recorded in ``2026-12-26-power-release``.
