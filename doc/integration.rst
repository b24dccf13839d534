Integration notes
=================

``pimc`` is a flat hard block for one receive path. The front-end ASIC places
eight copies, one per receive path of the 8T8R unit. Each copy is a
rectangle of 219.510 x 156.600 um with signal pins on three edges and its
supply fed from the chip's bump array on M9.

The tables come from the layout that their first line names, at present
the release 1.2 candidate at ``f9eba6f``, with the port-level repairs
(``runs/2026-12-28-port-repair-layout.rst``), which has not had its
release run. Figures in the text that no table holds come from the layout of
release 1.0, built by ``make signoff`` in a clean checkout of commit
``99172e7`` (``runs/2026-12-26-signoff-clean.rst``), unless they name
another run. Tables that a script makes stand in ``doc/tables/``, each with
a line that names its script, its input and the layout's commit, and are
renewed on a new layout by::

    make signoff
    make integration-tables LAYOUT_RUN=runs/NAME.rst

``make integration-tables`` reads the final DEF, the scan chain list and the
logs of the project's own checks from ``build/pimc``, and reruns the drop
analysis once for the bump currents (about 11 minutes). It fails when an
input is missing, a figure cannot be read, or a check did not pass, except
for the pending frozen power ratio. ``make integration-tables-fails`` shows
each table script refusing a broken input. ``LAYOUT_COMMIT`` defaults to the
checkout's ``HEAD``, so the command must run in the checkout that built the
layout.

Outline and pins
----------------

Signals use M1 to M7, and M8 and M9 carry only the block's power grid. Signal pins are on M4 on the west and east
edges and on M5 on the north and south edges.

.. include:: tables/pin_summary.rst

Every port with its edge, layer and position is listed in
``doc/tables/pins.rst``, written by ``scripts/pin_table.py`` from the final
DEF. The supply ports in the DEF are the ends of the M8 and M9 straps at
the die edges. The block is fed through the bumps over it, not through these
shapes.

Clocks
------

``clk`` (1.0625 GHz) and ``aclk`` (531.25 MHz) must come from one source.
``aclk`` is ``clk`` divided by two outside the block, and every rising edge
of ``aclk`` must coincide with a rising edge of ``clk`` at the two ports.
Either of the two ``clk`` edges in an ``aclk`` period may be the aligned one,
because the block times every path between the clocks as a single-cycle
path at the ``clk`` period. The two ports of a copy must be balanced by the
chip's clock tree, since the block's own tree already brings the mean
arrival of ``aclk`` to that of ``clk``.

The block's insertion delay, measured by ``scripts/clock_tree.tcl`` from each
clock port to every register and memory clock pin with extracted parasitics
and the 5% late derate, is:

.. include:: tables/clocks.rst

The port budgets below count from the mean clock arrival at the block's
registers. The chip's tree should therefore deliver the clock to the
block's clock ports earlier than to the chip registers that talk to the
block, by the block's mean insertion delay. The Liberty models carry the
insertion delay in their arcs, so the chip's timing with them shows any
shortfall.

Resets
------

Both resets are synchronous and active low, each driven from a register on
its own clock. Either can be used alone.

===========  ======  ===================  =============================================
reset        clock   minimum length       after release
===========  ======  ===================  =============================================
``rst_n``    clk     8 ``clk`` cycles     stream ``tready`` low for the clear sweep,
                                          rising no later than 136 cycles after the
                                          first cycle with ``rst_n`` high
``aresetn``  aclk    2 ``aclk`` cycles    ``AWREADY``, ``WREADY`` and ``ARREADY`` rise at
                                          the first ``aclk`` edge with ``aresetn`` high,
                                          so an access presented in the first ``aclk``
                                          cycle after release is accepted at the second
                                          edge with ``aresetn`` high
===========  ======  ===================  =============================================

``rst_n`` resets the ``clk`` domain only and leaves the register file
unchanged. ``aresetn`` returns every register to its reset value, which puts the
datapath in bypass. While ``aresetn`` is low the slave holds every ready and
valid output low, and the master must hold every valid low.

Port budgets
------------

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
The budget is the part of the clock period that the outside logic may use,
from the mean clock arrival at the block's registers. The minimum delay is
zero both ways, so an input must be held until that arrival, and an
output may change from it on.

=======================  ==========  =====================================
interface                clock       budget (in and out)
=======================  ==========  =====================================
downlink carriers        ``clk``     376 ps
uplink in                ``clk``     423 ps
cleaned uplink           ``clk``     470 ps
``rst_n``                ``clk``     250 ps (input)
AXI4-Lite, ``aresetn``   ``aclk``    1035 ps
scan (chains 0 to 13)    ``clk``     40% of the period
scan (chains 14, 15)     ``aclk``    40% of the period
=======================  ==========  =====================================

