Workload convergence at full-scale carriers: the cause
======================================================

The model self-check's ``test_workload_converges`` asks the residual PIM of
the last 500 of the workload's 3,000 samples to lie 20 dB below the PIM, and
has reached only 14.9 dB since the workload moved to full-scale carriers in
``88ebd42`` (``2026-12-26-model-convergence``). The runs below trace the
miss to the adaptation algorithm as the specification defines it, not to its
arithmetic. The lanes' basis samples are strongly correlated, so the 96-tap
autocorrelation has slow modes along the differences between lanes, and at
full drive a large share of the PIM lies in them. The residual is still
falling at the end of the case. No setting that the registers can hold
reaches 20 dB within 3,000 samples at full drive. The design and the model
behave as specified, so nothing here is a design fault, and the test stays
in ``signoff/pending``.

Cause
-----

Lanes 1 and 2 carry the primary product ``r`` weighted by ``|a|^2`` and
``|b|^2``. Their correlation with lane 0 is 0.919 and 0.898, and 0.803
between each other, at both drive levels. The eigenvalue spread of the joint
autocorrelation is 23.8 dB at -6 dBFS carriers, against 14.2 dB for lane 0
alone. At the reset step (index 15, 32768) the slowest mode of the mean tap
error has a time constant of 6,823 samples, and the PIM's energy in modes
slower than 3,000 samples lies 24, 32 and 44% in lanes 0, 1 and 2.

Lane 0 rises with the cube of the carrier amplitude and lanes 1 and 2 with
its fifth power, so the 6 dB step in drive moved lanes 1 and 2 from 16.8 and
19.0 dB below lane 0 to 4.8 and 7.0 dB below it. One normalizing power for
all lanes removes the common scale and leaves this shift. At -12 dBFS lanes
1 and 2 take little part, and their slow modes (up to 55,050 samples) hold
0.50% of the PIM's energy, close to the 21.9 dB that the run reaches. At
full drive the adaptation moves them with lane 0, and modes slower than
3,000 samples hold 4.8% of the energy (-13.2 dB). The workload's channel
adds to this, because its three lanes partly cancel each other (-10.7 dBFS
of PIM from lane 0 alone, -12.1 dBFS from all three). The controlled run
that shows the mechanism uses a PIM through lane 0 only. At full drive it is
cancelled by 73.4 dB when lane 0 adapts alone and by 24.2 dB when all three
lanes adapt.

Floating-point NLMS with the same basis, step sequence, update delay and
normalization gives the same cancellation as the model to 0.1 dB in all four
conditions of the earlier model run (14.9, 21.9, 16.7 and 29.5 dB). Counters
wrapped around the model's functions, checked to leave the workload vectors
unchanged (0 of 3,000 samples differ), show no saturation of the primary
product, rotation, power, taps, estimate or cleaned sample, and no clamp of
the normalizer's ``X`` or ``s``. The largest basis part is 2^19.25 against
the 23-bit limit of 2^22. The 8-bit scaled residual saturated in 3 of 6,000
parts, and 3.5% of tap increments round to zero at full drive (7.5% at -12
dBFS). The wanted signal and the noise set no floor either, since lowering
them by 20 or 40 dB leaves 14.9 and 21.9 dB unchanged. On the same channel,
continued to 12,000 samples, the cancellation rises steadily to 32.3 dB, at
about 1.9 dB per 1,000 samples, the rate of a mode with a time constant of
about 4,500 samples.

The step does little. The detector selects index 12 or 13 at full drive (14
or 15 at -12 dBFS), because the primary basis alone explains less of the
uplink there. A floating-point coherence of the same blocks and averaging
gives a median band mean of 0.818 at full drive and 0.907 at -12 dBFS, and
0.899 at both for a PIM through lane 0 only. Forcing index 15 gains 0.6 dB
at full drive and nothing at -12 dBFS. Steps up to 49152 gain 1.9 dB. Larger
ones lose, because each estimate uses taps that have seen the residuals only
up to three samples before (at 65535 the model cancels nothing, while a float
update without the delay reaches 20.1 dB). Scaling the whole table by 1.5 reaches 20 dB after
about 4,500 samples instead of 6,000 and costs 1.3 dB after 3,000 samples at
-12 dBFS. Normalizing each lane by its own power is worse (12.0 dB).
Removing the lanes' correlation as well gives 31.1 dB, which confirms the
cause, but it changes the basis and is not for this release.

Runs
----

Every figure is the cancellation (PIM less residual PIM, in dB) over the
last 500 of 3,000 samples, the test's measure, from the bit-accurate model
(``model/pimc_model.py`` at ``a9dace0``, Python 3.11.7) on traffic from the
workload's generator (``pim_case``, seed 11, the workload's registers),
unless the row says otherwise. "-6" and "-12" are the carriers' rms levels
in dBFS. The workload channel has lane gains 0.86, 0.6 and 1.0, the earlier
one 1.2, 0.4 and 0.3. Float rows repeat the update in double precision on
the model's basis samples.

