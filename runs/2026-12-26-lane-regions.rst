Lane regions
============

In release 1.0's placement, lane 0's logic lies about 100 um east of its
history and tap register files, and lane 2 is split into two regions
(the placement picture of release 1.1). The plan gives each lane a band
of the centre column with its macros at the band's west end. This attempt held each
lane's cells to its band, to shorten the lanes' read buses and the wires
inside each lane.

Change tried
------------

``flow/floorplan.tcl`` made one region a lane (``odb::dbRegion_create``,
type INCLUSIVE) across the lane's band, from 2 um east of its macros, and a
group with every cell whose name lies under that lane (17,304 cells each).
Placement ran as in the flow, timing-driven, on 8 threads, from the same
netlist as 1.0. The change is not in the repository.

Runs
----

==========================  ===============================  ==============================================
run                         region                           result
==========================  ===============================  ==============================================
first                       95 x 50.8 um a lane              detailed placement failed on 1,314 cells
second                      84 x 50.8 um a lane (72% of      detailed placement failed on 312 cells
                            the lane's padded cells), and
                            repair buffers joined to the
                            lane whose cells they serve
==========================  ===============================  ==============================================

The placer of this OpenROAD treats each region as a fence of its own: the
top level saw the three regions as fixed area and was filled to 69.5% of
what remained (``GPL-0019``), against 62.3% for the whole core without
regions. In the first run the buffers that repair added for the lanes
belong to no group, and 1,314 of them, mostly ``load_slew`` and ``wire``
buffers, found no legal site outside the regions (``DPL-0034``). In the
second run those buffers joined their lane's group, and 312 cells still
failed: 89 port buffers of the AXI4-Lite and cleaned uplink pins, whose
pins lie beyond lane 2's region at the north edge, 140 lane cells, and 83
other cells, most of them buffers that timing-driven placement had added
in the sweep and the detector.
A third run would need regions clear of the core's edges and of the pins,
and a group for every buffer that later stages add.

What it could give
------------------

The read buses do not carry the saving that the attempt was meant for.
On the release layout the memory outputs of lanes 0, 1 and 2 span 4,089,
477 and 1,199 um of wire (half-perimeter), but the memories drive those
wires and count at their fixed figures, outside standard-cell power. The
46 registers that take each lane's read data, and the wires that they
drive (319 to 515 um a lane), take 0.11 mW a lane at full load and about
the same when frozen. A lane floorplan would shorten the wires inside the
multipliers too, which the breakdown does not separate, but the whole
attempt stays below 1 mW and comes off both runs alike
(``2026-12-26-power-budget``).

The attempt was stopped after the second run. Release 1.1 keeps the
placement of 1.0.
