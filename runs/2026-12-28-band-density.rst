Lane bands at 70% density (trial)
=================================

The 1.2 candidate (``2026-12-28-respin-candidate``) reads 75.7% frozen
power against 1.1's 75.1%, with 22% more routed wire, most of it in the
lanes' multipliers, the detector's dot products and the basis multiplier.
``flow/floorplan.tcl`` sizes each lane's band for the lane's share of the
free core area, so that every lane is placed at the core's density: 52% of
its band, 103.6 um wide. The placer's own target is 75%. Global placement
spreads a lane over the whole band, so each lane's nets are longer than
they need be, and those of the multipliers run in every state but idle.

Change tried
------------

Each band is sized for its lane's cell area at 70%, below the placer's
target of 75% so that the padded cells still fit: 77.4 um wide, from the
same west edge, with the same height
(``2026-12-28-band-density.patch``, against ``5481b66``). Nothing else
changes. The east end of the bands moves from 173.7 to 147.5 um, and the
column east of them, where the normalizer and the cancel unit stand, is
that much wider.

It ran in a clone of ``5481b66`` with the patch, from the synthesis of the
working build (whose inputs it does not change), 8 threads: ``make cts``,
then ``make power-cts`` on the tree database, then ``make signoff
SIGNOFF_FLAGS=--record``.

Placement and tree
------------------

=========================================  ==================  ==================
figure                                     candidate (52%)     bands at 70%
=========================================  ==================  ==================
setup at placement, SS (ideal clocks)      +23.9 ps            0.0 ps, met
setup / hold at the tree                   +28.1 / +8.2 ps     +26.0 / +7.6 ps
clk skew at the tree, SS / FF              59.4 / 36.9 ps      65.0 / 44.0 ps
worst clock-pin slew at the tree, SS       53.6 ps             55.6 ps
``scan_en`` slew at the tree, SS           227.3 ps            260.9 ps
area at placement / tree                   17,813 / 18,224     17,815 / 18,224
lane read registers, farthest              19.5 to 25.6 um     12.1 to 17.9 um
lane area in its largest piece             99.7 to 99.8%       99.7 to 99.8%
spare cells, each kind within              22.2 um             21.8 um
utilization with / without spares          54.36 / 53.98%      54.37 / 53.99%
full load, tree (TT, placement estimate)   40.717 mW           40.506 mW
idle                                       4.004 mW (9.8%)     3.856 mW (9.5%)
frozen                                     30.816 mW (75.7%)   30.444 mW (75.2%)
=========================================  ==================  ==================

The floorplan check and the spare check (``scripts/check_floorplan.py``,
``scripts/check_spares.py``) pass on the new placement. Frozen power falls
by 0.37 mW and full load by 0.21 mW: in frozen operation the lanes take
0.03, 0.10 and 0.17 mW less, the detector 0.06 mW less and the clock
trunk 0.08 mW less, while the basis takes 0.07 mW more. At 75.2% (75.16%)
the tree is just over the 1.1 figure. From tree to sign-off the ratio
went from 75.14% to 75.08% in 1.1, and from 75.68% to 75.70% in the 1.2
candidate.

Full build
----------

Not finished when this record was written:

- Route: setup -1.0 ps and hold +7.6 ps after repair on global-route
  parasitics (candidate: -14.0 and +7.7 ps). The detailed route converges
  more slowly than the candidate's: 47,223 violations after its first
  iteration (candidate: 39,051) and 12,311 after the second (7,833). It
  reached no violation in its 41st iteration, and the stage ended 2 hours
  8 minutes after it began (the candidate's: about an hour).
- Routed wire: 728,562 um, against the candidate's 713,936 um. The denser
  bands shortened the lanes' nets at placement, but the routed layout has
  more wire, not less, so the tree's power estimate may not hold once
  routed.
- Power on the routed databases before the ECO, extracted, TT, the
  own power runs (``scripts/power_runs.tcl`` and ``scripts/power_runs.py``
  on a copy of each ``routed.odb``, outside the build): candidate 41.184 /
  3.943 / 31.172 mW (idle 9.6%, frozen 75.69%); bands at 70% 41.467 /
  3.836 / 31.127 mW (idle 9.3%, frozen 75.06%). 1.1's sign-off figure is
  75.09%. Full load rose by 0.28 mW and frozen power fell by 0.05 mW, so
  the ratio falls, but the margin to 1.1 is 0.03 points.
- The ECO started from -38.7 ps of setup and +2.6 ps of hold on extracted
  parasitics (candidate: -13.1 and -2.4 ps), with 27 setup and 30 slew
  violations and two clock gates over the slew bound; its first route
  attempt stopped on DRT-1231. The fill and the sign-off run had not
  started.

CI
--

``.ci/run`` in a clean clone of ``e5c55db`` with the patch applied, empty
``HOME``: passed in 16 min 55 s. On CI's placement (not timing-driven, 6
threads) the floorplan check passes, with each lane 99.7 to 99.8% in one
piece and its read registers within 13.8 to 18.9 um, and so do the spare
check and each check's refusal of its broken input.
