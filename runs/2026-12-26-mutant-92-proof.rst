Control mutant 92: equivalence proof
====================================

Mutant 92 of the sign-off's draw is the one control mutant that every bench
run lets through. The sign-off's own list describes it as::

    92,control,survived,,"rtl/pimc_dtd.sv:441: u_dtd.numerator_slot stuck at 1 as the condition of 'if (numerator_slot) begin', in the logic of u_dtd.operand_large"

So ``operand_large`` loads ``numerator_large`` in every detector cycle
instead of only in the numerator slot, and every other use of
``numerator_slot`` (``operand_valid`` and the multiplier operands) is
unchanged. ``runs/2026-12-24-bench-mutants.rst`` argues from the RTL that
this changes no output, and the sign-off's own proof, limited to about a
minute, left it undecided. The bench is locked, so the mutant is answered here by a proof.

The miter
---------

``formal/mutant92/miter.sv`` holds two whole copies of ``pimc_dtd`` with its
divider, dot products and clock gate: ``rtl/pimc_dtd.sv`` as it is, and
``pimc_dtd_mutant92.sv``, which ``make_sources.py`` writes from it. Apart
from a note and the module name, the diff is two inserted lines, which move
the load of ``operand_large`` under its own condition
``numerator_slot | 1'b1``.
Both copies get the same inputs in every cycle, and every input is free,
``rst_n``, ``scan_en``, ``restart``, ``dtd_take`` and the registers'
settings included, so every sequence that the rest of the block can present
is covered. Both copies start with every register at zero, which is
also the start of the sign-off's own mutant proofs.

The two register files are cut out. Their read data is one free input for
each memory, shared by the copies, and the miter compares the gate enable,
both enables and, while they are asserted, the address, data and mask of
both memories in every cycle. While those pins agree, two real register
files with the same contents return the same data in both copies, and the
free input covers every such sequence. The root clock gate is modelled from
the project's latch model in ``tb/models/icg_models.v`` (read only) by
Yosys ``formalff -declockgate``, which gives every detector register the
clock enable ``gate_enable | scan_en``. The script checks that no register
is left on the gated clock and that no memory is left in the model.

The proof asserts, in every cycle:

=====================================================  ==========
property                                               assertions
=====================================================  ==========
the four outputs equal                                 4
gate enable and memory pins equal                      13
every register but ``operand_large`` equal             103
``butterfly`` and the twiddles equal while chaining    3
the divider schedule of the original                   9
=====================================================  ==========

``butterfly`` reads bit 6 or 7 of ``position`` in the decode steps that no
butterfly uses, which Yosys takes as unknown. The model lets each copy give
that bit any value in every cycle, so those three registers are compared
only while the chain uses them. The schedule assertions make the register
comparison inductive. ``numerator_slot`` and ``numerator_load`` fall only in
cycles 20 and 23 of an in-band bin, the cross spectrum and ``half_shift``
are last written in cycle 19, and from cycle 21 to the load in cycle 23
``operand_large`` of both copies equals ``numerator_large``. So the load
reads the same value in both, which is the argument of the bench record,
now checked by the tool.

Results
-------

``make proof-mutant92`` (3 min 6 s) and ``make proof-mutant92-fails``
(1 min 2 s) at ``b365b31``, with SBY 0.68, Yosys 0.69 (``read_slang``) and
Z3 4.13.3, each task on one thread:

==================  ==========================  ===================================  ======
task                engine                      result                               time
==================  ==========================  ===================================  ======
``drawn``           smtbmc z3, k-induction 2    PASS, every assertion                25 s
``reach``           abc bmc3, replayed by z3    witness at step 86                   168 s
``every_use``       smtbmc z3, k-induction 2    FAIL at step 1                       9 s
``every_use_pins``  smtbmc z3, BMC depth 12     FAIL at step 5                       52 s
==================  ==========================  ===================================  ======

From the proof's log::

    ##   0:00:16  Temporal induction successful.
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The base case checks two steps from the zero start, and the induction step
holds from any state in which the assertions held for the two steps
before, so the result is unbounded. No Yices run is involved. The 49-bit
products and the 34-bit spectrum sums sit in the checked logic, and every
solver call, the replay of the witness included, uses Z3.

