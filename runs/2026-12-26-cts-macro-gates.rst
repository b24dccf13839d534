Clock tree: memory clock pins on clones of their gates
=====================================================

The clock tree of the changed RTL (commit ``2ee49c9``, timing-driven
placement) missed the specification's skew limit at SS::

    tree repaired clk slow: 9709 sinks, insertion min 257.5 mean 289.8 max 346.5 ps, skew 89.0 ps
    tree repaired clk macro u_dtd/u_work.u_ram/rclk 346.5 ps

The registers spread from 257.5 to 322.8 ps. The ten memories, with 18
clock pins, came at 282.9 to 346.5 ps and held the latest sinks. Each pin
sat on a BUFx12 of its own, driven from the net that fed the leaf buffer
nearest to it, which was as deep as the registers' leaf buffers. Two were
driven from a gate's output directly (the detector's working RAM and lane 0's
tap write clock), and one feed net reached 80 um to the alignment RAM. The
buffer added 32 to 41 ps with the macro pin and its wire as load.

Fix
---

Each memory clock pin now gets a clone of the gate that clocks it, placed
beside the pin, and the clone drives that pin alone. The macro is then
clocked one gate delay below the gates' clock pins, where the registers
still have their gate and its cluster buffers ahead of them. Four steps were
run on the same placed database (``flow/cts.tcl`` only):

==  ================================================  ==================================================
#   change                                            result at SS (placement parasitics)
==  ================================================  ==================================================
1   one ICGx2 clone for each memory, with nothing on  the tree builder takes such a gate for no sink and
    its output during tree synthesis                  left it on the root net: 723.6 ps, skew 449.8 ps
2   as 1, each clone then joined to the tree net of   369.8 ps, skew 96.0 ps; ICGx2 took 70 ps to drive
    the nearest other gate on the same clock          one pin and 128 ps to drive two
3   as 2 with ICGx5                                   323.3 ps, skew 47.2 ps, but 86.5 ps of clock slew
                                                      at the far pin of a register file
4   as 3, one clone for each clock pin                322.7 ps, skew 57.5 ps, slew 46.4 ps
==  ================================================  ==================================================

The drive of the clone was chosen by swapping the memory clones' cell on
the database of step 2 and reading the arrival at each memory pin: ICGx3
292 to 329 ps, ICGx4 285 to 312, ICGx5 282 to 304, ICGx8DC 268 to 286.
ICGx5 puts the memories on the registers' mean. Step 4 is the flow.

The clone cell is set in one place in ``flow/cts.tcl``, so from step 3 on
the clones made for groups of registers (430 of them) are ICGx5 as well,
where they had been ICGx2 like their gates. The first gate of each family
stays an ICGx2. Steps 3 and 4 and the table below include that change, and
its share of the result was not measured apart.

Result
------

=====================================  ==================  ==================
figure at SS, placement parasitics     before              after
=====================================  ==================  ==================
clk insertion min / mean / max         257.5 / 289.8 /     265.1 / 301.9 /
                                       346.5 ps            322.7 ps
clk skew                               89.0 ps             57.5 ps
memory clock pins                      282.9 to 346.5 ps   265.1 to 297.6 ps
aclk mean (matched to clk)             295.1 ps            315.7 ps
worst clock-pin slew                   43.8 ps             46.4 ps
setup WNS after repair                 +7.1 ps             +27.3 ps
hold WNS at FF after repair            +8.7 ps             +8.6 ps
hold buffers                           1,274               2,256
cell area                              17,982 um2          18,069 um2
=====================================  ==================  ==================

At FF the skew is 45.5 ps and the latest sink 218.6 ps. The earliest sink is
now a memory pin (lane 1's history RAM, 265.1 ps). The clk tree is later on
average, so the aclk delay chain grew from 7 to 8 buffers to keep the two
means together. Hold repair added 982 more buffers than before. Their
source was not traced. These figures come from the flow's own tree report
on placement parasitics; the routed and extracted figures are in the
closure records that follow.
