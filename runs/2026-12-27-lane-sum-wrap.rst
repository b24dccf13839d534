Lane sum wrap: bench cases and a check of the cancel unit
=========================================================

The cancel unit of release 1.1 (``pimc_cancel``) takes each lane's sum as
two 52-bit carry-save rows and reduces the rows of the three lanes, with the
rounding offset 2^23 of ``round_24``, modulo 2^52. Each part of a lane sum
stays within 2^50 (lane 0 within about 2^48.7), so the three together can
reach about 1.21 times 2^51. The specification (Filter lanes and the sweep)
states the lane sum as exact and the estimate as ``sat_18(round_24(S))``.
In 1.1 the estimate is exact only while ``-2^51 - 2^23 <= S < 2^51 - 2^23``.
Beyond that the total reads with the wrong sign and the estimate saturates
at the opposite limit. The design review (Release 1.2: respin on the 1.1
outline) gives an input that does it, which this record confirms on the
model, turns into two bench cases, and backs with a check of the cancel unit
alone.

The sequence on the model
-------------------------

The registers are ``CTRL`` 0 and ``BAND`` 0, so the band is bin 0 alone, its
coherence is high and the step index is 15. ``DELAY`` keeps its reset value
of 2 and the NCO increment is 0. For 2,000 samples both carriers are
(-3277, -3277) and the uplink is (31000, 0). The basis is then (-1729, -1729)
in lane 0 and (-35, -35) in lanes 1 and 2, far too small to follow the
uplink, so the taps run to saturation: those of lane 0 by sweep 200 and every
tap of every lane by sweep 1,695, each at (-2^22, 2^22 - 1). From pair 2,000
both carriers are (-32768, -32768), so from basis sample 2,002 the basis is
(-1726784, -1726720) in lane 0 and (-3453568, -3453440) in lanes 1 and 2.
Each sweep brings one more tap onto the new basis, and the sum climbs for 32
sweeps. Real parts from the model's lane sums, with lanes 1 and 2 equal:

=====  ==============  ===================  ========  =======  =============  ===============
sweep  lane 0 / 2^50   lanes 1, 2 / 2^50    S / 2^51  exact    1.1            cleaned (model)
=====  ==============  ===================  ========  =======  =============  ===============
2001   0.00041         0.00001              0.00021   28784    28784          (2216, 0)
2002   0.01326         0.02574              0.03237   131071   131071         (-32768, 79)
2032   0.39826         0.79535              0.99448   131071   131071         (-32768, 319)
2033   0.41109         0.82097              1.02651   131071   -131072        (-32768, 398)
2063   0.41022         0.81749              1.02260   131071   -131072        (-32768, 374)
=====  ==============  ===================  ========  =======  =============  ===============

The two arithmetics part at sweep 2,033, the first whose sum passes
``2^51 - 2^23``, and stay apart to the end of the case. The exact estimate
saturates at +131071 and gives the cleaned sample -32768, where 1.1 gives
-131072 and +32767. The mirrored case, with the uplink at -31000, saturates
every tap at (2^22 - 1, -2^22) and parts at the same sweep with
``S = -1.0265 x 2^51``. The table was printed by a short script outside the
repository that reads the lane sums of ``model/pimc_model.py`` and applies the
1.1 reduction to them. The largest sum over either case is 1.02651 times 2^51.

The cases
---------

``model/gen_cases.py`` makes the two cases ``sum_wrap_positive`` and
``sum_wrap_negative``, 2,064 samples each (2,000 with the weak carriers, 64
at the corner), so 31 cleaned samples from 2,033 to 2,063 fall in the wrap.
The files already in ``tests/cases`` come out unchanged::

    $ python3 model/gen_cases.py --check
    0 of 75 files differ

The testbench runs every case of a ``delay`` or ``corner`` list the same
way, from its own ``rst_n``, with every cleaned sample checked against the
model from the first, and with the tap-write windows, ``STATUS`` and the 96
taps read back after the traffic. The two cases join the corner run, which
holds the other full-scale case and was the shorter of the two
(61,976 cycles against 135,056), as ``+test=corner
+case=corner,sum_wrap_positive,sum_wrap_negative``. Each new case takes
70,508 cycles of the 150,000 that the testbench allows a case.

Bench on the 1.1 RTL
--------------------

