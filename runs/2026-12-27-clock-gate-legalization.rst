Clock gates resized by the ECO: where they moved, and what the tree read
========================================================================

The ECO of release 1.1 resized 37 clock gates for clock-pin slew and
moved one (``runs/2026-12-27-clock-gate-median.rst``). This record reads
the databases of that run again, to find where the moved gate came from
and whether the tree stage could have sized the gates itself. No flow
file changed. Two OpenROAD scripts outside the repository read the
databases and the extraction of the ``bb7ebbb`` ECO run (the copy of the
clean build of ``ca89b51``).

Where the lane 2 gate came from
-------------------------------

``u_filter/g_lane[2].u_lane/_9706_`` has 39 registers, between x 83.2 and
94.8 um and y 113.1 and 123.1 um. Their mean is (88.71, 118.56) um and
their median (88.78, 118.53) um.

================  ====================  ===========  ==============================
database          gate location, um     gate         note
================  ====================  ===========  ==============================
placed            (92.66, 112.32)       ICGx1 (RVT)  46 registers, before the split
clock tree        (88.72, 118.80)       ICGx5        set at its group's centre
routed            (88.72, 118.80)       ICGx5        65.5 ps at SS, extracted
ECO pass 1        (94.12, 112.32)       ICGx6p67DC   resized, moved 11.9 um
ECO pass 2        (94.12, 112.32)       ICGx8DC      resized, 68.4 ps at SS
ECO pass 3        (88.16, 118.53)       ICGx8DC      moved to the median
================  ====================  ===========  ==============================

The tree stage had set the gate at the centre of its registers. It was
the ECO's first pass that moved it: the larger gate did not fit at its
old place, and legalization, with every unchanged cell held, put it
11.9 um away at a corner of the registers' box. The release notes of the
candidate had said that the tree stage leaves a synthesized gate where
placement put it. That was wrong, and the notes now say what happened.

Gates moved by their resizing
-----------------------------

Locations and masters of every clock gate, compared between the routed
database and each pass of the ECO:

=====  =============  ===============  ===============  ===========
pass   gates resized  moved over 2 um  moved over 5 um  largest move
=====  =============  ===============  ===============  ===========
1      34             21               13               12.3 um
2      3              1                1                15.8 um
=====  =============  ===============  ===============  ===========

Over the 37 resizes the median move was 4.2 um; 8 gates stayed where they
were. A move away from the registers lengthens the gate's net, which is
what the resize was meant to drive. The stage of ``bb7ebbb`` frees the
neighbours only of a gate that it moves to its median, not of a resized
gate.

What the tree read for those gates
----------------------------------

Worst clock-pin slew of each gate's registers at SS, for the 550 gates
with registers on the routed database before the ECO, once with the
placement estimate that the tree stage uses and once with the extraction
of the routed layout:

- Extracted over estimated: median 1.02, from 0.92 to 1.31.
- 34 gates read more than the ECO's 62 ps bound once extracted. With the
  estimate they read 53.5 to 68.2 ps.
- Gates over an estimated bound, and how many of the 34 they hold:

  ==============  =====  ============  ======
  estimate over   gates  of the 34     missed
  ==============  =====  ============  ======
  50 ps           164    34            0
  53 ps           107    34            0
  55 ps           79     33            1
  60 ps           20     19            15
  ==============  =====  ============  ======

The tree stage sizes a gate by its register count alone (ICGx2 up to 8,
ICGx3 up to 20, ICGx4 up to 30, ICGx5 above). A step up at the tree stage
for every gate that the estimate gives more than 53 ps would have
resized 107 gates, the 34 among them, before the route. Whether the ECO
would then have found nothing to repair was not tried, and the clock
power of the 73 further resized gates was not measured.

Not done in release 1.1
-----------------------

Either change moves every cell from the tree on, and so the layout that
has passed sign-off. Release 1.1 keeps the flow of its release run:

- The tree stage upsizes each gate whose registers read more than an
  estimated bound (53 ps at SS on this layout) after the tree is built.
- The ECO frees the neighbours of a resized gate as well, so that
  legalization keeps it near its place.
