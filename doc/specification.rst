Bearberry-PIMC specification
============================

Bearberry-PIMC cancels passive intermodulation (PIM) in one receive path of
an FDD radio. It forms third- and fifth-order products of two downlink
carriers, shifts them to the uplink carrier, filters each product stream
(a lane) with a 32-tap adaptive filter, and subtracts the sum of the lanes
from the uplink. The taps adapt by delayed normalized LMS. A double-talk
detector measures the coherence between the primary basis and the receive
signal, sets the adaptation step from it, and freezes adaptation when a
strong signal that the basis does not explain is present.

The block is one flat level, ``pimc``, in ASAP7 at 1.0625 GHz. The lane count
``N_LANES`` is 3. Ports and registers are listed in the interface
description (Bearberry-PIMC interface). This document gives the behaviour
that the reference model (``model/pimc_model.py``) implements bit for bit.

Clocks, resets and modes
------------------------

=========  ==========================  =========================================
name       value                       domain
=========  ==========================  =========================================
``clk``    941.176 ps (1.0625 GHz)     streams, datapath, memories
``aclk``   1882.352 ps (531.25 MHz)    AXI4-Lite slave and register file
=========  ==========================  =========================================

``aclk`` is divided from ``clk`` outside the block. Every rising edge of
``aclk`` coincides with a rising edge of ``clk``, and the two clocks are timed
together. Every path between them is a single-cycle path at the ``clk``
period. The ``clk`` domain reads the register file directly. A signal that
the ``clk`` domain sends to the ``aclk`` domain is held for at least two
``clk`` cycles, and a request from the ``aclk`` domain is a toggle, so no
event is lost or seen twice.

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain only, and ``aresetn`` the ``aclk`` domain only. In scan shift
(``scan_en`` high) both clock ports run at 10 ns. Every root clock gate and
every synthesized clock gate passes the clock while ``scan_en`` is high.

Number formats
--------------

Samples on every stream are complex, I in bits 15:0 and Q in bits 31:16, each
a 16-bit two's complement number (Q15, full scale 1.0). Inside the block the
following formats are used.

==================  ======  ===========  ====================================
quantity            bits    format       range
==================  ======  ===========  ====================================
basis sample        23+23   Q19          -8 to 8
tap                 23+23   Q20          -4 to 4
lane product sum    52+52   Q39          exact sum of 32 products
estimate            18+18   Q15          saturated
cleaned sample      16+16   Q15          saturated
scaled residual     8+8     mantissa     with a shift shared by I and Q
running power       32      unsigned     see the normalizer
==================  ======  ===========  ====================================

In this document ``>>>`` is an arithmetic shift right (floor division by a
power of two), ``round_k(x)`` is ``(x + 2^(k-1)) >>> k``, and ``sat_w(x)``
limits ``x`` to the range of a ``w``-bit two's complement number. A complex
value is rounded and saturated part by part. ``bitlen(x)`` of ``x >= 0`` is the
number of bits needed to write ``x`` (``bitlen(0) = 0``).

Sample numbering and restarts
-----------------------------

The block numbers the uplink samples that it accepts (``n``) and the
downlink sample pairs that it accepts (``k``), from zero after ``rst_n``.
Numbering continues through bypass. Uplink sample ``n`` is modelled from the
downlink pairs ``n-D`` to ``n-D-31``, where ``D`` is the delay register (2 to
255; a written value below 2 is used as 2).

A restart happens when ``rst_n`` is released and when bypass ends. At a
restart the next uplink number is ``u0`` and the downlink numbering is set to
the same value: downlink pairs numbered below ``u0`` that are still waiting
are accepted and discarded. After a restart:

* alignment buffer words of pairs numbered below ``u0`` read as zero,
* basis samples numbered below ``u0 + 2`` are zero,
* the residuals of uplink samples ``u0 - 2`` and ``u0 - 1`` are zero and
  carry no update,
* the detector starts a new block at ``u0`` and discards its transform
  output until a whole block of new samples has passed (see the detector).

Taps, the running power and the averaged spectra are kept through bypass.
``rst_n`` sets all of them to zero (taps and spectra by the clear sweep).

Basis generator
---------------