``signoff run signoff/pimc.toml --only lock,design,bench -j 3 --out
build/signoff-bench`` at ``f93a678``::

    PASS  design       14 of 14 items passed, 5 s
    FAIL  bench        15 of 16 items passed, 34 s
            fail run/test=corner,case=corner,sum_wrap_positive,sum_wrap_negative: BENCH FAIL, after:
            ERROR corner: cleaned sample 2033: expected 018e8000, seen 018e7fff (uplink 00007918) (cycle 127755, 120346.2 ns)

The other eleven runs pass, and so does the corner case at the head of its
run (96 taps read back, 0 differ). The lock check had nothing to compare in
this working copy and gave N/A. The run prints only its first 20 errors, so
the mirrored case was run alone with the same bench binary (``+test=corner
+case=sum_wrap_negative``)::

    ERROR corner: cleaned sample 2033: expected fee67fff, seen fee68000 (uplink 000086e8) (cycle 65781, 61966.6 ns)
    corner: after the traffic, 96 taps read back, 96 differ
    corner: 127 errors

Each case gives 127 errors: the 31 cleaned samples from 2,033 on, and the
96 taps, which the wrong residuals pull away from the model. The first
difference of each is the I part at sample 2,033, +32767 where the model
gives -32768 (``sum_wrap_positive``), and -32768 where it gives +32767
(``sum_wrap_negative``).

===================================================  =======================  =======================
bench time                                           before                   after
===================================================  =======================  =======================
corner run, cycles                                   61,976                   202,986
twelve runs, cycles                                  838,194                  979,204
twelve runs in sequence, wall time (three times)     3.93, 5.55, 5.65 s       4.24, 5.79, 5.21 s
``rtl_simulation_s`` of the sign-off's bench check   5.39 s                   5.03 s
===================================================  =======================  =======================

The load of the shared machine hides the 17% more cycles, and the runs
stay far below the sign-off's 40 seconds.

The cancel unit alone
---------------------

``tests/cancel/pimc_cancel_tb.sv`` drives ``pimc_cancel`` alone and compares
every estimate, where it is pushed into the queue (``push`` and
``push_value``), with ``sat_18(round_24(S))`` of the exact lane sums. Every
vector is then cleared through the uplink path with a random sample ``u``,
and the cleaned sample is compared with ``sat_16(u - y)``. The row width is
``$bits(real_sum) / N_LANES`` of the unit under test, and the lane's value
is ``(sum + carry) mod 2^W``, sign-extended.

The lane limits follow from the basis generator. For lane 0,
``|aa| <= 2^15`` and ``|b| <= 2^15 sqrt(2)`` give ``|p3| <= 1,482,944``, and
the NCO vector is at most 107,930 long (largest seen over 265,536 phases:
107,924.7), so ``|b_0| < 2,442,300``. With ``|w| <= 2^22 sqrt(2)`` each part
of lane 0 stays below ``32 |w| |b_0| < 4.64e14`` (2^48.72). Lanes 1 and 2
saturate their basis to 23 bits, so each part stays within
``32 x 2 x 2^44 = 2^50``. The bench takes 4.64e14 and 2^50 as the limits.

===========================  =======  ===================================================================
kind                         vectors  what each part of the sum holds
===========================  =======  ===================================================================
extreme lanes                500      each lane at one of its limits, one inside them, or zero (all 125)
wrap boundary                4,000    within 4 of ``2^51``, ``2^51 - 2^23``, ``-2^51`` or ``-2^51 - 2^23``
rounding boundary            4,000    either side of ``k 2^24 - 2^23``, near zero for a quarter
saturation boundary          4,000    either side of ``k 2^24 - 2^23`` for k from 131071 to 131073 or -131073 to -131071
full range                   30,000   each lane uniform within its limits
small sum                    30,000   large lanes whose sum is within 2^41
rows with high low halves    4,000    lanes just below a multiple of 2^48, the rows' low 48 bits near 2^48
directed rows                28       rows 0xE_FFFF_E000_0000 and 0x0_FFFF_E000_0000 in lanes 1 and 2, lane 0 at 2^31
zero sweep                   16       a zero sweep with rows present, estimate 0
===========================  =======  ===================================================================

