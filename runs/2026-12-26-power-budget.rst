Power budget for release 1.1
============================

Release 1.0 reads 50.70 mW of standard-cell power at full load and
38.22 mW with adaptation frozen, 75.4% against the specification's 70%
(``2026-12-26-power-release``). This record sets out what a saving must
do to reach the target, and what each candidate of the physical design
can give, before any run is made for it. The figures are the release
layout's own: the per-instance power of the three runs that
``make power-breakdown`` wrote for the release layout, summed by cell
role over ``final.odb`` of the clean build of ``99172e7``.

The condition
-------------

A saving of ``Sw`` at full load and ``Sf`` when frozen meets the target
when ``38.22 - Sf <= 0.70 x (50.70 - Sw)``, that is when
``Sf - 0.70 Sw >= 2.73 mW``.

- A saving that comes off both runs alike (``Sf = Sw``) must reach
  9.1 mW.
- A saving that comes off the frozen run in a share ``r`` of its
  full-load part (``Sf = r Sw``) must reach ``2.73 / (r - 0.70)`` at full
  load. A part that runs in both states but is partly gated in frozen has
  ``r`` between 0.70 and 1, and the needed saving grows fast as ``r``
  falls. At ``r = 0.80`` it is 27 mW.
- A saving in the parts that only adaptation uses (``r`` near 0) moves the
  ratio the wrong way, since full load falls and frozen does not.

Candidates from the breakdown
-----------------------------

Each row is what the part takes now, in mW at TT, and the frozen ratio if
it took nothing at all, with everything else unchanged.

================================  ======  ==========  ========  ======  ===========
part (release layout)             cells   full load   frozen    ``r``   frozen if 0
================================  ======  ==========  ========  ======  ===========
clock buffers below the gates     1,771   11.65       8.72      0.75    75.5%
clock buffers above the gates     198     2.68        2.68      1.00    74.0%
clock gates                       550     1.68        1.40      0.83    75.2%
hold buffers (``hold*``)          2,174   0.19        0.11      0.58    75.4%
lane read registers               3 x 92  0.82        0.78      0.95    75.0%
all five                                  17.02       13.69             73.3%
================================  ======  ==========  ========  ======  ===========

The five parts that the physical design owns take 17.0 mW at full load,
a third of it, but even at zero they leave frozen power at 73.3%. The
largest, the buffers below the gates, clock the lanes' update sections
at full load and not when frozen, so they fall in nearly the same
proportion in both runs. Only the tree above the gates, the read
registers and the wires of logic that runs in both states give ``r``
near 1.

Parts that run alike in both states and would carry the target are in
the logic: the lane multipliers and pre-adders (12.9 and 12.7 mW), the
detector (5.7 mW), the carry-save accumulators (3.2 mW) and the basis
generator (2.5 mW). After the clock-tree change of attempt 1 below, which
is estimated to take full load to about 39.5 mW and frozen to about
30 mW, such parts would still have to give up 7.8 mW, 60% of the
multipliers' power. The three attempts of release 1.0 worked on those
parts in the RTL and took 1.0 mW off them.

What the attempts can reach
---------------------------

=====  ====================================  ==================================  =================
no.    attempt                               estimate, full load / frozen         frozen after
=====  ====================================  ==================================  =================
1      clock tree built for power: gates     -10 to -11 / -7.5 to -8.5 mW         about 75%
       drive their registers, smaller trunk
2      hold buffers traced to their cause    -0.1 / -0.1 mW                       75%
3      lane floorplan                        -0.5 to -1.0 / -0.5 to -1.0 mW       about 74.5%
=====  ====================================  ==================================  =================

The target is out of reach of the physical design alone. The three
attempts go ahead for full-load power, which attempt 1 lowers by about a
fifth, and for the timing and hold results that they bring. Frozen power
is expected to stay in the pending list, with its best figure and this
budget as its limit.

Power script
------------

For 1.1, ``scripts/power_runs.py`` reads its targets and its annotation
floor from ``signoff/targets.toml`` instead of its own constants, and
measures as before. It was run again on the release layout (``final.odb``
and the hand-off netlist of the clean build of ``99172e7``) and gave the
release figures exactly::

    power_full_mw 50.704
    power_idle_mw 5.243
    power_frozen_mw 38.221
    idle_power_pct 10.3
    frozen_power_pct 75.4
    activity_pins_pct 99.1

``scripts/power_breakdown.py`` was not changed.