Basis frame ``k`` starts when both samples of pair ``k`` have been
accepted and frame ``k-1`` has passed its result on. It writes pair ``k`` to the two alignment
buffers at address ``k mod 256``, reads pair ``j = k + 2 - D`` back from
address ``j mod 256`` (zero if ``j < u0``), and forms the basis samples
``b_l[k+2]`` of every lane from pair ``j``. The result is held until the sweep
for uplink sample ``k+2`` writes it to the lane histories. Frame ``k`` must
deliver its result no more than 24 cycles after the later sample of pair
``k`` is accepted, provided that the hold register is free and that at
least 18 cycles have passed since the previous pair was accepted or since
the restart. The first frame after a restart or a discarded pair can take up
to 39 cycles, because the NCO vector for its phase is made anew.

Let ``c0`` and ``c1`` be the two carriers of pair ``j``. The carrier select
bit picks ``a = c1, b = c0`` when set and ``a = c0, b = c1`` when clear. The
products are, with every multiplication exact before its rounding::

    aa  = round_16(a * a)                         Q14, 17 bits
    p3  = sat_23(round_10(aa * conj(b)))          Q19
    ea  = round_15(|a|^2)                         Q15, unsigned, 17 bits
    eb  = round_15(|b|^2)                         Q15, unsigned, 17 bits
    ab  = round_16(a * conj(b))                   Q14, 17 bits
    p5  = sat_23(round_14(p3 * ab))               Q19 (fourth lane only)

``|a|^2`` is ``aI^2 + aQ^2``. The NCO then shifts the products to the uplink
carrier. Lanes 0 to 2 share the phase accumulator ``A``; lane 3 has its own,
``A3``. For frame ``k``, ``phi = A`` and ``phi3 = A3`` as they stand when the
frame starts, and the basis samples are::

    r      = rot(p3, phi)
    b_0    = r
    b_1    = sat_23(round_15(r * ea))
    b_2    = sat_23(round_15(r * eb))
    b_3    = rot(p5, phi3)

Both accumulators advance by their increment registers once for every
downlink pair that the block accepts, in bypass and when a pair is discarded
at a restart too, so the NCO phase after bypass is the phase of an
uninterrupted run. Frame ``k`` uses the accumulator as it stands before the
advance of pair ``k``. A write of an NCO phase register leaves a load
pending, and the next pair that starts a frame or is discarded loads the
accumulator with the value written last in place of its advance, so the
frame after that pair uses that phase.

``rot(p, phi)`` multiplies ``p`` by the NCO vector of ``phi``, a complex
number of 18-bit parts made by CORDIC, with the CORDIC gain (1.64676) left
in::

    q = ((phi + 2^29) >> 30) mod 4                nearest quarter turn
    z = phi - q * 2^30                            32-bit signed, |z| <= 2^29
    (x, y) = (2^18, 0), (0, 2^18), (-2^18, 0), (0, -2^18) for q = 0, 1, 2, 3
    for i in 0 .. 15:
        d = +1 if z >= 0 else -1
        (x, y, z) = (x - d*(y >>> i), y + d*(x >>> i), z - d*T[i])
    (c, s) = (round_2(x), round_2(y))             about 1.647 * 2^16 (cos, sin)
    rot = (sat_23(round_16(pI*c - pQ*s)), sat_23(round_16(pI*s + pQ*c)))

with ``x``, ``y`` computed exactly and ``T[i] = round(2^32 atan(2^-i) / 2 pi)``:
536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861.
The vector depends only on the phase, so it is made while the frame's
products are formed, and the rotation is one more complex multiplication.

Filter lanes and the sweep
--------------------------

The sweep for uplink sample ``n`` computes, in every lane ``l``::

    y_l[n] = sum over j = 0..31 of w_l,j[n] * b_l[n-j]        (52-bit, exact)

with ``b_l[m] = 0`` for ``m < u0 + 2``, and updates each tap::

    w_l,j[n+1] = sat_23(w_l,j[n] + dw_l,j)

where ``dw`` comes from the scaled residual of uplink sample ``n-2`` (see the
normalizer) and the basis sample ``b_l[n-2-j]``::

    p    = m * conj(b_l[n-2-j])          complex, 8 x 23 bits, exact
    dw   = round_s(p) for s > 0,  p for s = 0

