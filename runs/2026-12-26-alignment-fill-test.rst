Alignment fill counter: restarts with live downlink data
========================================================

The run record of power attempt 2 (Mutants) lists a survivor on its branch:
bit 3 of the alignment fill counter's increment stuck at 1, which stops the
buffer reading zero some frames early after a restart. The specification
(Sample numbering and restarts) says that after a restart the words of pairs
numbered below ``u0`` read as zero, so basis frame ``k`` reads zero until
``k`` reaches ``u0 + D - 2``. Such a fault shows only at a ``D`` of 4 or
more, and only if the words read too early still hold live samples from
before the restart.

What the runs caught
--------------------

Each change below was made by hand in a scratch copy of ``rtl/pimc_align.sv``
and simulated with Verilator against the twelve runs of the main line, then
against the twelve runs with the new case. The RTL was not changed.

=======================================================  ===========  =================  ===========
change in ``pimc_align``                                 runs before  ``refill`` alone   runs after
=======================================================  ===========  =================  ===========
none                                                     all pass     pass               all pass
bit 3 of the sum stuck at 1 (``| 8'h08`` on the sum)     delay fails  fails, sample 6    delay fails
bit 3 of the constant inverted (``fill + 8'd9``)         8 fail       not run            not run
fill kept through bypass (``bypass_active`` stuck at 0)  all pass     fails, sample 482  delay fails
=======================================================  ===========  =================  ===========

The first reading is caught on the main line, but only through the order of
a run list. Since ``71c2502`` the delay run holds ``delay2`` and ``delay255``,
each from its own ``rst_n``, so ``delay255`` starts with ``delay2``'s samples
in every word at ``D`` = 255. The mutant then reads pair 1,152 in frame 125
instead of zero::

    ERROR delay: cleaned sample 131: expected 00100007, seen 00100005 (uplink 00100007) (cycle 46919, 44198.6 ns)

``+test=delay +case=delay255`` alone, as the branch of power attempt 2 ran it,
ends ``BENCH PASS`` with the same mutant. The second reading lets the counter
wrap, so frames read zero in mid-traffic and the workload run fails at
sample 31. The restart of the counter in bypass had no test: with it
removed every run passes, because the bypass case mutes the downlink from
sample 240 to 850, so the words read after its exit at 900 hold zeros.

The refill case
---------------

``refill`` (800 samples, carriers at -12 dBFS, a PIM channel through the
three lanes) is the third case of the delay run, ``+test=delay
+case=delay2,delay255,refill``, so the bench keeps twelve runs. A delay or
corner case with writes in its ``.evt`` file is run as follows:

1. In a first pass its rows run up to the first stall and into ``rst_n`` in
   mid-traffic, after at least 384 uplink samples (387 pairs in the run), so
   every one of the 256 words holds a live pair. Fewer than 256 pairs is an
   error.
2. It starts again from row 0 at ``D`` = 4. Frames 0 and 1 must read zero and
   frame 2 pair 0.
3. Every stream stops before uplink sample 400, with all earlier samples
   accepted and cleaned and the sweeps ended. ``CTRL`` 1 enters bypass, and
   samples 400 to 479 pass through with the downlink live.
4. Every stream stops before sample 480. ``DELAY`` 60 and ``CTRL`` 0 are
   written, and the restart is at ``u0`` = 480. Frames 480 to 537 must read
   zero and frame 538 pair 480.

Every cleaned sample is checked against the model from the first one after
each restart, STATUS after each ``CTRL`` write, no memory enable in bypass,
the tap-write windows, and the 96 taps read back at the end. The model
turns a ``CTRL`` write made in a stall into a bypass period whose last sweep
is the stall's sample plus 1, which is every sweep that the accepted
samples allow. The uplink's PIM path follows ``D``, so the filter keeps
cancelling after the exit (PIM at -27.7 dBFS, residual -54.5 dBFS over the
last quarter, from the generator). The model test
``test_refill_restart_zeros`` checks that the estimate stays zero for the
60 samples from the exit and not after.

Results
-------

The delay run of the new bench, in ``signoff run signoff/pimc.toml --only
lock,design,bench,coverage,mutants -j 4`` in a clone of ``835ce34``::

    delay: case refill, 800 rows, 4 register writes, 3 events, 0 restart candidates, 0 traced sweeps
    delay: rst_n after 387 downlink pairs
    delay: 000 written 00000001 in the stall before uplink 400
    delay: 004 written 0000003c in the stall before uplink 480
    delay: 000 written 00000000 in the stall before uplink 480
    delay: after the traffic, 96 taps read back, 0 differ
    delay: 135057 cycles
    BENCH PASS

The case alone, with the sum's bit 3 stuck at 1, forms ``b[3]`` after the
``rst_n`` restart from word 255, the word of pair -1, which holds pair 255 of
the first pass. Sweep 5 writes it into tap 0, and cleaned sample 6 is the
first to differ::

    ERROR delay: cleaned sample 6: expected facafee9, seen facafee8 (uplink facafee9) (cycle 12765, 12025.6 ns)
    delay: 745 errors
    BENCH FAIL

With the fill counter kept through bypass, ``b[482]`` is formed from word
166, the word of pair 422, which holds pair 166, instead of zero. The kept
taps carry it into the first estimate after the exit::

    ERROR delay: cleaned sample 482: expected f8d301b9, seen f90301d7 (uplink f8d301b9) (cycle 26373, 24844.3 ns)
    delay: 414 errors
    BENCH FAIL

The sign-off run passed every check that it was given::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 265 s
    SIGNOFF PARTIAL pimc (not signed off): 5 passed; not run: gatesim, ...

Coverage stays at 99.4% of lines and 98.5% of branches. The draw caught 30
of 30 mutants and 19 of 20 in control logic, the survivor being the
detector's ``numerator_slot``, as before. No mutant of the draw falls in the
alignment fill counter, so the evidence for this case is the table above.

Run time, in ``clk`` cycles of the Verilator runs at the same settings:

======================  ===========  ===========
runs                    before       after
======================  ===========  ===========
delay run               94,869       135,055
all twelve runs         798,248      838,434
======================  ===========  ===========

The twelve runs grow by 5.0%. Their wall time in sequence, twice each on
this shared machine, was 4.65 and 4.59 s before and 3.80 and 4.29 s after,
so the machine's load hides the change.

Not run and open
----------------

Gate-level simulation of the new case was not run, nor any flow stage. The
``+ 8'd9`` reading was not run against the new bench. ``python3
tests/test_pimc_model.py`` fails ``test_workload_converges`` before this
change and after it (residual -26.6 dBFS against a bound of -31.7 dBFS).
The workload case moved to full-scale carriers in ``88ebd42`` and the
bound was not changed with it. The new model test passes.