==================================================================  ==============  ==============
run                                                                 -6              -12
==================================================================  ==============  ==============
model, workload channel (the workload case at -6)                   14.9            21.9
model, earlier channel                                              16.7            29.5
float, the model's step sequence, delay and normalization           14.9            21.9
float, earlier channel                                              16.7            29.5
float, step 32768 throughout, taps updated without delay            16.0            22.7
model, step index 15 throughout (``COH_THR`` all 0)                 15.5            21.9
model, ``STEP`` all 49152                                           16.8            20.6
model, ``STEP`` all 53248                                           16.5            20.1
model, ``STEP`` all 57344                                           15.3            19.3
model, ``STEP`` all 61440                                           11.5            18.1
model, ``STEP`` all 65535                                           -1.0            11.4
float, step 65535, taps updated without delay                       20.1            22.1
model, ``STEP[i]`` = 3072(i+1)                                      16.6            20.6
model, ``PSH`` 3, 5, 6                                              14.3, 15.1,     21.7, 21.6,
                                                                    15.2            21.2
model, ``PSH`` 2, 8                                                 -12.0, 4.0      -2.9, -2.0
model, wanted signal and noise 20 dB lower, 40 dB lower             14.9, 14.9      21.9, 21.9
model at one lane, PIM through lane 0 only (see below)              73.4            57.1
same, model at three lanes                                          24.2            40.0
model, PIM through lanes 1 and 2 only (gains 0, 0.6, 1.0)           14.0            7.2
detector's band coherence, median of blocks (float)                 0.819 (0.818)   0.973 (0.907)
same, PIM through lane 0 only (gain 0.5)                            0.908 (0.899)   0.990 (0.899)
float, each lane normalized by three times its own power            12.0            17.1
float, lanes 1 and 2 less their projection on lane 0 (lag 0)        18.9            22.4
same, each lane normalized by its own power                         31.1            37.8
model, seeds 21, 31, 41, 51 (other carriers and channel phases)     18.1, 19.0,     21.7, 23.6,
                                                                    17.4, 16.0      23.6, 20.9
==================================================================  ==============  ==============

The runs with PIM through lane 0 only use lane gain 0.5, and the wanted
signal and noise 20 dB lower (-75 and -90 dBFS), so that the uplink never
clips and the floor lies below the cancellation. At gain 0.86 the uplink
clipped at 16 bits in 10 parts at full drive. The runs with seeds 21 to 41
clip in 44, 59 and 14 parts, which caps them. The earlier channel clips in
21 parts at full drive, where a least-squares fit of the taps reaches only
23.3 dB, so its 16.7 dB is partly a floor of the case.

The long runs continue the workload's traffic with fresh carriers, wanted
signal and noise (another seed) through the same channel, so their first
3,000 samples are the workload case. Cancellation over the 500 samples
ending at each count:

===========================  =====  =====  =====  =====  ======  ===================
run                          3,000  4,500  6,000  9,000  12,000  first 20 dB window
===========================  =====  =====  =====  =====  ======  ===================
-6, reset table              14.9   17.3   21.6   28.4   32.3    ends at 6,000
-6, ``STEP[i]`` 3072(i+1)    16.6   20.2   26.0   35.1   36.3    ends at 4,500
-6, ``STEP`` all 49152       16.8   20.3   27.1   37.1   34.8    ends at 4,500
-12, reset table             21.9   21.4   22.5   24.3   25.2    ends at 750
-12, ``STEP[i]`` 3072(i+1)   20.6   18.8   22.2   23.9   25.4    ends at 2,250
===========================  =====  =====  =====  =====  ======  ===================

Basis statistics of the workload channel's traffic. The modes are those of
the mean tap error under the update, the basis autocorrelation weighted by
the normalizing power times the step (32768), and their energy is the PIM's
part along each, weighted by the plain autocorrelation:

=================================================  ===========================  ===========================
quantity                                           -6                           -12
=================================================  ===========================  ===========================
basis rms, lanes 0, 1, 2 (bits)                    17.2, 16.4, 16.0             14.2, 11.4, 11.0
lane power against lane 0 (dB)                     0, -4.8, -7.0                0, -16.8, -19.0
correlation magnitude, lanes 0-1, 0-2, 1-2         0.919, 0.898, 0.803          0.919, 0.898, 0.803
PIM of each lane alone, of all three (dBFS)        -10.7, -17.2, -18.5, -12.1   -28.7, -47.3, -48.6, -29.4
eigenvalue spread, 96 taps                         23.8 dB                      32.9 dB
eigenvalue spread, lane 0 alone                    14.2 dB                      14.2 dB
mode time constants (samples)                      27 to 6,823                  26 to 55,050
PIM energy in modes slower than 3,000 samples      4.8%                         0.50%
cancellation at 2,750 from the mean tap error      17.5 dB                      23.4 dB
step index of the 3,000 residuals                  12: 1,024, 13: 1,654,        14: 576, 15: 2,424
                                                   14: 128, 15: 194
least-squares fit over samples 200 to 2,999        72.6 dB                      55.5 dB
=================================================  ===========================  ===========================

The least-squares row shows that the case's PIM is what the 96 taps can
represent. The mean-tap-error prediction lies 2.6 and 1.5 dB above the runs,
since it leaves out the gradient noise.

Not checked
-----------

No RTL simulation was run. The bench already finds the RTL bit-exact with
the model on the workload case. ``DELTA``, the NCO, ``D``, the carrier
spectra and drive levels other than -6 and -12 dBFS were not varied.
Per-lane normalization and the decorrelated lanes were run in floating point
only, and the decorrelation used one fixed coefficient per lane from the
whole run. The detector's thresholds were tried only at the reset values and
all at zero. The detector's fixed-point coherence reads higher than floating
point at -12 dBFS (0.973 against 0.907). This plays no part in the miss, and
its source was not traced. The gradient noise of the update was not
analysed, and the time constants come from the mean tap error alone.