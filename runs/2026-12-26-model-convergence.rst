Model self-check: workload convergence at full-scale carriers
=============================================================

The model self-check, ``python3 tests/test_pimc_model.py``, fails one of its
19 tests on the current main line. It is not part of ``make ci``. It
passes on the parent of ``88ebd42`` and fails from that commit on, which
moved the workload to full-scale carriers for the power runs::

    FAIL: test_workload_converges (__main__.Datapath.test_workload_converges)
    AssertionError: -26.600042515741723 not less than -31.712570085363758 : (-11.71257008536376, -26.600042515741723)

The test asks the residual PIM (cleaned uplink less the wanted signal and
noise) of the last 500 of the workload's 3000 samples to lie 20 dB below the
PIM. At full-scale carriers it lies 14.9 dB below. Levels over blocks of 250
samples, from the same model run:

==========  ===============  ====================
samples     PIM (dBFS)       residual PIM (dBFS)
==========  ===============  ====================
0-249       -12.8            -17.8
500-749     -12.3            -22.8
1000-1249   -12.2            -23.7
1500-1749   -12.7            -24.4
2000-2249   -11.3            -26.8
2500-2749   -10.9            -24.8
2750-2999   -12.7            -29.8
==========  ===============  ====================

The residual is still falling at the end of the case, so the filter
converges more slowly at this drive level than at the earlier one, rather
than stopping at a floor. The cause is not traced. The lanes' basis now
stands at 17, 16 and 16 bits rms, against 14, 11 and 11 bits before, and
the case's step register was not changed with the drive. The model
and the RTL agree bit for bit on this case in every bench run, so the
finding concerns the algorithm's settings, not the implementation. The test
stays as it is and the miss stands in ``signoff/pending``, under a key of
the project's own, since the sign-off command takes one list of open items.
