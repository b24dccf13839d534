Synthesis buffers removed before placement (trial, not taken)
==============================================================

Frozen power on the 1.2 tree reads 75.7% of full load, against 75.1% in
release 1.1, which the release must keep. Full load less frozen power is
about 9.9 mW in both releases, so the ratio follows full load alone: at
9.9 mW, 75.1% needs full load at or below about 39.8 mW, 0.96 mW under
the 1.2 tree's 40.72 mW, saved in logic that runs in both states.

Reason for the trial
--------------------

The power by instance at two trees (1.1 with the tree-stage gate sizing,
``de6ffce``, 40.07 mW and 75.2%, ``2026-12-27-tree-gate-sizing-trial``;
1.2: ``2026-12-27-respin-flow``), summed by the
lanes' sub-units with a script outside the repository, puts most of the
rise in the lanes' Karatsuba multipliers (``u_k1`` to ``u_k3``): 1.2 keeps
6,765 cells in the three lanes' ``u_k1``, about as many as synthesis gives
(3 x 2,257), where 1.1 kept 6,283 of 3 x 2,230, since its setup repair
had removed about 400 of the mapping script's buffers. The 1.2 placement
met its guard band without that repair. The netlist holds 8,561 buffers
from the mapping script, 7.6% of its cells.

Change tried
------------

Two versions of ``flow/place.tcl`` in copies of the repository at
``5481b66``, from the synthesis, floorplan and grid of the working build,
8 threads, each through placement, the tree and the power runs on the
tree database (``make cts``, ``make power-cts``):

- B: ``remove_buffers`` before global placement.
- B2: the same, except for the 98 buffers below the input ports
  (``2026-12-27-synthesis-buffers-trial.patch``, against ``5481b66``).

Result
------

=============================  ==============  ==============  ==============
tree database, TT, placement   flow (A)        B               B2
=============================  ==============  ==============  ==============
buffers removed                0               8,561           8,463
setup at placement, SS         +23.9 ps        -57.3 ps        -10.3 ps
setup / hold at the tree       +28.1 / +8.2    -53.2 / +7.4    -5.7 / +2.8 ps
clk skew at the tree, SS       59.4 ps         67.5 ps         52.6 ps
area at the tree               18,224 um2      18,108 um2      18,097 um2
full load                      40.717 mW       40.263 mW       40.156 mW
idle                           4.004 mW        4.137 mW        4.014 mW
frozen                         30.816 mW       30.528 mW       30.434 mW
frozen / full load             75.7%           75.8%           75.8%
=============================  ==============  ==============  ==============

A is the flow's own tree database of the 1.2 candidate build, with the
same power runs outside the build. In B, the worst paths ran from
``rst_n`` to the three ``tready`` outputs, behind the repair buffers of
the reset fanout, and repair left them 53 ps short. B2 keeps the buffers
below the ports and misses by 5.7 ps on other paths.

Without the mapping script's buffers, repair put back about half as many
(4,152 in B's electrical repair). Full load fell by 0.45 to 0.56 mW, but
frozen power by only 0.29 to 0.38 mW: most of the saving fell on the
update path, which stops in frozen operation. The ratio rose to 75.8% in
both.

Decision
--------

Not taken. Neither version lowers the frozen ratio, and both lose setup
margin at the tree. The flow keeps the mapping script's buffers.
