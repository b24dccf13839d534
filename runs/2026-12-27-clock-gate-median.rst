Clock-pin slew after the ECO: a gate of the largest size moved to its registers
================================================================================

The ECO of ``ab6cafc`` (``runs/2026-12-26-clock-slew-eco.rst``) had run only
in parts. Here it ran as a whole stage, and its layout went to sign-off.
One gate was still over the limit. It was already at the largest size, so
the stage now moves such a gate to the median of its registers.

The stage of ``ab6cafc`` on the ``ca89b51`` layout
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``4700013``, whose flow is
that of ``ab6cafc``, on a copy of the clean build of ``ca89b51``. Every
stage up to the route is the same in the two commits, so ``make`` ran only
the ECO, the fill and final database, the views and the sign-off. The ECO
took 80 minutes on 8 threads:

- Pass 1 resized the 34 gates (``runs/2026-12-26-clock-slew-eco.rst``).
  Its route stopped once on DRT-1231 and then routed clean.
- Pass 2 ran the hold repair alone (6 delay cells, one endpoint at
  -0.7 ps) and resized three more gates. One of them,
  ``u_filter/g_lane[2].u_lane/_9706_``, went from ICGx6p67DC to ICGx8DC.
  Nothing crashed.
- The check pass found no violation. It reported 0 gates over the slew
  bound, setup +1.6 ps and hold +7.4 ps.

The sign-off run gave ``SIGNOFF OPEN``: 27 checks passed, and ``clocks``
stayed open on the listed row::

    fail slew/func/TT: 60.305 ps (at most 60), u_filter/g_lane[2].u_lane/history_data[25]$_SDFF_PN0_/CLK; 3 of 10541 pins over

Its other figures:

- Setup: +1.6 / +192.6 / +260.3 ps at SS / TT / FF.
- Hold: +26.0 / +15.9 / +7.4 ps.
- Wire: 584,879 um.
- Placed cells: 111,260.

The own checks passed, except the listed frozen power:

- Full load 40.13 mW.
- Idle 4.56 mW (11.4%).
- Frozen 30.14 mW (75.1%).
- `clk` skew 61.8 ps at SS (58.4 ps before the ECO), latest sink 291.8 ps.

Cause
-----

All three pins hang on ``_9706_`` of lane 2, an ICGx8DC with 39
registers. Its registers lie between x 83.8 and 95.5 um and y 113.3 and
123.3 um. The gate stood at (94.1, 112.3) um, at a corner of that box and
21 um from the farthest register. It read 67.0 ps at SS after its last
step up, and had no larger size to take.

The check pass counted only gates that had a larger size, so it reported
none over the bound.

Fix
---

``e5849b2`` and ``bb7ebbb`` change ``flow/eco.tcl``:

- A gate of the largest size that is still over the 62 ps bound at SS
  moves to the median of its registers.
- Every gate over the bound counts in the pass's exit test. A gate of a
  size outside the list stops the stage.
- The stage runs at most four passes, so that a repair can follow the
  move.

Legalization holds every unchanged cell. The first trial set ``_9706_``
at its median, (88.155, 118.530) um, and legalization put it back where it
had been, 12.2 um away, because the registers around the median leave no
gap for an ICGx8DC.

The cells within two of the gate's widths and one row of its new place are
now free to move as well. In a trial legalization on the second pass's
database, the gate landed 0.03 um from its median, and eight cells moved
by at most 0.8 um.

Trial of the fixed stage's third pass
-------------------------------------

The change acts only on gates of the largest size that are over the bound,
and no gate reached ICGx8DC before the end of pass 2. The stage's first two
passes therefore stay as they were. A driver script outside the repository
ran the stage's third pass and its check, on the second pass's database and
extraction, with the same sessions as the stage::

    eco pass 3 start: setup violations 0, hold violations 0, slew violations 0, capacitance violations 0, clock gates over the slew bound 1
    eco pass 3: u_filter/g_lane\[2\].u_lane/_9706_ ICGx8DC_ASAP7_75t_SL moved from 94122 112320 to 88155 118530, the median of its registers, 67.0 ps at them
    eco pass 3: 9 cells new, resized or moved, 23 nets touched, 23 wires destroyed
    eco pass 4 start: setup violations 0, hold violations 0, slew violations 0, capacitance violations 0, clock gates over the slew bound 0

Setup stayed at +1.6 ps, and hold read +7.5 ps. A script outside the
repository read the worst clock-pin slew of every gate's registers at TT
from the TT views and each pass's extraction:

- Pass 2 layout: 60.305 ps at ``_9706_``. This equals the sign-off's
  figure, so the script reads slew as sign-off does.
- Pass 3 layout: the worst was 50.6 ps, at
  ``u_filter/g_lane[1].u_lane/_9701__clone1``. ``_9706_`` no longer stood
  among the eight worst gates (45.7 ps and more).

The whole stage at ``bb7ebbb``
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``bb7ebbb`` on another copy
of the clean build of ``ca89b51``. ``make`` ran the ECO, the fill and final
database, the views, the sign-off and the own checks. The ECO took 107
minutes on 8 threads, partly beside other runs. Its passes were those of
the trial:

- Pass 1 resized 34 gates, and its route restarted once on DRT-1231.
- Pass 2 added 6 hold cells and resized 3 gates.
- Pass 3 moved ``_9706_`` and freed 9 cells in all.
- Pass 4 found nothing to repair: setup +1.6 ps and hold +7.5 ps.

The sign-off run then failed only the pending list::

    FAIL  clocks       16 of 17 items passed, 1787 s
            fail pending/slew/*/TT: nothing fails under the pending row pimc:clocks:slew/*/TT: remove the row

That run was stopped in its routing check. The row was removed
(``4ead753``), and ``signoff run signoff/pimc.toml -j 12 --record`` ran again
in the same build, with the own checks of the ``make signoff`` beside it::

    PASS  clocks       16 of 16 items passed, 1558 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of this run and of the own checks:

- Clock-pin slew: 50.6 ps at TT, worst of 10,541 register clock pins.
- Setup: +1.6 / +192.3 / +260.5 ps at SS / TT / FF.
- Hold: +26.0 / +15.9 / +7.5 ps.
- `clk` skew 61.8 / 47.9 / 41.5 ps and latest sink 291.8 / 229.8 /
  197.8 ps at SS / TT / FF.
- `aclk` skew 37.4 / 30.4 / 27.1 ps and latest sink 282.5 / 220.1 /
  185.9 ps.
- Power: full load 40.13 mW, idle 4.56 mW (11.4%), frozen 30.13 mW (75.1%).
- Static drop at 1.25 times full load: VDD 0.71% (5.00 mV), VSS 0.54% (3.77 mV).
- Placed cells: 111,260.
- Signal wire: 584,860 um.

``runs/signoff.csv`` holds this run's figures. The run was not the
release run: its build folder was a copy, not an empty one, so the
release bars were not applied.
