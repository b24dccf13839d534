First routing
=============

``make route`` ran on 12 threads from the SLVT clock tree of ``7df3741``.
The run that ``2026-12-25-signoff-first`` describes repeated it on 14
threads with the same figures at every step.

Global route and repair
-----------------------

Global routing on M2 to M7 (0.25 adjustment) left no overflow, at 28% of
the derated resources (M2 52%, M3 41%). Setup on global-route parasitics
read far worse than on the placement estimate, and repair at SS and FF on
those parasitics recovered most of it:

==================  ======================  ======================
figure              after global route      after repair
==================  ======================  ======================
setup WNS at SS     -75.3 ps                -26.1 ps
setup TNS           -6,103.5 ps             -273.4 ps
hold, worst corner  +5.3 ps                 +7.7 ps
overflow            0                       0
==================  ======================  ======================

Detailed route
--------------

The router started from 49,497 violations, most of them end-of-line
keep-out on M2 (19,659), and reached none after seven iterations:

=========  ===========
iteration  violations
=========  ===========
0          49,497
2          9,695
3          386
6          1
7          0
=========  ===========

It took 60 minutes (10.7 h of CPU) with a peak of 24.7 GB, for 1,421,937
vias and, among the upper layers, 195,773 um on M4, 41,396 um on M5,
30,239 um on M6 and 2,037 um on M7.

The run then stopped at the fill step, ``[ERROR DPL-0050] No fillers found
for LVTN``: rows that hold LVT cells need LVT fill, and only RVT fill was
named. The database had not been written, so the route was lost. The stage
now writes ``routed.odb`` as soon as detailed routing ends, and fill moved to
``make final`` with the fill cells of all three threshold voltages; on the
clock-tree database that fill placed 460,922 cells with a legal placement.