If that residual carries no update (frozen, or one of the two zero residuals
after a restart), the taps are not written in this sweep and keep their
values. The sweep reads the taps oldest first, tap 31 down to tap 0, one a
cycle, so ``b_l[n]`` is needed only in its last cycle.

The sweep for ``n`` starts when the sweep for ``n-1`` has ended and the
scaled residual of ``n-2`` is ready, outside bypass. Its last read waits
until ``b[n]`` is in the history, if ``n >= u0 + 2``. Under a saturating load
a sweep starts every 32 cycles.

The lane sum ``S[n] = sum over l of y_l[n]`` is exact (53 bits for three
lanes), and the estimate is
``y[n] = sat_18(round_24(S[n]))`` (Q15). The cancel unit holds up to two
estimates in sample order.

Each lane accumulates its products in carry-save form, in two rows of 54
bits whose sum modulo 2^54 is ``y_l[n]``. The cancel unit adds the rows of
every lane and the rounding constant in 54 bits. Since ``|y_l[n]|`` stays
below 2^50, the sum of up to four lanes lies inside the 54-bit range and is
exact, whatever the split between the rows. A sweep that pushes a zero
estimate (after a restart) pushes exactly zero.

Cancel
------

Uplink sample ``n`` is accepted only when the estimate ``y[n]`` is queued and
the output register is free or being emptied. Its cleaned sample::

    e[n] = sat_16(u[n] - y[n])

is presented on ``m_axis_ul`` in the third cycle after the one in which
``u[n]`` was accepted. Once the streams have run at the carrier rate (30.72 Msps)
for a few samples, at any phase to each other, and with ``m_axis_ul_tready``
high, every cleaned sample
is presented within 5 cycles of the first cycle in which its uplink sample
was presented. At the latest downlink phase, pair ``n-1`` is presented in
the cycle in which uplink sample ``n`` is, so pair ``n-2``, whose frame gives
``b[n]``, comes one carrier period before it. A downlink that lags further
holds back the uplink. In bypass the uplink passes through the same
registers with a zero estimate, so ``e[n] = u[n]``.

Normalizer
----------

The running basis power is updated once per sweep, with the sweep's newest
basis sample::

    q[n] = min(2^32 - 1, sum over l of ((b_lI[n]^2 + b_lQ[n]^2) >> 14))
    P[n] = P[n-1] + ((q[n] - P[n-1]) >>> PSH)

where ``PSH`` is the power averaging shift (``AVG`` register). ``P`` keeps
tracking while frozen, and is kept through bypass. The residual ``e[n]`` is
scaled with ``P[n]``, the step ``mu`` (16 bits, unsigned) chosen by the
detector, and the regularizer ``delta`` (32 bits)::

    X  = max(1, P[n] + delta)                           33 bits
    L  = bitlen(X) - 1
    M  = X >> (L - 15)  if L >= 15,  else  X << (15 - L)   16 bits, MSB set
    R  = floor(2^31 / M)                                17 bits
    G  = (mu * R) >> 16                                 17 bits
    v  = e[n] * G                                       complex, exact
    t  = max(0, bitlen(max(|vI|, |vQ|)) - 7)
    m  = sat_8(round_t(v))  for t > 0,  v for t = 0
    s  = min(47, max(0, L + 11 - t))

The scaled residual is ``(m, s)`` with an update bit. The update bit is clear
when the detector's decision for ``e[n]`` is freeze. In those cases ``m`` is
not used.

Double-talk detector
--------------------

The detector takes one pair of samples for every uplink sample ``n`` that is
accepted outside bypass: ``x[n] = b_0[n]`` (Q19) and ``y[n] = u[n] << 4``
(Q19), each as 32-bit I and Q. Detector block ``g`` holds samples
``u0 + 64g`` to ``u0 + 64g + 63``. The pairs are handed to the detector in sample
order, at most one every 32 cycles, so a pair can wait up to 28 cycles after
its uplink sample is accepted.

Transform
~~~~~~~~~