The witness (``reach``) shows that the zero start and the cut memories
admit the case that the proof is about, so that the proof is not vacuous.
Its inputs are fixed to one sequence: a take in each of the first 63 cycles
and none after, every bin in band, and spectra read data of
``0x4000_0000_4000_0000``. The takes walk ``position`` to the block's first
bin, whose cycle 16 captures a cross spectrum of ``0x40000000``. That makes
``numerator_large`` 1, so the mutant's ``operand_large`` is 1 from cycle 18
while the original's stays 0. The average in cycle 19 brings the cross
spectrum to 0, and both copies read 0 at the numerator load in cycle 23
(step 86). Z3 replays the trace on the SMT model.

An earlier form of the witness left every input free and also asked for a
saturated numerator at the load. ABC found it at step 86 after 848 s in one
run, but in the run of ``make proof-mutant92`` at ``bffb39d`` it was still
searching after 1,800 s, and the target failed as it should::

    reach: sby returned 8, status TIMEOUT 8 26
    DONE (TIMEOUT, rc=8)
    proof-mutant92: no trace from the zero start reaches the case the proof is about

The fixed input sequence only narrows the search, and the proof itself
keeps every input free.

Bad input
---------

The bad input is the reading of the mutant in which the register
``numerator_slot`` itself is stuck at 1 (``--variant every_use``). It also
overwrites the multiplier operands during the transform and keeps
``operand_valid`` high, so it is a different and real change.
``make proof-mutant92 PROOF_VARIANT=every_use`` runs the same proof on it and
exits with an error::

    summary:   failed assertion mutant92_miter._witness_.check_5970 at same_state.svh:56.1-56.59 step 1
    DONE (FAIL, rc=2)
    proof-mutant92: the every_use mutant was not proved equivalent

``make proof-mutant92-fails`` expects that failure, and then runs the miter
with only the outputs and memory pins compared (``every_use_pins``). That
run fails on a pin, with a take in step 0: the mutant's ``a1`` stays at the
numerator value 0 while the original's loads the sample, and the first
working-buffer write (address 1, cycle 4) carries different data::

    summary:   failed assertion mutant92_miter._witness_.check_5789 at miter.sv:123.7-123.79 step 5
    proof-mutant92-fails: the every_use mutant was refused, as it should be

Attempts that did not close
---------------------------

ABC ``pdr`` on the same miter, with the proof's comparisons of outputs and
pins only and ``rst_n`` held low for the first 8 cycles, did not finish.
With the copies started from one arbitrary state it proved 12 of 16 properties in 19 minutes, with ``&scorr`` first the same
12 in 10 minutes, and from the zero start with ``&scorr`` 14 of 16 in 7
minutes. ``dtd_index`` and ``dtd_freeze`` stayed open at frame 98. The
invariant that they need ties ``operand_large`` to ``numerator_large``, a
function of 69 register bits, which clauses over registers cannot state in
a usable size. Those runs were stopped, and the assertions above were
written so that induction closes instead.

What is not covered
-------------------

- Only the zero start is proved. From one arbitrary state in both copies,
  with ``rst_n`` held low for its minimum of 8 cycles, the copies' internal
  state can differ. A start in cycle 22 of an in-band bin with
  ``numerator_load`` already high, ``numerator_slot`` low, ``operand_large``
  0 and ``numerator_large`` 1 lets the mutant reload ``operand_large``
  before the reset stops the detector, and ``coherence_saturated`` differs
  from step 2 on. This came from a scratch run of the same miter with
  equal arbitrary registers in place of the zero start, which is not kept.
  Whether the difference can reach an output before a later bin overwrites
  it was not examined.
- The two memories are taken to hold the same contents in both copies.
- The sign-off's own mutant check was not rerun, so mutant 92 still counts
  as a survivor there.

Commands
--------

``make proof-mutant92`` regenerates the mutant, the zero start and the
register comparisons, fails when the committed copies in
``formal/mutant92`` differ from them, then runs the proof and the witness.
``make proof-mutant92-fails`` runs the bad input. Neither is part of
``make ci``. Any result other than a completed proof and a found witness,
such as a time-out after 1,800 s, makes the first target fail.
