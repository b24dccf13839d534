Bearberry-PIMC interface
========================

This is what is seen at the ports and registers of ``pimc``. The behaviour
behind them is given in the Bearberry-PIMC specification.

Ports
-----

=========================  =====  ======  =====  ==============================================
port                       dir    width   clock  function
=========================  =====  ======  =====  ==============================================
``clk``                    in     1              datapath clock, 1.0625 GHz
``rst_n``                  in     1       clk    synchronous reset of the ``clk`` domain, low
``aclk``                   in     1              register clock, ``clk`` divided by 2
``aresetn``                in     1       aclk   synchronous reset of the ``aclk`` domain, low
``s_axis_dl0_tdata``       in     32      clk    downlink carrier 0, Q in 31:16, I in 15:0
``s_axis_dl0_tvalid``      in     1       clk
``s_axis_dl0_tready``      out    1       clk
``s_axis_dl1_tdata``       in     32      clk    downlink carrier 1
``s_axis_dl1_tvalid``      in     1       clk
``s_axis_dl1_tready``      out    1       clk
``s_axis_ul_tdata``        in     32      clk    uplink in
``s_axis_ul_tvalid``       in     1       clk
``s_axis_ul_tready``       out    1       clk
``m_axis_ul_tdata``        out    32      clk    cleaned uplink
``m_axis_ul_tvalid``       out    1       clk
``m_axis_ul_tready``       in     1       clk
``s_axil_awaddr``          in     12      aclk   AXI4-Lite write address
``s_axil_awvalid``         in     1       aclk
``s_axil_awready``         out    1       aclk
``s_axil_wdata``           in     32      aclk
``s_axil_wstrb``           in     4       aclk
``s_axil_wvalid``          in     1       aclk
``s_axil_wready``          out    1       aclk
``s_axil_bresp``           out    2       aclk   always OKAY
``s_axil_bvalid``          out    1       aclk
``s_axil_bready``          in     1       aclk
``s_axil_araddr``          in     12      aclk
``s_axil_arvalid``         in     1       aclk
``s_axil_arready``         out    1       aclk
``s_axil_rdata``           out    32      aclk
``s_axil_rresp``           out    2       aclk   always OKAY
``s_axil_rvalid``          out    1       aclk
``s_axil_rready``          in     1       aclk
``scan_en``                in     1              scan shift enable
``scan_in``                in     16             scan chain inputs
``scan_out``               out    16             scan chain outputs, low until scan is inserted
=========================  =====  ======  =====  ==============================================

Every output comes from a flip-flop, except each stream ``tready``, which is
its register ANDed with ``rst_n`` so that no transfer is accepted in a cycle
in which ``rst_n`` is low.

Streams
~~~~~~~

The three input streams follow AXI4-Stream: a sample moves in a cycle in
which ``tvalid`` and ``tready`` are both high, and ``tvalid`` must stay high
with unchanged data until then. The two downlink carriers are independent
streams, each with its own registered ``tready``, and pair ``k`` is sample
``k`` of carrier 0 with sample ``k`` of carrier 1. Each carrier holds up to
two samples that the block has not yet taken, so one carrier can run up to
two samples ahead of the other, after which its ``tready`` stays low until
the block takes the oldest pair. A muted downlink sends zero samples at its
normal rate. ``m_axis_ul`` holds ``tvalid`` and ``tdata`` until
``m_axis_ul_tready`` is high.

AXI4-Lite
~~~~~~~~~

The slave takes one write and one read at a time. Address and data of a
write may come in either order. ``WSTRB`` selects bytes. Addresses are word
addresses (bits 1:0 ignored), and an address that is not listed reads zero
and ignores writes. Responses are always OKAY. ``s_axil_rdata`` changes only
in the cycle in which ``s_axil_rvalid`` rises, or at the first ``aclk`` edge
of ``aresetn``, which abandons a read accepted just before it. The data of a
read therefore stays on the port until the next read is answered. A read and
a write accepted in the same cycle to the same address: the read returns the
value before the write.

Registers
---------

All fields reset on ``aresetn`` only. Bits outside the listed fields read as
zero and ignore writes. ``STATUS`` reads 0x0000002F (bypass active, step
index 15) once the clear sweep after both resets has ended.

