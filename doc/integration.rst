Integration notes
=================

``pimc`` is a flat hard block for one receive path. The front-end ASIC places
eight copies, one per receive path of the 8T8R unit.

Clocks and resets
-----------------

``clk`` (1.0625 GHz) and ``aclk`` (531.25 MHz) must come from one source, with
``aclk`` made by dividing ``clk`` by two so that every ``aclk`` rising edge
coincides with a ``clk`` rising edge. The block treats the two as one timing
domain, and paths between them are timed as single-cycle at the ``clk``
period. The chip's clock tree must balance the two ports of each copy.

Both resets are synchronous. ``rst_n`` must be driven from a register on
``clk`` and held low for at least 8 ``clk`` cycles; ``aresetn`` from a
register on ``aclk``, held low for at least 2 ``aclk`` cycles. Either can be
used alone. After ``rst_n`` the streams stay stalled for the clear sweep
(no more than 136 cycles).

Streams
-------

The two downlink carriers and the uplink must run at one sample rate.
During the radio's energy-saving mode the downlink carriers must keep
streaming zero samples rather than stopping, so that downlink and uplink
sample numbers stay paired through bypass. Put the block in bypass
(``CTRL`` bit 0) for that mode to reach the idle power.

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. The
budgets at the block boundary, as a share of the clock period that the
outside logic may use, are:

==================  ==========  ====================
interface           clock       budget (in and out)
==================  ==========  ====================
downlink carriers   ``clk``     376 ps
uplink in           ``clk``     423 ps
cleaned uplink      ``clk``     470 ps
AXI4-Lite           ``aclk``    1035 ps
==================  ==========  ====================

Power
-----

Supplies come from the chip's bump array at a 50 um pitch, VDD and VSS in a
checkerboard, with a VDD bump at (25, 25) um from the block's lower-left
corner. Copies must be stepped by an even number of bump pitches in x plus
y, so that every copy sees the same checkerboard. The block's static drop
budget is its share of the chip's 3% per rail. M8 and M9 carry only the
block's power grid. Signals stay on M1 to M7.

Macro power figures (1.2 mW for each 1R1W register file and 0.8 mW for
each single-port RAM) are estimates from the specification, because the
memory views are abstracts with no power data of their own.

Hand-off views
--------------

``make views`` writes the views from the final database, each in an
OpenROAD session of its own:

===================  ==============================================================
file                 contents
===================  ==============================================================
``pimc.lef``         abstract: signal pins on M4 and M5, supply pins on the M9
                     straps, M1 to M8 obstructed with a track of clearance at each pin
``pimc_slow.lib``    timing model at SS, 0.63 V, 100 C
``pimc_typical.lib`` timing model at TT
``pimc_fast.lib``    timing model at FF, 0.77 V, 0 C
``pimc.spef``        parasitics extracted with the platform's rules (one set, used at
                     every corner)
``pimc.v``           netlist without taps and fill
``pimc.sdc``         the functional mode's constraints as the block was signed off
===================  ==============================================================

The timing models are written from the constraints without the port driving
cell, because the model would otherwise count that driver into every arc.
They hold no on-chip variation, and ``scan_en`` has no arcs since the
functional mode holds it low. The hold figures at the clock-to-input arcs
include the block's own clock insertion delay, which the chip's tree must
cover. Figures that rest on the macros' views (typical only) are estimates.
M8 is obstructed because the block's supply straps occupy it.