Each block of each signal is transformed by a 64-point radix-2
decimation-in-frequency FFT with a scaling of one half in every stage. For
stage ``s`` = 0 to 5, with ``L = 32 >> s``, every butterfly on the pair
``(u, v)`` that stands ``L`` apart, at position ``p`` (0 to ``L-1``) in its
group, gives::

    upper = (u + v) >>> 1
    d     = (u - v) >>> 1
    lower = (round_14(dI*C[e] + dQ*S[e]),  round_14(dQ*C[e] - dI*S[e]))
    e     = p << s

with ``C[e] = round(2^14 cos(2 pi e / 64))`` and ``S[e] = round(2^14 sin(2 pi e / 64))``.
Outputs come in bit-reversed order: the ``f``-th output of a block is bin
``bitrev6(f)``. The transform is built as a single-path delay-feedback
pipeline, so the output for block ``g`` appears while block ``g+1`` enters.
Outputs are discarded until they belong to a block whose samples all entered
after the restart.

Spectra
~~~~~~~

For every bin ``k`` of block ``g``, with ``X`` and ``Y`` its transform values::

    cxy  = (sat_32((XI*YI + XQ*YQ) >>> 12),  sat_32((XQ*YI - XI*YQ) >>> 12))
    cxx  = min(2^32 - 1, (XI^2 + XQ^2) >> 12)
    cyy  = min(2^32 - 1, (YI^2 + YQ^2) >> 12)
    S    = S + ((c - S) >>> ASH)          for Sxy (each part), Sxx and Syy

``ASH`` is the spectra averaging shift (``AVG`` register, 0 means no
averaging). The sample numbered ``u0 + 64g + 63 + f`` carries bin
``bitrev6(f)`` of block ``g`` (``f`` = 0 to 63). That bin's spectra are
updated, and its coherence computed, at that sample, with the ``ASH``,
``BIN_LO`` and ``BIN_HI`` in force for it. A restart discards the bins that
have not yet appeared, and updates already made stay. With inputs in range,
``cxy`` and ``cyy`` cannot reach their saturation limits (``|X||Y| < 2^43``,
``|Y|^2 < 2^40``), so only the limit of ``cxx`` is built. The spectra RAM holds ``Sxy`` in words 0 to 63 and ``Sxx``,
``Syy`` in words 64 to 127, by bin.

Coherence and decision
~~~~~~~~~~~~~~~~~~~~~~

For each bin ``k`` with ``BIN_LO <= k <= BIN_HI``, after its update::

    sx  = max(0, bitlen(Sxx) - 16),  sy = max(0, bitlen(Syy) - 16)
    sy  = sy + ((sx + sy) mod 2)
    h   = (sx + sy) / 2
    N   = (SxyI >>> h)^2 + (SxyQ >>> h)^2
    Dn  = (Sxx >> sx) * (Syy >> sy)
    c_k = 0 if Dn = 0, else min(65536, floor(N * 2^16 / Dn))

After the last bin of block ``g`` the detector has ``C = sum of c_k``,
``W = sum of Syy`` (saturated at ``2^32 - 1``) and the bin count
``K = BIN_HI - BIN_LO + 1``. ``C`` and ``W`` sum the bins that were in the
band in force at their own samples, and ``K`` comes from the band in force
at the last bin. The step index is the number of thresholds ``COH_THR[i]``
(i = 1 to 15) with ``C >= COH_THR[i] * K``, and the decision is freeze when
``C < FREEZE_COH * K`` and ``W > FREEZE_POW``. An empty band (``K <= 0``)
gives step index 0 and no freeze. Comparing ``C`` with a threshold times
``K`` is the same as comparing the floor of the mean coherence with the
threshold.

The decision from block ``g`` applies to the residuals ``e[n]`` with
``n - u0 >= 64(g + 2) + 2``, which are in block ``g + 2`` and later, so a new
step takes effect no later than the block after next. Residuals before the
first decision use step index 15 and no freeze. The step is
``mu = STEP[index]``.

Bypass and freeze
-----------------

