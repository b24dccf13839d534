Trial: clock gates sized for their estimated slew at the tree
=============================================================

``runs/2026-12-27-clock-gate-legalization.rst`` found that a step up at
the tree stage, for every gate whose registers read more than 53 ps of
clock-pin slew at SS with the placement estimate, would have caught the
34 gates that the ECO's first pass resized. This trial ran that change.
It is not part of release 1.1, and no flow file in the repository
changed.

How it ran
----------

- A clone of ``de6ffce`` outside the repository, with one change to
  ``flow/cts.tcl``: after the port budgets and before the ``aclk`` delay
  chain, each clock gate whose registers read more than 53 ps at SS takes
  the next size of ICGx2, ICGx3, ICGx4, ICGx5, ICGx6p67DC, ICGx8DC, with
  the estimate made again after each round, in up to three rounds.
- Its build folder held the stages up to placement from the clean build of
  ``ca89b51``, whose flow is the same up to the route. ``make eco`` ran
  the tree and the route with ``FLOW_THREADS=6``, not the flow's 8, beside
  the release run. The figures are therefore not those that the flow
  would give at 8 threads.
- The detailed route was stopped in its second iteration. Two detailed
  routes side by side held 43 of the machine's 47 GB, and the release
  run's came first. No routed figure exists.
- ``make power-cts`` ran on the trial's tree database and on that of the
  clean build of ``ca89b51``.

Figures
-------

=======================================  ================  ================
figure                                   ``ca89b51`` tree  trial
=======================================  ================  ================
gates stepped up at the tree             --                115, 4, 1 (three
                                                           rounds)
worst clock-pin slew at SS, ``clk``,     66.5 ps           53.3 ps
estimate, after repair
worst clock-pin slew at SS, ``aclk``     56.1 ps           46.1 ps
``clk`` skew at SS / FF                  52.4 / 31.7 ps    58.5 / 34.4 ps
``clk`` latest sink at SS                291.2 ps          297.3 ps
``aclk`` skew at SS                      34.9 ps           34.6 ps
setup at SS after the tree's repair      +26.7 ps          +28.3 ps
hold after the tree's repair             +7.6 ps           +8.9 ps
hold buffers at the tree                 280               260
area after the tree                      17,492 um2        17,515 um2
setup at SS at global route, before and  -8.1, +1.0 ps     -7.3, +3.1 ps
after repair
hold at global route after repair        +3.7 ps           +8.0 ps
hold buffers at global route             29                49
full load at the tree (TT)               39.82 mW          40.07 mW
idle                                     4.54 mW (11.4%)   4.72 mW (11.8%)
frozen                                   29.92 mW (75.1%)  30.15 mW (75.2%)
=======================================  ================  ================

The clock rows of the power breakdown rose as follows: the lane clock
gates and their tree from 2.61 to 2.74 mW, the clock trunk from 1.54 to
1.62 mW. The first detailed-route iteration ended with 34,220
violations, against 34,201 in the clean build.

Reading
-------

- The larger gates bring the tree's worst estimated clock-pin slew from
  66.5 to 53.3 ps, at 6 ps more skew at SS and 0.25 mW more full-load
  power, 0.23 mW of it frozen. The ECO's 37 resized gates cost the
  release layout about 0.3 mW in the same way (39.82 mW at the tree,
  40.13 mW routed).
- Setup and hold at the tree and at global route are a little better,
  since repair sees the gates' real sizes before it runs.
- Whether the route would then leave the ECO nothing to repair is not
  known: the trial stopped before the detailed route ended. A run at the
  flow's 8 threads, through the ECO, is the test of the change, and would
  be a later release's.