Each stream ``tready`` is its register ANDed with ``rst_n``, so ``rst_n``
reaches three outputs through one gate. The ``rst_n`` budget of 250 ps
leaves room for that gate inside the stream budgets.

Streams
-------

The two downlink carriers and the uplink must run at one sample rate.
During the radio's energy-saving mode the downlink carriers must keep
streaming zero samples rather than stopping, so that downlink and uplink
sample numbers stay paired through bypass.

Scan
----

The block is full scan with ``SDFH*`` flip-flops, which have only an
inverted output, so a chain inverts between cells. Chains 0 to 13 shift on
``clk`` and chains 14 and 15 on ``aclk``, and no chain mixes the clocks.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``:

.. include:: tables/scan.rst

To shift, hold ``scan_en`` high and pulse both clock ports together at
100 MHz. ``scan_en`` opens every clock gate and selects the scan input of
every flip-flop. The resets may be held low during the shift. The bit that
is presented at ``scan_in[i]`` before a rising edge appears at
``scan_out[i]`` after as many rising edges as the chain has flops,
inverted where the table says so. ``scripts/scan_shift.py`` shifts a
random pattern through every chain of the routed netlist in this way, with
both resets held low, and checks every bit. No capture patterns are made
for the block.

Power states
------------

The block has three power states. Software enters them through the
registers of the interface description (Bearberry-PIMC interface).

==========  ================================================  ==================================================
state       how software enters it                            what runs
==========  ================================================  ==================================================
full load   ``CTRL`` bit 0 clear, ``FREEZE_COH`` 0 and        everything, with the taps adapting in every sweep
            ``FREEZE_POW`` 0xFFFFFFFF (the reset values)
idle        downlink muted (zero samples at the normal        stream registers, uplink pass-through, sample
            rate) and ``CTRL`` bit 0 set                      counters and NCO accumulators, register file
frozen      ``FREEZE_COH`` 0x10000 and ``FREEZE_POW`` 0,      everything except the tap writes and the
            so that every decision of the detector freezes    scaling of the residual
            (see below)
==========  ================================================  ==================================================

``CTRL`` resets to 0x1, so the block starts in bypass after ``aresetn`` and
software clears bit 0 to start cancelling. Bypass takes effect at the next
sweep start, or at once when no sweep is running, and ``STATUS`` bit 5 shows
it. Leaving bypass is a restart. The taps are kept, and the estimates are
zero until the history holds basis samples taken after it.

Freeze is normally the detector's own decision under double talk. With
``FREEZE_COH`` at 0x10000 and ``FREEZE_POW`` at 0, every decision freezes
unless the detector's band holds no receive power or every bin in it is
fully coherent. A forced freeze takes hold with the detector's decisions,
which apply no later than the block after next (blocks of 64 uplink
samples), and ``STATUS`` bit 4 shows it. The running basis power keeps
tracking while frozen.

Standard-cell power of the three runs of the power check, on the routed
netlist with the testbench's activity, at TT with extracted parasitics:

.. include:: tables/power.rst

The full-load and frozen runs carry the same traffic, both carriers at full
scale, and differ only in that every decision of the detector freezes. The
frozen ratio misses its 70% target and stands in ``signoff/pending``.

From release 1.2 the fill holds the kit's decap cells wherever they fit.
They have no Liberty view, so their leakage is in none of these figures,
the idle and frozen ratios included. Releases 1.0 and 1.1 were filled with
fillers only.

The split of the same three runs by unit and by cell class is recorded in
``runs/2026-12-26-power-release.rst`` (``make power-breakdown``). Its cell
classes, in mW and in % of full load:

==================================  ==============  =============  ==============
class                               full load       idle           frozen
==================================  ==============  =============  ==============
clock-tree buffers and clock gates  16.686 (32.9)   4.030 (7.9)    13.470 (26.6)
flops                               11.735 (23.1)   0.926 (1.8)    8.465 (16.7)
combinational logic                 22.088 (43.6)   0.018 (0.0)    16.072 (31.7)
leakage, every cell                 0.197 (0.4)     0.269 (0.5)    0.215 (0.4)
total                               50.704 (100.0)  5.243 (10.3)   38.221 (75.4)
==================================  ==============  =============  ==============

By unit, the three lanes carry 36.7 mW of full load (72.3%), the detector
5.7 mW and the basis generator 2.5 mW. In idle, the register file (1.13 mW)
and the top-level clock trunk (1.71 mW) are the largest parts. Freezing
stops the update products and the tap write path, while the MAC
multipliers, the accumulator and their clock tree (21.3 mW) run in both
states. This split is not renewed by ``make integration-tables``.