Bypass is entered at the next sweep start, or at once when no sweep is
running. Estimates still queued are discarded. A sweep already running
completes, with its tap writes. In bypass no memory is enabled, no sweep or
basis frame runs, the detector and the normalizer are stopped, and the
uplink passes through. Each carrier's two-entry buffer accepts samples ahead
of the uplink until it is full, and pair ``k`` is discarded, advancing the
NCO accumulators, once uplink sample ``k`` has been accepted, so both
numberings continue together. In bypass the uplink may lead the downlink by
at most 32,767 samples. Leaving bypass is a restart. It takes effect once
the uplink numbering has reached the downlink numbering, so pairs taken
ahead of the uplink before bypass began are never renumbered, and pairs
waiting in the buffers keep their numbers. Entering bypass stops the
detector where it stands: spectra updates already made are kept, and the
block whose output was in progress gives no decision. A pair that the
detector has not taken when bypass is entered may be processed or dropped.

Freeze is the detector's decision. It travels with each scaled residual and
holds off the tap writes of that residual's sweep. The sweep schedule,
the estimates and the power tracking continue unchanged.

Reset
-----

``rst_n`` must be held low for at least 8 ``clk`` cycles. While it is low,
every stream ``tready`` is low, every root clock gate is open (so every
register of the ``clk`` domain is reset, in bypass too), and a tap readback
completes with zero. After release, the tap RAMs (32 words, every lane at
once) and the whole spectra RAM (128 words) are cleared by a write sweep of
128 cycles, with every ``tready`` low. Every ``tready`` rises no later than
136 cycles after the first cycle with ``rst_n`` high. ``rst_n`` sets both NCO
accumulators to zero and cancels an NCO phase load that has not yet
happened. Register values in the ``aclk`` domain, a finished tap readback
included, are unchanged by ``rst_n``.

``aresetn`` must be held low for at least 2 ``aclk`` cycles. It returns every
register to its reset value (so the datapath enters bypass at its next
opportunity), abandons a tap readback in flight and cancels an NCO phase
load that has not yet happened. From the first ``aclk`` edge at which
``aresetn`` is low, the slave holds ``AWREADY``, ``WREADY``, ``ARREADY``,
``BVALID`` and ``RVALID`` low. ``AWREADY``, ``WREADY`` and ``ARREADY`` rise
at the first ``aclk`` edge with ``aresetn`` high, so an access presented in
the first ``aclk`` cycle after release is accepted at the second edge with
``aresetn`` high.

Power management
----------------

Each unit has a root clock gate whose enable comes from a flip-flop next to
the gate, on the ungated clock, with no logic between them.

========================================  =========================================
gate                                      open when
========================================  =========================================
basis and alignment                       not bypass, or busy
each lane, history and tap read clocks    not bypass, or busy, or a readback pending
each lane's update (tap write clock)      not bypass and not frozen, or busy
detector                                  not bypass, or busy
normalizer power tracker                  not bypass, or busy
normalizer residual scaling               not bypass and not frozen, or busy
register file fields (``aclk``)           a write, or ``aresetn`` low
tap readback answer (``aclk``)            a readback result, or ``aresetn`` low
========================================  =========================================

The register file's 759 field bits take ``aclk`` through a gate that is open
in the cycle of a write and while ``aresetn`` is low, so they load and reset
in the same cycles as on an ungated clock. The gate's enable is the write
strobe ORed with the reset, with no flip-flop of its own, since a field
loads in the cycle of its write. The AXI4-Lite handshake, the read data, the
readback control and the reset-tracking registers stay on the ungated
``aclk``, because they move with no write pending. The 46-bit readback
answer (``TAP_I``, ``TAP_Q``) has a gate of the same kind, open in the cycle
that sets ``TAP_STATUS``.

Busy covers the tail of a sweep, a basis frame and the detector's decision,
so a gate never closes with a memory enable or write pending. Every enable
is forced open while ``rst_n`` is low and through the clear sweep. Idle
means muted downlink and bypass, in which only the stream registers, the
uplink pass-through, the sample counters with the NCO accumulators, and the
register file's handshake and readback registers are clocked.

Power runs
~~~~~~~~~~

