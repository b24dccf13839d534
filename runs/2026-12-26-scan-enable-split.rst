scan_en nets split by location
==============================

On the routed layout of the changed RTL (commit ``2ee49c9``), extraction
put 25 ``SE`` pins over the 320 ps slew limit at SS, all on one ``scan_en``
net::

    u_filter/u_cancel/total_imag_carry[40]$_DFF_P_/SE  320.00  340.77  -20.77 (VIOLATED)
    u_filter/g_lane[1].u_lane/k3_sum_5[1]$_DFF_P_/SE  320.00  338.65  -18.65 (VIOLATED)

The net (``net8422``) has 78 loads in 12.7 x 11.4 um and is driven by a
BUFx24 that repair had inserted. The same pins read 104 ps on the
placement estimate and 340.8 ps extracted. The extracted net has 5.9 kohm of
wire resistance in 196 segments, where the estimate's wire model assumes far
less for a net of that extent. Repair on the extraction (the ECO) found
nothing to change, since its own wire estimate gave the net 104 ps and the
driver was already the largest buffer. 180 nets of the ``scan_en`` tree had
more than 24 loads after the clock tree, and the largest region nets up to
100.

Fix
---

At the clock tree, once the clock gate clones have joined their region's
net, every net of the ``scan_en`` tree with more than 24 loads has its loads
grouped by location (k-means on the load positions, about 18 loads a group)
and each group is put on a BUFx4f at its centre. Repair then sizes the tree
above them. The split is in ``flow/cts.tcl``, since placement is unchanged.

::

    scan_enable: 180 nets over 24 loads split, 705 buffers added

Result
------

Worst ``scan_en`` slew, as the flow reports it at each stage, with
``scan_en`` freed from its case analysis:

==========================  ====================  ====================
stage                       before (2ee49c9)      after
==========================  ====================  ====================
clock tree, SS / FF         153.4 / 154.9 ps      230.3 / 111.7 ps
global route, SS / FF       271.2 / 279.5 ps      250.4 / 123.2 ps
extracted, SS / TT / FF     340.8 ps (25 pins)    229.9 / 152.8 / 115.0 ps
==========================  ====================  ====================

The estimate at SS rose at the clock tree, because the new BUFx4f (RVT)
drivers are slow at SS, while every net is now short.

The extracted figures are those of the clock tree check on the final layout
of the clean build of ``99172e7`` (``2026-12-26-signoff-clean``), the same
in both modes, worst at ``u_filter/g_lane[2].u_lane/accumulator_real_carry[9]$_DFF_P_/SE``
of 11,992 pins. The extracted slew at SS now lies below the global-route
estimate, and 90 ps inside the limit. The sign-off run's electrical check
passed at every corner in both modes.
