Clock-pin slew on the routed 1.1 layout
=======================================

``make signoff SIGNOFF_FLAGS="--record --release"`` in a clean checkout of
``ca89b51``, with an empty build folder and an empty ``HOME``, built every
stage from synthesis to the hand-off views. The placed database was the
same, byte for byte, as release 1.0's, and the clock-tree database the same
as the chosen variant of ``2026-12-26-cts-power``. The sign-off command
then refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``signoff run signoff/pimc.toml -j 8 --record`` ran on its own in the
same build, and the own checks of that ``make signoff`` ran beside it. Every
check but one passed::

    FAIL  clocks       14 of 16 items passed, 1038 s
            fail slew/func/TT: 66.552 ps (at most 60), u_filter/g_lane[0].u_lane/imag_sum_6[20]$_DFF_P_/CLK; 24 of 10541 pins over
            fail slew/shift/TT: 66.552 ps (at most 60), u_filter/g_lane[0].u_lane/imag_sum_6[20]$_DFF_P_/CLK; 24 of 10541 pins over
    SIGNOFF FAIL pimc (not signed off): 27 passed; failed: clocks

Cause
-----

The limits give 60 ps of slew at the registers' clock pins at TT. In 1.0 a
leaf buffer drove about eight registers and the worst pin read 46 ps. In
1.1 each gate drives up to 40 registers itself, and the tree stage sizes it
by their count alone. A script run outside the repository read the slew at
every gate's registers on the routed and extracted layout, at TT and at SS,
each corner in a session of its own:

=================================================  ==========  =====  =========  =========
gate                                               cell        sinks  TT         SS
=================================================  ==========  =====  =========  =========
``u_filter/g_lane[0].u_lane/_9699__clone6``        ICGx5       37     66.6 ps    79.5 ps
``u_filter/u_cancel/_5808_``                       ICGx5       36     64.3 ps    78.6 ps
``u_filter/g_lane[2].u_lane/u_update_gate.u_icg_clone3``  ICGx4  28  58.4 ps    76.1 ps
``u_dtd/_16286_``                                  ICGx5       38     55.6 ps    72.3 ps
=================================================  ==========  =====  =========  =========

Two gates break the limit and two more stand within 5 ps of it. The ratio
of SS to TT slew at a gate's registers lies between 1.20 and 1.38, lowest
where the wire dominates. 34 gates read more than 62 ps at SS, and with a
ratio of at least 1.2 each gate below that bound reads at most about 52 ps
at TT.

Fix
---

The ECO stage, which runs on the routed database with extracted
parasitics, now gives every gate whose registers see more than 62 ps at SS
the next size up (``ICGx2``, ``ICGx3``, ``ICGx4``, ``ICGx5``,
``ICGx6p67DC``, ``ICGx8DC``), then legalizes the resized gates with every
other cell held and routes again only the nets that changed, as its repair
passes already did. The gate models of the project's own simulations gained
the two larger cells.

The first run of the changed stage stopped in its setup repair, which ran
because the pass was no longer empty: with setup at +12.4 ps and nothing
violated, the repair to its 15 ps margin swapped a cell and crashed
(signal 11 in ``grt::GlobalRouter::addDirtyNet``). Repair now runs only
when setup, hold, slew or capacitance is violated, as the stage's exit
test already required.

State of the fixed stage's run
------------------------------

The changed stage ran on a copy of the ``ca89b51`` build, at ``f70d3c2``,
whose other stages were unchanged. Its first pass resized the 34 gates::

    eco pass 1 start: setup violations 0, hold violations 0, slew violations 0, capacitance violations 0, clock gates over the slew bound 34
    eco pass 1: u_filter/g_lane\[0\].u_lane/_9699__clone6 ICGx5_ASAP7_75t_SL to ICGx6p67DC_ASAP7_75t_SL, 79.5 ps at its registers
    eco pass 1: u_filter/u_cancel/_5808_ ICGx5_ASAP7_75t_SL to ICGx6p67DC_ASAP7_75t_SL, 78.6 ps at its registers
    eco pass 1: 34 cells new, resized or moved, 113 nets touched, 113 wires destroyed
    worst slack max 1.3
    worst slack min -10.5

The last two lines are on placement parasitics for the 113 touched nets
and extracted ones for the rest, so the hold figure is not yet the
layout's. The detailed route of the touched nets stopped once on DRT-1231
and started again, as the stage provides. The second pass, which extracts
the new wires and repairs what they break, and the sign-off run after it
had not finished when this record was written. Whether the resized gates
meet 60 ps at TT, and what they do to hold, is therefore not known.

The second pass then started::

    eco pass 2 start: setup violations 0, hold violations 1, slew violations 0, capacitance violations 0, clock gates over the slew bound 3

One hold violation let the repairs run, and the setup repair, with setup
met at +1.9 ps but 7 endpoints under its 15 ps margin, crashed in the same
cell swap (signal 11 in ``grt::GlobalRouter::addDirtyNet``). The stage now
runs each repair only on its own violation, so this pass would have run
the hold repair alone. That change has not been run yet. Three of the 34
gates were still over the bound after one step up, and would take the
next size in the second pass.

The changed stage's repair session alone was then run by hand on the
first pass's routed database and extraction (``ECO_STEP=repair
ECO_PASS=2``), outside the build::

    eco pass 2 start: setup violations 0, hold violations 1, slew violations 0, capacitance violations 0, clock gates over the slew bound 3
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco pass 2: u_filter/g_lane\[2\].u_lane/_9706_ ICGx6p67DC_ASAP7_75t_SL to ICGx8DC_ASAP7_75t_SL, 68.4 ps at its registers
    eco pass 2: 23 cells new, resized or moved, 52 nets touched, 12 wires destroyed
    worst slack max 1.9
    worst slack min 7.7

The hold repair ran alone and did not crash. On the first pass's
extraction the worst hold was -0.7 ps and setup +1.9 ps, so the resized
gates cost the layout about 10 ps of setup at SS (+12.4 ps before). The
route of this pass, the third pass's check and the sign-off were not run.

The whole stage ran to the end later, at ``4700013``, on a copy of the
``ca89b51`` build. Its sign-off left 3 pins at 60.3 ps, all on a gate
that was already at the largest size. The stage's fix for that, and its
sign-off, are in ``2026-12-27-clock-gate-median``.