The power targets are judged on three runs of the testbench (``workload``,
``frozen`` and ``idle``), simulated on the gate-level netlist. After the
clear sweep each run presents its first quarter of samples at a saturating
load and the rest at the carrier rate, 30.72 Msps (34.59 ``clk`` cycles a
sample), each stream at its own random phase. A run's power is the
standard-cell power at the typical corner over the first 10 us of the
carrier-rate traffic, which holds about 307 uplink samples from sample 750
(150 in the idle run). The memories count at their fixed figures, apart
from it.

==========  ==============================  ===============================  ======  =============  =======
run         downlink carriers               uplink                           bypass  freeze         samples
==========  ==============================  ===============================  ======  =============  =======
full load   two 16-QAM carriers at full     PIM of both carriers through     off     never          3000
            scale (-5.8 and -5.7 dBFS rms,  the three lanes at -12.1 dBFS
            peaks at -0.9 and -1.5 dBFS)    rms (peak -0.7 dBFS), a wanted
                                            signal at -55 dBFS, noise at
                                            -70 dBFS
frozen      the full-load samples           the full-load samples            off     every          3000
                                                                                     decision
idle        muted (every sample zero)       a wanted signal at -30 dBFS,     on      none           600
                                            noise at -60 dBFS
==========  ==============================  ===============================  ======  =============  =======

Levels are rms magnitudes of the complex samples against 1.0, the full
scale of one part, and a peak is the largest I or Q part. The full-load run writes
``DELAY`` 20, ``NCO_INC`` 0x0C4A5F13, ``NCO_PHASE`` 0x40000000 and ``BAND``
0x3802 and leaves the rest at reset, so no decision freezes and every step
is above zero. The frozen run writes the same registers and also
``FREEZE_COH`` 0x10000 and ``FREEZE_POW`` 0, under which every decision
freezes. Its residuals before the first decision (the first 130) still
update the taps, and its window lies after them. The idle run writes only
``CTRL`` 1 (bypass).

Full load is the heaviest legal traffic. Both carriers reach full scale,
the uplink runs at the carrier rate near full scale, and every lane adapts
in every sweep. The frozen run has the same carriers, uplink, rate and
window, so it differs from full load in adaptation alone.

Test
----

Full scan with ``SDFH*`` flip-flops (only QN, so a chain inverts between
cells), 16 chains stitched by location: chains 0 to 13 on ``clk``, 14 and 15
on ``aclk``. Once the clock tree is built, each chain keeps its flip-flops
and ends, and its flip-flops are reordered so that those on one clock net
follow each other, which keeps clock skew off most scan steps. ``scan_en`` drives every clock gate's test enable. The scan ports
stand in the RTL with ``scan_out`` tied low, and the chains are inserted
after synthesis.

``scan_en`` reaches about 10,700 pins. It is distributed by region: the core
is cut into a grid of 6 by 4 regions, each with one buffer at the centre of
its pins, and the electrical repair builds each region's tree inside it with
slew 15% inside the cells' 320 ps limit. The clock gate clones that the
clock tree stage makes join the net of the region in which they are placed.

Floorplan and clock trees
-------------------------

The RTL was frozen with the outline below. A later change to the RTL needs a
reason from a report, a review or a failing test, and the commit names it.

====================  ==================================================================
item                  value
====================  ==================================================================
die                   219.510 x 156.600 um (1.40:1)
core                  215.190 x 152.280 um, 2.16 um inside the die
utilization           54.0% at the floorplan (17,693 um2 of cells with scan, and macros)
alignment RAMs        west edge, one at each end, pins facing the core
detector RAMs         south edge, east of the alignment RAMs
lane register files   one column east of the detector, taps under history, pins east
lane bands            one a lane east of its register files, clear of the core edges
stream inputs         west edge, between the alignment RAMs
cleaned uplink        east edge
AXI4-Lite, clocks     north edge, clocks and resets at the centre
scan                  south edge, east of the macros
signal layers         M2 to M7 (clocks M4 to M7)
supply                M1, M2 rails, M5 to M7 straps every 2.7 um, M8 and M9 under the bumps
====================  ==================================================================

Each lane is placed in its own band, with its history and tap register
files at the band's west end. A band's area is the lane's share of the
cell area applied to the free core area, so the lanes and the other units
are placed at one density, and the column east of the bands holds the
normalizer and the cancel unit. The bands hold the lane cells during global
placement only. They are removed before any spare, scan, tie, port,
repair, tree or hold cell is added, and legalization keeps every lane where
global placement put it.

