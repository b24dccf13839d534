Clock gates left on a trunk
===========================

The first 1.2 flow run (``2026-12-27-respin-flow``) read 81.7 ps of ``clk``
skew at SS at the tree and 92.8 ps on the final layout, over the 80 ps
limit. The earliest sink in both was ``spare_8_10_flop_0/CLK`` (212.2 ps at
the tree, 208.8 ps on the final layout), against 224 ps for the earliest
register at the tree.

Cause
-----

A walk up the clock path of each spare flop on the tree database of that
run (placement estimate, SS), made with a script outside the repository:

- 13 of the 72 spare flops sit alone on a clone of their root gate. Twelve
  of those read 238.7 to 256.8 ps, inside the registers' range.
- The clone of ``spare_8_10_flop_0``
  (``u_filter/g_lane[2].u_lane/u_update_gate.u_icg_clone22``) had its clock
  pin on ``clknet_3_6_0_clk``, the net of a level-3 BUFx24 that also drives
  ten leaf buffers. Every other gate read in the walk sits on a leaf net,
  one BUFx12 further down. The clone's clock pin read 195.7 ps, against
  226.7 ps for a clone of the same gate on the leaf net below that BUFx24.

So the skew came from the tree builder, which left one clock gate on a
trunk net, as it had left registers there before. The spare flop was only
the register behind that gate. The three fixes tried in the respin record
changed the spare flop's clock and left the clone on the trunk.

Change
------

``flow/cts.tcl``: the step that moves registers left on a trunk net to the
nearest leaf net of the same clock now moves clock gates too.

Result
------

The tree stage ran again on the placement database of the first 1.2 flow
run, 8 threads, in a scratch folder outside the build (the chain file was
the one that the earlier tree stage had rewritten).

===============================  ================  ================
tree stage, placement estimate   before            after
===============================  ================  ================
moved off a trunk                registers only    2 registers, 1 gate
clk skew, built, SS / FF         81.7 / --         60.8 / 37.8 ps
clk skew, repaired, SS / FF      81.7 / --         59.4 / 36.9 ps
clk insertion, repaired, SS      212.2 to 293.9    234.5 to 293.9 ps
worst clock-pin slew, SS         53.6 ps           53.6 ps
aclk skew, repaired, SS          --                26.9 ps
setup / hold                     +28.1 / +8.2 ps   +28.1 / +8.2 ps
===============================  ================  ================

The moved gate is the clone of ``spare_8_10_flop_0``, now on
``clknet_leaf_15_clk_regs``, 5.9 um from its buffer. Sign-off ``equiv`` on
the new tree database (``--only equiv``, scratch configuration with that
database) passed 6 of 6 items.

Not run: route, ECO and the final layout with this change. Those come with
the next full build.