Adaptation
----------

How fast the taps converge depends on the carrier level as well as on the
step. Lanes 1 and 2 carry the primary product weighted by the power of each
carrier, so their basis samples are strongly correlated with those of lane 0
(0.80 to 0.92 in the full-load traffic), and the part of the PIM that the
lanes must share out between them converges slowly. Lane 0 rises with the
cube of the carrier amplitude and lanes 1 and 2 with its fifth power. With
carriers at -12 dBFS rms, lanes 1 and 2 stand 17 to 19 dB below lane 0 and
take little part, while at full scale they stand 5 to 7 dB below it. The
running basis power is one sum over the lanes, so it removes their common
scale only.

With the full-load traffic and the reset step table, the reference model
cancels the PIM by 14.9 dB over samples 2,500 to 2,999 and by 21.6 dB over
samples 5,500 to 5,999. The same channel with carriers at -12 dBFS gives
21.9 dB over samples 2,500 to 2,999. The taps need about 6,000 samples
(0.2 ms) to reach 20 dB at full drive, and no step setting brings this
within 3,000.

Where the carriers run near full scale, the step table can be raised by
half (``STEP[i]`` = 3072(i+1), 49152 at index 15). This reaches 20 dB after
about 4,500 samples and costs 1.3 dB after 3,000 samples at -12 dBFS. No
entry should exceed 49152. An estimate uses taps that have seen the
residuals only up to three samples before, so larger steps converge worse,
and with every entry at 65535 the full-load traffic is not cancelled at
all. The detector selects index 12 or 13 in the full-load traffic, because
the primary basis alone explains less of the uplink at full drive. The
figures come from model runs recorded in
``runs/2026-12-26-workload-convergence-cause.rst``.

Supply and bump array
---------------------

The block is fed from the chip's bump array at a 50 um pitch, VDD and VSS
in a checkerboard, with the first bump 25 um from the block's lower-left
corner in both axes and a VDD bump at (25, 25) um. Twelve bumps lie over
each copy, six on each rail. Each bump lands on the M9 straps of its rail
under its pad, and the drop analysis feeds the block at those points
(listed under ``[power.sources]`` in ``signoff/pimc.toml``).

Copies must be stepped by an even number of bump pitches in x plus y, so
that every copy sees the same checkerboard. A copy is 4.4 pitches wide and
3.1 pitches high, so copies side by side are at least five pitches apart
in x, which needs an odd step in y, or six pitches apart. Copies stacked
in y can be four pitches apart.

The analysis takes each bump as an ideal source at 0.7 V on its landing,
with no bump, package or chip grid resistance and no current from bumps
outside the outline. The drop from the chip's supply to the landing adds
to the block's own drop, so the chip must keep its part within what the
block leaves of the 3% limit. The block's worst static drop at 1.25 times
full-load power (standard cells at the workload's activity, memories at
their counted figures) is:

.. include:: tables/drop.rst

The current of each bump at full load comes from the same analysis, not
from a split of the total. ``scripts/bump_currents.tcl`` runs the drop
check's analysis again with the current of every grid resistor written out,
and ``scripts/bump_currents.py`` adds up, for each bump, the currents of the
resistors that leave the grid nodes at its feed points. It fails unless the
bumps of each rail carry the analysis's total current within 1%. Static
drop and bump current are linear in the load, so the column at 1.25 times
full load is the full-load current scaled.

.. include:: tables/bumps.rst

Memories
--------

The ten memories are counted at fixed power figures, which are estimates
from the specification, because the memory views are abstracts with no
power data of their own: 1.2 mW for each 1R1W register file (six in the
lanes, two in the detector) and 0.8 mW for each single-port RAM (the two
alignment buffers), 11.2 mW in all at full load. The flow and the checks
read copies of the memory views with their power removed, so that only
these figures count. In idle no memory is enabled, and no idle figure is
counted for them. Memory timing rests on typical-only views, derated by
10%.

Eight copies
------------

For the eight copies on one die, power, current, area and bump count add
up. The current of each bump does not change, provided that the array is
shared as stated above: every copy is fed by the twelve bumps over it, and
no bump feeds two copies. The block's own drop does not change either, but
the chip's grid and package carry eight times the current.

.. include:: tables/copies.rst

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/pimc/views``, each in an OpenROAD session of its own:

=====================  ==============================================================
file                   contents
=====================  ==============================================================
``pimc.gds``           the layout, as ``make final`` writes it (the memories are empty
                       cells named as their LEF macros)