The placement check (``make check-floorplan``) reports for each lane the
distance from every register that captures a history or tap output to that
output's pin, and whether the lane is in one piece. The lane's cell area is
counted in 5 um bins, and a bin belongs to the lane when its cells cover a
tenth of it. The lane is in one piece when one set of edge-joined bins holds
at least 95% of its cell area, and the check fails otherwise.

Both clock trees start at a BUFx24 beside their port. Before the tree is
built, a synthesized clock gate below a unit's root gate is moved onto the
root gate's clock, with an AND of the two enables, so that no register is
behind more than one gate. Each gate is then split into clones that share
its clock, enable and test enable: one centred on the median of each group
of at most 40 registers within 15 um, and one beside each macro clock pin
that it clocks. Each gate or clone drives its group with no buffer below it.
It starts at a size for the group (``ICGx2`` up to 8 registers, ``ICGx3`` up
to 20, ``ICGx4`` up to 30, ``ICGx5`` above, and ``ICGx5`` for a macro clock
pin), all SLVT. The tree builder then buffers only the two root nets, with
SLVT BUFx12 cells, to the gates and to the registers that no gate clocks.
On the built tree every gate is sized again for the slew at its registers
at SS with the placement estimate, in up to three rounds: a gate over 53 ps
takes the next size up, to ``ICGx6p67DC`` and ``ICGx8DC``, and a gate steps
down while the smaller size reads at most 47 ps. A chain of buffers ahead of
the ``aclk`` port buffer brings the mean arrival of ``aclk`` to that of
``clk``.

The targets are 80 ps of skew and 350 ps (``clk``) or 420 ps (``aclk``) of
insertion delay. They are read at every corner, so SS binds, over every
register and macro clock pin, with the insertion delay taken as the latest
arrival.

Spare cells and fill
~~~~~~~~~~~~~~~~~~~~

Islands of spare cells serve metal-only changes. They are placed after
global placement and before scan stitching, on every other point of a grid
of about 18 um over the core (13 by 11 points, an even number of steps
each way so that every corner holds an island). A point inside a macro's
halo widened by 2 um moves to the nearest free point beyond the keep-out's
edge, and points on the core edge are pulled 6 um in, clear of the port
buffers. An island inside a placement region joins that region's group.

=================  ==========================  =====  ============================================
kind               cell                        count  inputs and outputs
=================  ==========================  =====  ============================================
inverter           ``INVx1_ASAP7_75t_R``       3      inputs tied low, output open, dont_touch
NAND2, NOR2        ``NAND2x1``, ``NOR2x1``     2, 2   inputs tied low, output open, dont_touch
AOI21, OAI21       ``AOI21x1``, ``OAI21x1``    2, 2   inputs tied low, output open, dont_touch
multiplexer        ``AO22x1_ASAP7_75t_R``      1      inputs tied low, output open, dont_touch
XOR2               ``XOR2x1_ASAP7_75t_R``      1      inputs tied low, output open, dont_touch
scan flop          ``SDFHx1_ASAP7_75t_L``      1      D tied low, clock, scan enable and chain as any flop
tie cells          ``TIELOx1``, ``TIEHIx1``    1, 1   dont_touch, the low one drives the island's inputs
=================  ==========================  =====  ============================================

The kit has no two-input multiplexer, so an AO22 with a spare inverter on
its select stands for one. The spare flop takes the clock net of the
nearest register on a unit's root gate (a gate that clocks other gates),
so it is stopped in idle and counted among the gated flops. Its scan enable comes from ``scan_en`` and its scan
input and output from the chain stitching. It is not dont_touch, because
the tree builder stops on a dont_touch flop.

Every row site must lie within 25 um, measured as Manhattan distance to the
centre of the cell, of an unused spare of each kind. ``make check-spares``
measures it on the placed layout, with the count of each kind and the
utilization with and without the spares.

After routing, each gap in a row is filled in the threshold voltage of the
cell to its left, with the kit's decap cells (``DECAPx10`` down to
``DECAPx1``, four sites and wider) where they fit and fillers in the rest.
The decap cells have LEF and GDS views but no Liberty view, so their
leakage is outside every power figure.