========  ==============  ====  ===========  ===============================================
offset    name            acc   reset        fields
========  ==============  ====  ===========  ===============================================
0x000     ``CTRL``        rw    0x00000001   0 bypass, 1 carrier select (``a`` = carrier 1)
0x004     ``DELAY``       rw    0x00000002   7:0 ``D``, path delay in samples (2 to 255)
0x008     ``NCO_INC``     rw    0            31:0 phase increment, lanes 0 to 2
0x00C     ``NCO_PHASE``   rw    0            31:0 phase load, lanes 0 to 2
0x010     ``NCO3_INC``    rw    0            31:0 phase increment, lane 3
0x014     ``NCO3_PHASE``  rw    0            31:0 phase load, lane 3
0x018     ``AVG``         rw    0x00000404   3:0 spectra shift ``ASH``, 11:8 power shift ``PSH``
0x01C     ``BAND``        rw    0x00003F00   5:0 ``BIN_LO``, 13:8 ``BIN_HI``
0x020     ``FREEZE_COH``  rw    0            16:0 freeze coherence threshold (Q16)
0x024     ``FREEZE_POW``  rw    0xFFFFFFFF   31:0 freeze receive power threshold
0x028     ``DELTA``       rw    0x00000100   31:0 normalizer regularizer ``delta``
0x040+4i  ``COH_THR[i]``  rw    4096 i       16:0 step threshold i = 1 to 15 (Q16)
0x080+4i  ``STEP[i]``     rw    2048(i+1)    15:0 step ``mu`` for index i = 0 to 15 (Q16)
0x0C0     ``STATUS``      ro    0x0000002F   3:0 step index, 4 frozen, 5 bypass active,
                                             6 clear sweep running
0x0C4     ``TAP_SEL``     rw    0            4:0 tap, 9:8 lane; a write starts a readback
0x0C8     ``TAP_I``       ro    0            22:0 tap I (sign-extended to 32 bits)
0x0CC     ``TAP_Q``       ro    0            22:0 tap Q (sign-extended to 32 bits)
0x0D0     ``TAP_STATUS``  ro    0            0 readback done
0x0FC     ``ID``          ro    0x50494D03   31:8 "PIM", 7:0 lane count
========  ==============  ====  ===========  ===============================================

``NCO_PHASE`` and ``NCO3_PHASE`` load their accumulator at the next downlink
pair after the write, in place of that pair's advance. Several writes before
that pair load the value written last. A write to ``NCO_PHASE``,
``NCO3_PHASE`` or ``TAP_SEL`` starts its load or readback whatever its
``WSTRB``. ``aresetn`` cancels a load that has not yet happened. A read
returns the value last written. ``STATUS`` shows whether the datapath is in
bypass and the decision in force for the newest scaled residual, which is
step index 15 without freeze in bypass and from a restart until the first
decision applies.

When registers take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame ``k`` reads ``DELAY``, ``CTRL`` bit 1 and the NCO registers in its
first three cycles, after both samples of pair ``k`` have been accepted and
before uplink sample ``k+2`` is. A discarded pair ``k`` reads the NCO
registers as it is discarded, once both its samples and uplink sample ``k``
have been accepted. A write is seen from the cycle after the ``aclk`` edge
at which its ``BVALID`` rises, so it applies to every pair accepted at or
after that edge, and to an earlier frame only if uplink sample ``k+2`` had
not been accepted by then. The detector reads ``ASH``, ``BIN_LO`` and
``BIN_HI`` for uplink sample ``n`` within 28 cycles after ``n`` is accepted,
and the normalizer reads ``PSH`` for sweep ``n`` before uplink sample ``n``
is accepted. ``STEP``, ``COH_THR``, ``FREEZE_*`` and ``DELTA`` are read when
they are used. Bypass is entered at the next sweep start, or at once when no
sweep is running.

Tap readback
~~~~~~~~~~~~

A write to ``TAP_SEL`` clears ``TAP_STATUS`` and requests tap ``j`` of lane
``l``. ``TAP_STATUS`` bit 0 is set as ``TAP_I`` and ``TAP_Q``, registers of
the ``aclk`` domain, are loaded with the result. Both read zero while the
bit is clear. The tap is taken when a sweep reads it, so the readback never
competes with the filter for the read port, and the value is the tap as that
sweep reads it, before the sweep's own update. When no sweep is running (a
stalled stream, or bypass), or while a sweep waits for its newest basis
sample (a stalled downlink), the tap is read through the idle read port once
every tap write issued so far has landed, so it returns the tap after every
update so far. While ``rst_n`` is low or the clear sweep runs, a readback
completes with zero. Once ``TAP_STATUS`` is set, ``rst_n`` leaves ``TAP_I``
and ``TAP_Q`` unchanged. A readback of a lane that does not exist returns
zero. A write to ``TAP_SEL`` while a readback is pending replaces the
request. After ``aresetn`` no readback is pending.