Half of the lane sums are split into random rows, and a tenth each into
the sum and zero, zero and the sum, all ones and the sum plus one, rows with
random top bits over a zero low half, and rows whose low 48 bits stand just
below 2^48. The directed rows hold -2^30 in each lane and read -2 in their
top four bits. Lane 0 is at 2^31 plus an offset of 0, 1, -1, 2^23, -2^23,
2^23 - 1 or -2^23 - 1, with the two rows in both orders and in either part.
The bench also checks that its own rows hold the lane sums.

``make check-cancel`` on the present unit (52-bit rows), 15 s with the
build::

    check_cancel: 3 lanes, rows of 52 bits, seed 1
    check_cancel: vector 28 (extreme lanes) pushed 131071 -131072, expected -131072 -131072
    check_cancel:   real sum -2715799813685248 (-1.2061 x 2^51): lane 0 -464000000000000 (rows 000aa862466d0e0b 0003b19c4e65f1f5) lane 1 -1125899906842624 (rows 000d3d6d4ea89f32 000ec292b15760ce) lane 2 -1125899906842624 (rows 0000000000000000 000c000000000000)
    ...
    check_cancel: extreme lanes                 500 vectors,    160 estimates differ
    check_cancel: wrap boundary                4000 vectors,   3039 estimates differ
    check_cancel: rounding boundary            4000 vectors,      0 estimates differ
    check_cancel: saturation boundary          4000 vectors,      0 estimates differ
    check_cancel: full range                  30000 vectors,    421 estimates differ
    check_cancel: small sum                   30000 vectors,      0 estimates differ
    check_cancel: rows with high low halves    4000 vectors,     97 estimates differ
    check_cancel: directed rows                  28 vectors,      0 estimates differ
    check_cancel: zero sweep                     16 vectors,      0 estimates differ
    check_cancel: sums that match reach 2251799805296639 (1.000000 x 2^51) and -2251799822073856 (-1.000000 x 2^51)
    check_cancel: sums nearest zero that differ are 2251799805296640 (1.000000 x 2^51) and -2251799822073857 (-1.000000 x 2^51)
    FAIL check_cancel: 3717 of 76544 estimates differ from sat_18(round_24(S))
    FAIL check_cancel: 3717 of 76544 cleaned samples differ from sat_16(u - y)

The first failing input is vector 28, with every lane at its negative limit
in the real part (``S = -1.2061 x 2^51``), where 1.1 gives +131071. The
boundary lines place the wrap exactly at ``2^51 - 2^23`` and
``-2^51 - 2^23 - 1``. ``make check-cancel-fails`` builds the same bench on
the cancel unit of release 1.1, taken from its commit, and requires this
failure. Both targets are in ``make ci``, so CI fails until the cancel unit
is exact.

Two trial copies of the 1.1 unit, made outside the repository, show what
the bench does with other units. With every row widened to 54 bits it
reports rows of 54 bits and passes all 76,544 vectors. With a negative flag
from the top four bits of lanes 1 and 2 at -2, in the real part only, it
fails 14 of the 28 directed vectors (the 14 with those rows in the real
part), pushing -131072 where the exact estimate is 0.

An SBY property of the same estimate (the rows held from reset and free
within the lane limits, one sweep, 10 cycles of BMC on smtbmc z3) found the
1.1 counterexample in under a second. On the 54-bit trial copy it was still
undecided after 15 minutes on smtbmc z3 and after 5 minutes on abc pdr, so
no proof was added. The check samples the legal range by simulation, at
its boundaries and at random, and proves no sum that it does not draw.

Not run and open
----------------

The new cases and the unit check were not run on an exact cancel unit,
since none is in the repository yet. Gate-level simulation, coverage and
mutants were not run with the new cases. The unit check reads the unit's
own ``push`` and ``push_value``, so a unit that renames them will not build
the bench. It pushes one estimate at a time and leaves the two-entry queue
to the top-level testbench. ``check-cancel-fails`` needs the release commit,
which a shallow clone lacks. The lane 0 limit rests on an NCO vector length
taken from sampled phases with a margin, not from every phase.

``model/filter_precision.py`` takes every case of the generator by default,
so it now runs the two new cases too. At 20-bit taps on the 23-bit basis
(``python3 model/filter_precision.py 3 0 sum_wrap_positive
sum_wrap_negative``) it fails its mean limit on both (mean -0.184 and
-0.234 LSB in Q against 0.1), so the widths of the filter arithmetic
budget are not admitted over the new case set. That change is not built.