Targets
-------

The implementation targets below are judged on the routed layout by the
project's own checks, which read them from ``signoff/targets.toml``. Timing,
slew, antennas, DRC and LVS are judged by the sign-off command against its
limits file, and the static drop by both.

==========================================  ===========================================
target                                      value
==========================================  ===========================================
clock skew, each clock, every corner        at most 80 ps over every register and macro clock pin
insertion delay, latest sink                at most 350 ps on ``clk``, 420 ps on ``aclk``
SLVT share                                  at most 35% of instances
flip-flops behind a clock gate              at least 85%
idle power (power runs)                     at most 15% of full load
frozen power (power runs)                   at most 70% of full load
static IR drop, each rail                   at most 3% at 1.25 times full-load power
==========================================  ===========================================

Units
-----

=======================  =============================================================
module                   function
=======================  =============================================================
``pimc``                 top; parameter ``N_LANES`` (3); port ``tready`` gates
``pimc_stream_in``       downlink pairs from the two carrier buffers
``pimc_stream_carrier``  one carrier's skid buffer (two entries, registered ready)
``pimc_align``           two alignment buffers (``fakeram7_256x32``), fill counter
``pimc_basis``           pair acceptance and discard, NCO accumulators, products, CORDIC
``pimc_sweep``           clear sweep, bypass state, restarts, sweep schedule, readback
``pimc_lane``            history and taps (``fakeregfile_32x46`` each), MAC, update
``pimc_cancel``          estimate queue, uplink pipeline, cleaned output
``pimc_nlms``            power tracker, scaling of the residual, decision in force
``pimc_dtd``             transforms, spectra (``fakeregfile_128x64`` each), decision
``pimc_regs``            AXI4-Lite slave and register file on ``aclk``
``pimc_clock_gate``      wrapper of the ICG cell
``pimc_sram_*``          wrappers of the three memory macros
=======================  =============================================================

Every unit that has a root clock gate holds the gate and its enable
flip-flop itself. The enable flip-flop is set while ``rst_n`` is low, and its
input is the unit's own "wanted or busy" term ORed with ``force_on``.

Signals between units (all on ``clk`` unless marked):

=====================================  ===========  ===========  ====================================================
signal                                 from         to           meaning
=====================================  ===========  ===========  ====================================================
``clearing``, ``clear_address[6:0]``   sweep        lane, dtd    clear sweep after ``rst_n`` (128 cycles)
``force_on``                           sweep        all gates    ``clearing``, next-cycle value; gates also open in reset
``bypass_active``                      sweep        all          datapath is in bypass
``restart``                            sweep        basis, dtd,  one cycle: first cycle after the clear or after bypass
                                                    align        ends
``ul_accept``                          cancel       basis        an uplink sample was accepted (any mode)
``basis_valid``, ``basis_data``        basis        sweep, lane  ``b_l[m]`` held, ``N_LANES`` x 46 bits (Q in 45:23)
``basis_taken``                        sweep        basis        the held sample was written to the histories
``dtd_take``, ``dtd_x``, ``dtd_y``     sweep        dtd          ``b_0[n]`` (46 bits) and ``u[n]`` (32 bits)
``dtd_index``, ``dtd_freeze``,         dtd          nlms         decision of the newest finished block
``dtd_decided``                                                  (``dtd_decided`` is set once one exists after restart)
``dtd_busy``                           dtd          sweep        the detector is still working on taken samples
``cfg_*``                              regs (aclk)  clk units    register fields, read directly
``tap_request`` (toggle), ``tap_sel``  regs (aclk)  sweep        readback request
``tap_done`` (toggle), ``tap_value``   sweep        regs (aclk)  readback answer, copied into ``TAP_I`` and ``TAP_Q``
``status_*``                           sweep, nlms  regs (aclk)  ``STATUS`` fields, levels
=====================================  ===========  ===========  ====================================================

The sweep controller in ``pimc_sweep`` drives the lanes' read and write
addresses and enables, the basis write into the histories, and the start
of the MAC and update pipelines. The lane instances are identical.