``pimc.lef``           abstract: signal pins on M4 and M5, supply pins on the M9
                       straps, M1 to M8 obstructed with a track of clearance at each pin
``pimc_slow.lib``      timing model at SS, 0.63 V, 100 C
``pimc_typical.lib``   timing model at TT, 0.7 V, 25 C
``pimc_fast.lib``      timing model at FF, 0.77 V, 0 C
``pimc.spef``          parasitics extracted with the platform's rules (ASAP7 has one
                       rule set, so this one file serves every corner)
``pimc.v``             netlist without taps and fill
``pimc_func.sdc``      constraints of the functional mode as the block was signed off
``pimc_shift.sdc``     constraints of the scan shift mode
``pimc.manifest``      the source commit and the sha256 checksum of every other view
=====================  ==============================================================

Each timing model is written in a session with one corner loaded, because
with several corners the fast model takes the slow corner's clock-to-output.
The constraints are read without the port driving cell, which the model
would otherwise count into every arc, and without the output load, which
``write_timing_model`` sets aside only after the parasitics have been
reduced with it. A comment at the top of each model
states what it leaves out: scan shift timing (``scan_en`` is held low and
has no arcs), on-chip variation (the constraints' derates are set aside),
clock uncertainty, the earliest clock-to-output (each output arc is the
latest path, so hold at an output is judged against it), the input
transition (setup and hold are single values at a zero transition) and
power. The hold figures of the input arcs include the block's own clock
insertion delay, which the chip's tree must cover, and the clock pins carry
that insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``.
Figures that rest on the macros' views (typical only) are estimates. M8 is
obstructed because the block's supply straps occupy it.

The manifest names the commit of the checkout that wrote the views, marked
``-modified`` when tracked files differed from it, and lists each view's
checksum in the form that ``sha256sum -c`` reads.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` compares the views with the routed database
(``final.odb``), the GDS (``final.gds``) and each other:

====================  ========================  ==============================================
view                  compared with             rule
====================  ========================  ==============================================
LEF pins and size     database                  the same layer and rectangle for every signal
                                                pin, to the database unit, and the die's size
LEF obstructions      database                  M1 to M8 covered over the die less one pitch
                                                around each signal pin on the layer, and no
                                                pin covered
LEF pins and extent   GDS                       every labelled pin shape equal to the LEF's,
                                                the layout within the LEF's size, and no metal
                                                in a pin's clearance that touches no pin
netlist               database                  the same instances and masters (taps and fill
                                                left out) and every pin on the same net
Liberty arcs          the block's own timing    within 1 ps at each corner
Liberty comment       the model                 each stated omission holds
LEF, Liberty, SPEF    netlist                   the same ports
SDC                   mode                      ``scan_en`` held at 0 in ``func`` and 1 in
                                                ``shift``, clocks as in the Liberty
manifest              views                     every checksum and a source commit
====================  ========================  ==============================================

The block's own timing comes from ``scripts/view_timing.tcl``: an OpenSTA
session for each corner on ``final.odb`` with ``pimc.spef``, that corner's
cell views, the macros' views and the constraints, in the conditions in
which ``write_timing_model`` builds the model (no port delays, loads or
derates). It gives the latest clock-to-output of every output from each
clock and its output net's load, the combinational delays, the clock
insertion at the registers, and setup and hold of every input to each
capturing clock as the arrival less the capture clock's insertion plus the
library's check. Each model table is read at the output net's load by
linear interpolation, which is exact for a table built on the driving
cell's own load axis. The model and the session come from the same engine
on the same data, so they differ only by printed precision. The tolerance
of 1 ps is far below the faults that matter: a model of another corner
(20% or more), the port driver counted in (about 25 ps) or the 5% derate
left in (8 ps on a 160 ps hold check).

``make check-views-fails`` gives the check four broken views, each with a
manifest that matches it, and requires each to be refused for its own
fault:

================  ===============================================  ==================================================
case              broken view                                      refusal
================  ===============================================  ==================================================
drop-pin          LEF without ``s_axis_ul_tvalid``                 the LEF lacks s_axis_ul_tvalid
move-pin          LEF with ``s_axis_ul_tdata[0]`` one M4 pitch up  the LEF puts s_axis_ul_tdata[0] on ..., the
                                                                   database on ...
drop-instance     netlist without its first flip-flop              the netlist lacks instance ... of the database
scale-arc         typical Liberty with one clock-to-output 10%     the Liberty pimc_typical gives clock-to-output
                  longer                                           clk to m_axis_ul_tdata[0] (rise) as ...
================  ===============================================  ==================================================
