First whole sign-off run
========================

The second ``make route`` (14 threads, 73 minutes, with the same violation
counts as the first, ``2026-12-25-route-first``) wrote ``routed.odb``, and
``make final`` filled every row in its own threshold voltage (460,922 fill
cells), wrote the database, DEF and netlist, and streamed the GDS with the
platform's layer map (234 MB; the three macros have no layout and stay
empty cells). ``signoff run signoff/pimc.toml -j 10`` then ran every check in
both modes in 50 minutes:

::

    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: slack, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

============  ======  ==========================================================
check         result  figure or cause
============  ======  ==========================================================
lock          PASS
design        PASS
bench         PASS    16 items
coverage      PASS
mutants       PASS
gatesim       PASS    every run on the synthesized and the routed netlist, 4 starts
size          PASS    118,933 synthesized cells
equiv         PASS    compared with ``scan_en`` at 0; scan outputs not compared
rtl           PASS
structure     PASS    4 constant outputs and 4 unread inputs, listed
crossings     PASS
placement     PASS    127,134 placed cells, 58.2% utilization
macros        PASS
grid          PASS
routing       PASS    0 router violations, 711,947 um of signal wire
power         PASS    65.33 mW at TT (11.33 mW of it macros, by the specification's count)
ir            PASS    0.68% (4.78 mV) worst rail at workload power
drc           PASS
lvs           PASS
parasitics    PASS
corners       PASS
clocks        PASS    latency 277.5 ps, skew 45.9 ps, clock-pin slew 17.8 ps at TT
sdc           PASS
constrained   PASS
exceptions    PASS
goals         PASS
slack         FAIL    setup -25.1 ps at SS, func, 74 of 21,891 endpoints, -618.7 ps in all;
                      hold -3.5 ps at FF on one path from ``scan_in[0]``
electrical    FAIL    98 pins over the 320 ps slew limit at SS (21 at TT, 20 at FF)
record        ERROR   ``runs/signoff.csv`` had no row yet
============  ======  ==========================================================

Setup by corner (ns, func): SS -0.0251, TT +0.0407, FF +0.0603. Hold: SS
+0.0135, TT +0.0050, FF -0.0035. Shift has 5.66 ns of setup at SS and the
same hold figures.

Causes
------

The worst setup path starts at a detector register whose output drives
21 fF with a 276 ps slew, so the flop alone takes 164 ps:

::

    0.2809 ^ u_dtd/a2[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4444 ^ u_dtd/a2[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   21.27 fF, 0.2763 slew
    ...
    1.1679 ^ u_dtd/u_real_product/held[0][20]$_DFF_P_/D
                                       -0.0251   slack (VIOLATED)

Every repair in the flow bars ``SDF*`` from its cell list, which keeps
repair from swapping a scan flop for a plain one but also keeps it from
upsizing ``SDFHx1`` to ``SDFHx2`` or larger. The five failing paths that
the report prints all end in the detector (three in
``u_dtd/u_real_product/held``, one each in ``power_y`` and ``update_real``);
it does not list the other 69 endpoints.

The slew misses are all ``SE`` pins of clock gate clones. The clones are
made before the tree and join the ``scan_en`` buffers that placement had
sized for the original gates, so those buffers now drive many more pins:

::

    u_filter/g_lane[2].u_lane/_9359__clone3/SE    0.320000    0.357978   -0.037978 (VIOLATED)

The hold miss is a port path: ``scan_in[0]`` reaches an ``SI`` pin through
one buffer (30 ps) with the input delay counted from the mean clock arrival.

The project's own checks on the same layout
-------------------------------------------

===============  ======  ================================================================
check            result  figures
===============  ======  ================================================================
clock_tree       PASS    clk 325.4 / 256.3 / 219.7 ps latest sink at SS / TT / FF, skew
                         58.5 / 46.5 / 40.9 ps; aclk 301.3 / 234.1 / 197.2 ps, skew
                         21.4 / 17.2 / 15.5 ps; extracted
cell_mix         PASS    SLVT 2.1% of 127,134 logic cells, 1.3% of all instances
gated_flops      PASS    9,459 of 10,472 flops (90.3%)
scan_shift       PASS    16 chains, 10,472 flops, no error
four_state       PASS    no control output unknown after the minimum resets
check_views      PASS    LEF, three Liberty models, SPEF, netlist and SDC agree
power_runs       FAIL    did not run: Verilator 5.046 stops with an internal error
                         (``V3Localize.cpp:210: AstVarRef not under function``) on the
                         routed netlist, with and without fill; ``-fno-localize`` made it
                         crash instead
ir_drop          FAIL    did not run, since it takes that run's activity
===============  ======  ================================================================

The worst slew anywhere on the clock trees (not only at sinks) is 74 to
76 ps, at the input of one leaf buffer; the specification sets no limit
there, and the SDC sets no clock-path slew limit.

The same two scripts did run once, while they were written, on the first
clock tree's database (``2026-12-25-cts-first``, placement parasitics, TT,
activity over 10 us of the workload, idle and frozen runs after the carrier
starts): 49.13 mW at full load, 2.75 mW idle (5.6%) and 38.02 mW frozen
(77.4%, against 70%), with 99.5% of pins annotated, and a drop at 1.25 times
full load of 2.08% on VDD and 1.69% on VSS. That netlist predates the clock
gate changes, so these figures are not the final layout's.

Not checked
-----------

Idle and frozen power on the routed netlist, and the drop at 1.25 times
full load by the project's own run, as above. ``make signoff`` ran here
step by step in the working tree (route, final, views, the sign-off command
and each check in parallel), not in one piece from a clean checkout.

Recorded figures
----------------

``runs/signoff.csv`` is written by ``signoff run --record``. It came from a
second run on the same layout (``--only size,placement,routing,power,ir,
slack,clocks,corners,parasitics,electrical --record``), which gave the same
figures as the whole run: setup -0.025131 ns, hold -0.003543 ns, 65.3323 mW,
711,947 um of wire. The next whole run compares with it.
