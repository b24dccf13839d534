ECO on the routed database
==========================

The first sign-off run (``2026-12-25-signoff-first``) left three misses that
the flow before routing cannot see: setup at SS on extracted parasitics,
hold on one scan input path at FF, and the slew at about 100 clock gate
test-enable pins. ``make eco`` (``flow/eco.tcl``) repairs them on the routed
database, and ``make final`` now fills the ECO's database.

The stage reads the routed layout's parasitics, extracted by
``flow/extract.tcl`` in a session of its own, at both corners. Its starting
figures equal the sign-off run's:

::

    eco start
    worst slack max -25.1
    worst slack min -2.7
    tns max -618.7

Repair
------

``repair_design`` runs with ``scan_en`` free of its case analysis, so the
test-enable nets are seen, and with a 10% slew and capacitance margin.
Setup repair may now resize ``SDFH`` flops (every earlier repair barred all
``SDF*`` cells, which kept the worst path's ``SDFHx1`` at 21 fF). Hold repair
runs with ``scan_en`` free as well, so that the paths into ``SI`` are
repaired. Only the new and resized cells are legalised; the other 127,064
cells are locked around ``detailed_placement``.

=======================  =========================================
step                     result
=======================  =========================================
slew and capacitance     42 nets found, 9 cells resized, 63 buffers
setup, 5 ps margin       109 endpoints, 72 cells resized (69 up), 13 pin swaps, WNS +5.1 ps
hold, 8 ps margin        28 endpoints, 28 buffers, WNS +8.0 ps
=======================  =========================================

The repair is the same in every attempt below; only the rerouting changed.

Rerouting
---------

==  ====================================================  ===========================================
#   wires destroyed before the detailed route              result
==  ====================================================  ===========================================
1   nets of moved cells only, extraction in the session    1,692,893 violations 30% into the first pass
2   nets whose pins changed or moved (306 wires)           ``DRT-1231`` on an untouched flop's ``SE`` pin
3   also every net on a changed run of abutting cells      the same ``DRT-1231``; after destroying that
    (991 wires), one more net on ``DRT-1231``               net, 1,199 violations, unchanged for 60 passes
4   every signal wire, guides kept                         see below
==  ====================================================  ===========================================

1. Extraction drops the router's patches from the wires that it reads, so
   every net looked broken to the router that followed it in the same
   session. The extraction now runs in its own session.

2. The ``SE`` pin of ``u_filter/g_lane[2].u_lane/k2_carry_5[19]$_DFF_P_``
   has no access point inside the worklet that reroutes its net. The flop,
   its neighbours and its nets are unchanged by the ECO. The stage now
   destroys the wires of each such pin's net and routes again (at most six
   attempts).

3. Every one of the 1,199 violations (608 shorts, 442 end-of-line
   keep-outs, 70 spacing, the rest cut rules; on M2 to M6, spread over the
   block) has a rerouted net as one of its sources, and most have a kept
   wire as the other. The stage passed this layout on without failing,
   which it now does on any routing violation.

The fourth attempt routes every signal wire again on the guides, which is
the route stage's detailed route on the repaired placement, and sets the
route stage's layers (M2 to M7, clocks M4 to M7) for the incremental global
route, which the first three attempts left at the default.

Result
------

The fourth attempt, in the clean checkout of ``7f2fd59`` on 8 threads,
routed clean in eight passes (50,097, 11,587, 9,564, 361 violations, then
down to 0) in 100 minutes, close to the route stage's own passes (49,497,
11,404, 9,695, 386). Extracted again, the layout is worse in setup than
before the ECO:

::

    eco end
    worst slack max -44.6
    worst slack min 5.5
    tns max -643.5

    u_filter/g_lane[2].u_lane/k3_sum_5[26]$_DFF_P_/D  1150.16  1194.78  -44.62 (VIOLATED)
    u_filter/g_lane[1].u_lane/_9360__clone5/SE  320.00  339.05  -19.05 (VIOLATED)

===========================  ==========  ==========
figure (SS, extracted)       before      after
===========================  ==========  ==========
setup WNS                    -25.1 ps    -44.6 ps
setup TNS                    -618.7 ps   -643.5 ps
hold WNS (SS and FF)         -2.7 ps     +5.5 ps
slew violations              100 pins    10 pins
cell area                    19,078 um2  19,087 um2
===========================  ==========  ==========

Hold and most slew misses are mended. Setup is not: the repair closed
setup on the old wires, and a new detailed route of every net moves the
parasitics of the critical paths by tens of picoseconds (the worst path now
ends in lane 2, not in the detector). The ten remaining slew misses are
test-enable pins of lane 1's clock gate clones, which the first
``repair_design`` had brought under the limit less its 10% margin on the
old wires.

A stage that reroutes every net therefore needs a second repair on its own
extraction, followed by a route that keeps the wires of unchanged nets. The
third attempt's incremental route is the one to take up again, now with the
route stage's layers set for its global route, which it lacked.
