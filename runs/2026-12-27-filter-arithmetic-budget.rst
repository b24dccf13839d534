Filter arithmetic budget for release 1.2
========================================

Release 1.1 reads 40.13 mW of standard-cell power at full load and
30.13 mW with adaptation frozen, 75.1% against the specification's 70%
(``2026-12-27-release-run-1.1``). Release 1.2 was to round the lane
filter's operands to the precision that the estimate needs, as the plan's
section "Release 1.2: filter arithmetic for frozen power" and the design
review's findings R18 to R22 state. This record is the budget that comes
before any RTL of that change: the condition, the widths that the
open-loop error check admits, the candidates, and the MAC change measured
on the workload's operands. Every candidate together falls short of the
need, so the release stops here, as its plan provides. No RTL, vector,
constraint or flow file of the repository changed.

The condition
-------------

A saving of ``Sw`` at full load and ``Sf`` when frozen meets the target
when ``30.13 - Sf <= 0.70 x (40.13 - Sw)``, that is when
``Sf - 0.70 Sw >= 2.04 mW``. A saving that comes off frozen power in a
share ``r`` of its full-load part needs ``2.04 / (r - 0.70)`` mW at full
load: 6.8 mW at ``r = 1`` and 7.1 mW at the MAC's ``r = 0.986``. A saving
at full load only (``r = 0``) counts against the target at 0.70 of its
size. Idle power stays within 15% while full load is at least 6.67 times
idle power.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` on the release run's final database and
window activity (the build of ``runs/2026-12-27-release-run-1.1.rst``),
in mW at TT with extracted parasitics:

=================================  ==========  =====  ==========  =======
part                               full load   idle   frozen      ``r``
=================================  ==========  =====  ==========  =======
MAC multipliers and pre-adders     12.878      0.027  12.710      0.987
carry-save accumulator             3.181       0.008  3.172       0.997
update products                    5.264       0.013  0.125       0.024
tap write path                     3.710       0.006  0.052       0.014
lane clock gates and their tree    2.649       0.468  1.912       0.72
detector                           3.992       0.263  3.992       1.00
basis generator                    2.046       0.344  2.046       1.00
register file                      1.123       1.123  1.123       1.00
top level, clock trunk             1.559       1.559  1.559       1.00
block                              40.130      4.558  30.132
=================================  ==========  =====  ==========  =======

The register file's 772 ungated flops take 0.516 mW in every run, and
the 92 buffers of the ``aclk`` tree 0.603 mW. The cells of the
detector's dot products take 1.83 mW of its 3.99 mW, alike in every run
but idle.

Widths from the open-loop check
-------------------------------

``model/filter_precision.py TAP_DROP BASIS_DROP`` runs every case of the
generator (``model/gen_cases.py``) through the exact model and, at every
sweep, forms the estimate a second time from the same taps and history
with each tap part rounded by ``TAP_DROP`` bits and each basis part by
``BASIS_DROP`` bits, saturated to the shorter width, the products exact,
and the sum rounded by ``24 - TAP_DROP - BASIS_DROP`` bits and saturated
to 18 bits. It fails a case on any of four conditions:

- an error above its bound, ``1 + 2^-24 x sum over the products of
  (|w| 2^BASIS_DROP + |b| 2^TAP_DROP + 2^(TAP_DROP + BASIS_DROP + 1))``,
  in LSBs of the estimate, where ``|w|`` and ``|b|`` add the magnitudes
  of both parts;
- a mean error above 0.1 LSB in either part;
- an error power less than 20 dB below the case's uplink noise
  (-70 dBFS in every case with traffic; the corner case carries none, so
  it is judged on the other three conditions);
- a nonzero estimate from a sweep whose exact products are all zero.

The idle case runs no sweep (bypass) and passes as such. The bypass case
runs with its first restart point. Ties round half up (``--ties up``, the
rounding of the rest of the datapath) or to even (``--ties even``). The
grid, one run per row:

======  ======  ======  ==========================================================
tap     basis   ties    result: failing cases and conditions, mean in LSB, power
                        in dBFS against -90
======  ======  ======  ==========================================================
22      22      up      corner mean (+0.113), modes mean (-0.196)
22      22      even    PASS
21      23      up      corner mean (+0.138)
21      23      even    corner mean (+0.139)
21      22      up      corner mean (+0.141), modes mean (-0.195)
21      22      even    corner mean (+0.138)
21      21      up      corner mean (+0.134), modes mean (-0.172)
21      21      even    corner mean (+0.147)
20      23      up      PASS
20      23      even    corner mean (-0.292)
20      22      up      modes mean (-0.195)
20      22      even    corner mean (-0.294)
20      21      up      modes mean (-0.174)
20      21      even    corner mean (-0.282)
20      20      up      modes mean (-0.245), modes power (-89.0)
20      20      even    corner mean (-0.285)
19      21      up      corner mean (+0.234), modes mean (-0.174)
19      21      even    corner mean (+0.300)
19      20      up      corner mean (+0.229), modes mean (-0.244) and power (-89.0)
19      20      even    corner mean (+0.295)
19      19      up      corner mean (+0.236), modes mean (-0.144) and power (-84.9)
19      19      even    corner mean (+0.295), modes power (-85.1)
18      18      up      power in workload (-88.3), frozen (-89.5), delay2 (-88.6),
                        modes (-79.6) and refill (-89.3), corner and modes means
18      18      even    the same five powers within 0.1 dB, corner and modes means
20      17      up      power in seven cases, down to -73.9 in modes, delay2 mean
20      17      even    power in seven cases, down to -73.8 in modes, corner and
                        modes means
======  ======  ======  ==========================================================

No case ever exceeded the bound, and no sweep of zero products gave a
nonzero estimate, at any width. With a compensating constant of half an
estimate LSB (``--offset 1048576`` at 20 by 23 bits), which the design
review's R18 refuses, the check fails the delay255 and bypass cases on
their 258 and 468 sweeps of zero products, and on their means (+0.59 and
+0.70 LSB). Two conditions set the widths:

- Error power. The modes case, whose strong uncorrelated uplink drives
  the taps large, needs 20 bits of basis at least (-90.0 dBFS at 20 bits
  with ties to even, -89.0 dBFS with ties up, -85 dBFS at 19 bits). The
  other cases pass at 19 by 19 bits. At the plan's 18 bits the workload's
  error is -88.3 dBFS, 18.3 dB below its noise.
- Mean. With ties up, a rounded basis biases each product by half a
  dropped LSB times the tap, which in the modes case sums to -0.17 LSB;
  ties to even remove it. The corner case's mean is set by a few stretches
  of saturated taps and constant basis, where the error repeats exactly,
  and it passes or fails by width in no order (+0.113 at 22 bits, -0.023
  at 20 by 23, +0.300 at 19 by 21).

Two sets of widths pass every condition: 20-bit taps with the exact 23-bit
basis (ties up), and 22 by 22 bits (ties to even). The first removes more
partial-product bits and is taken as the chosen widths. The closed-loop
second check, the residual PIM of every case, moved by no more than
0.1 dB in any case at any of the three measured widths below (for example
-26.7 dBFS in the workload, -51.6 or -51.7 dBFS in the bypass case at its
second restart point), so it does not bind.

Candidates
----------

Estimates before the measurement, in mW, with ``Sf - 0.70 Sw`` as the
last column:

====================================  =======  =======  ===============
candidate                             ``Sw``   ``Sf``   ``Sf - 0.70 Sw``
====================================  =======  =======  ===============
MAC at 20 by 23 bits: 14% of the      about    about    about 0.6
partial-product bits, accumulator     2.1      2.1
49 bits of 52
``aclk`` register file clock gate     0.8 to   0.8 to   0.24 to 0.33,
(772 ungated flops and their tree)    1.1      1.1      idle too
detector dot products rounded alike   0.3 to   0.3 to   0.1 to 0.15
(a quarter of their 1.83 mW)          0.5      0.5
update on the rounded basis (none     0        0        0
at 23 bits of basis)
rounding logic (two incrementers a    -0.1 to  -0.1 to  -0.05
lane, ahead of the pre-adds)          -0.2     -0.2
all together                                            about 0.9 to 1.0
need                                                    2.04
====================================  =======  =======  ===============

The estimates take the MAC's power as falling with its partial-product
bits. The register file's gate stops the clock of flops that hold their
value between AXI4-Lite writes, and its figure is most of the flops'
0.516 mW and of the ``aclk`` tree below the gate, whose delay chain and
trunk stay. The detector's dot products would take a rounding at widths
that a check of their own has yet to set.

Measurement of the MAC change
-----------------------------

The MAC change was measured on the workload's operands, as the plan asks
before any RTL freeze, on three copies of the 1.1 RTL and model outside
the repository:

- 20-bit taps, 23-bit basis (the chosen widths),
- 20-bit taps, 21-bit basis (a width that fails only on a mean),
- 18-bit taps, 18-bit basis (the plan's first figure, which the check
  refuses in six cases), as the upper bound of what a rounding of the
  operands alone can give.

Each copy changes ``pimc_lane``, whose rounding stage feeds the pre-adds,
whose three multipliers, product registers and accumulators take the new
widths, and whose update multiplies by the rounded basis, and the
model's ``lane_mac``, ``lane_update`` and ``estimate`` alike. The cancel
unit takes each lane's sum shifted back to the units of the exact
products, and the breakdown script knows the renamed accumulator
registers. Each copy's change is a patch on ``525e6a9``, whose RTL and
model are release 1.1's: ``runs/2026-12-27-filter-trial-20x23.patch``,
``-20x21.patch`` and ``-18x18.patch``. In each copy
``model/gen_cases.py`` made the vectors again, and the testbench (``signoff
run --only bench``) passed all 16 runs on the RTL. ``make cts`` built each
copy through synthesis, placement and the clock tree, and ``make
power-cts`` gave the three power runs and their breakdown on the tree
database with placement parasitics. The same power runs on the 1.1
release run's own tree database are the reference. The 20 by 23 copy ran
the flow on 4 threads, the others on the flow's 8.

Power at TT with the testbench's activity on each tree database, in mW.
The savings are against the reference, and the condition is
``Sf - 0.70 Sw``, which must reach 2.04 mW:

==================================  ==========  ==========  ==========  ==========
figure                              1.1 tree    20 by 23    20 by 21    18 by 18
==================================  ==========  ==========  ==========  ==========
open-loop check                     exact       PASS        fails 1     fails 6
partial-product bits, 3 products    888         764         702         560
accumulator width                   52          49          47          42
synthesized cells                   111,865     107,870     107,653     100,858
full load                           39.817      37.120      36.327      32.609
idle                                4.536       4.352       4.331       4.253
frozen                              29.917      27.610      26.926      24.053
frozen / full load                  75.1%       74.4%       74.1%       73.8%
idle / full load                    11.4%       11.7%       11.9%       13.0%
``Sw``, ``Sf``, whole block                     2.70, 2.31  3.49, 2.99  7.21, 5.86
condition, whole block                          0.42        0.55        0.82
MAC multipliers and pre-adders      12.75       11.25       10.89       8.64
carry-save accumulator              3.18        2.91        2.76        2.40
update products (full load)         5.24        5.23        4.97        4.26
``Sw``, ``Sf``, MAC, accumulator,               1.87, 1.93  2.74, 2.52  6.24, 5.24
update and their clocking
condition, those parts                          0.62        0.60        0.88
==================================  ==========  ==========  ==========  ==========

The multipliers' power falls with their partial-product bits, by 32% at
the plan's 18 bits for 37% fewer bits. The accumulator falls by a quarter
there. At 20 by 23 bits the MAC saves 1.9 mW alike in both runs, which
moves frozen power from 75.1% to 74.4%. The rounded basis of the narrower
copies lowers the update products by up to 1.0 mW, but only at full load,
so the condition gains little from the narrower basis: 0.60 mW at 20 by
21 bits against 0.62 at 20 by 23 for the parts that the change touches.
The rest of each block's saving comes from parts that the change does not
touch (the tap write path, 0.32 to 0.38 mW at full load only, the clock
trunk and the port buffers), which differ by placement and are counted in
the whole-block rows only.

Decision
--------

With the MAC at the chosen widths, every candidate together gives a
condition of about 0.4 to 0.6 mW from the MAC, 0.24 to 0.33 mW from the
register file's gate and 0.1 to 0.15 mW from the detector, 0.7 to
1.1 mW in all, against the 2.04 mW that 70% needs. Even the 18-bit
operands that the check refuses would give about 1.2 to 1.4 mW. Frozen
power would come to about 73 to 74% of full load.

The cause is the share of the block that runs in both states. A saving
alike in both runs moves the ratio by only 0.3 of its size, so the
6.8 mW that 70% needs is more than half of the multipliers' power, and a
rounding of the operands that keeps the error 20 dB below the noise
removes about a tenth of it. The release therefore stops at this record.
``frozen_power_pct`` stays in ``signoff/pending`` at 75.1%, with this
budget as its limit, and release 1.1 stays the signed-off release.

Found on the way
----------------

- ``pimc_booth_mult`` writes the negate bit of digit ``i`` into bit
  ``2i`` of its offset row, which also holds the sign offsets at bits
  ``B_WIDTH + 2k``. Where ``2 (DIGITS - 1)`` reaches one of them, the
  negate bit replaces it and the product is off by that power of two. The
  18 by 18 copy's first build met it (a 19-bit recoded operand on an
  18-bit multiplicand, the top negate bit on bit 18): its bench failed at
  the first sweep with an estimate of -1536 LSB from zero operands.
  Widening that multiplicand by one sign bit cleared it. In every
  instance of releases 1.0 and 1.1 the top negate bit lies below
  ``B_WIDTH``, so their products are exact, but a later change of widths
  must keep it so.
- ``pimc_cancel`` adds the three lanes' carry-save sums modulo 2^52. One
  lane stays within 2^50 (design review R14), but three can in principle
  pass the 2^51 of a signed 52-bit word. With the basis generator's own
  bounds (a part of lane 0 under 2^21.2, since the NCO vector keeps the
  CORDIC gain, and the parts of lanes 1 and 2 saturating at 2^22), a part
  of the sum stays under 2^48.7 + 2 x 2^50, which passes 2^51 only when
  nearly every tap of lanes 1 and 2 saturates in step with a basis
  saturated in both parts for 32 samples. The corner case, the largest of
  the test set, reaches under 2^49 a lane. Whether a legal input can hold
  that state was not worked out.

What was not done
-----------------

The specification, model, vectors, RTL, outline, floorplan and flow of
release 1.2 were not changed, since the budget stops the release. The
weak-carrier model case (R21), the open-loop check in ``make ci`` and
its failure on a width one bit too narrow, and the tree-stage gate sizing
of ``2026-12-27-tree-gate-sizing-trial`` were not made. The
``aclk`` register file gate and the detector's rounding were estimated,
not measured.
