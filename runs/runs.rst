Runs
====

Each row is one run of the flow that decided something, and its record is
named in the last column. WNS and TNS are setup at SS (0.63 V, 100 C) with
the constraints' 5% derates and uncertainty, with ideal clocks at placement
and the built tree after it, on placement parasitics up to the clock tree,
global-route parasitics at routing and extracted parasitics at sign-off.
Hold is the worst of SS and FF. Overflow is the global route's, and DRC
the detailed router's violations.

=====  ==========  =========  =========  ===========  =====  ========  =====  ===========  ===================================
date   commit      stage      WNS (ps)   TNS (ps)     hold   overflow  DRC    area (um2)   record
=====  ==========  =========  =========  ===========  =====  ========  =====  ===========  ===================================
12-24  094a940     placement  -672.4     -118,575     --     0 (GR)    --     18,108       2026-12-24-place-first
12-24  55ad849     placement  -407.1     -3,544       --     0 (GR)    --     18,182       2026-12-24-place-repair
12-25  fe8cb26     placement  -51.2      -190.3       --     0 (GR)    --     18,115       2026-12-25-place-rtl-timing
12-25  521d72a     placement  -16.8      -92.2        --     0 (GR)    --     18,114       2026-12-25-place-rtl-timing
12-25  a5c4092     placement  -6.8       -67.8        --     0 (GR)    --     18,127       2026-12-25-place-rtl-timing
12-25  a5c4092     cts        -4.9       -19.3        -6.0   --        --     18,895       2026-12-25-cts-first
12-25  6f555ce     cts        -5.5       -34.3        +5.8   --        --     19,144       2026-12-25-cts-gates
12-25  a829c50     cts        -5.9       -14.8        +8.6   --        --     19,034       2026-12-25-cts-gates
12-25  6ed5002     route      -26.1      -273.4       +7.7   0         0      19,078       2026-12-25-route-first
12-25  6ed5002     sign-off   -25.1      -618.7       -3.5   0         0      19,078       2026-12-25-signoff-first
12-25  7f2fd59     eco        -44.6      -643.5       +5.5   --        0      19,087       2026-12-25-eco
12-25  7f2fd59     sign-off   -44.6      -643.4       +5.5   0         0      19,087       2026-12-25-signoff-eco
12-25  27b0d90     placement  +25.4      0            --     0 (GR)    --     17,516       2026-12-25-closure-place-cts
12-25  27b0d90     cts        +29.7      0            +7.2   --        --     18,398       2026-12-25-closure-place-cts
12-25  27b0d90     route      -10.9      -34.1        +4.3   0         0      18,412       2026-12-25-closure-route
12-25  2ee49c9     cts        +5.7       0            +8.5   --        --     18,390       2026-12-25-power-combined
12-26  2ee49c9     eco        +15.7      0            +8.0   --        0      18,009       2026-12-26-eco-incremental
12-26  b05e6c2     cts        +27.3      0            +8.6   --        --     18,069       2026-12-26-cts-macro-gates
12-26  99172e7     cts        +27.3      0            +8.6   --        --     18,069       2026-12-26-signoff-clean
12-26  99172e7     route      +0.6       0            +7.3   0         0      18,079       2026-12-26-signoff-clean
12-26  99172e7     eco        +12.0      0            +5.8   --        0      18,079       2026-12-26-signoff-clean
12-26  99172e7     sign-off   +12.0      0            +5.5   0         0      18,079       2026-12-26-signoff-clean
12-26  364fe68     sign-off   +12.0      0            +5.5   0         0      18,079       2026-12-26-release-run
12-26  99172e7     cts        +29.2      0            +8.4   --        --     18,032       2026-12-26-cts-register-clone-size
12-26  a9dace0     cts        +16.1      0            +9.0   --        --     17,624       2026-12-26-cts-power
12-26  a9dace0     cts        +2.0       0            +8.0   --        --     17,622       2026-12-26-cts-power
12-26  a9dace0     cts        +28.7      0            +8.9   --        --     17,502       2026-12-26-cts-power
12-26  a9dace0     cts        +6.7       0            +7.6   --        --     17,492       2026-12-26-hold-buffers
12-26  56fbeb0     cts        +26.7      0            +7.6   --        --     17,492       2026-12-26-cts-power
12-26  a9dace0     eco        +8.4       0            +2.2   --        0      17,638       2026-12-26-cts-power
12-26  a9dace0     placement  --         --           --     --        --     --           2026-12-26-lane-regions
12-26  a9dace0     placement  --         --           --     --        --     --           2026-12-26-lane-regions
12-26  ca89b51     cts        +26.7      0            +7.6   --        --     17,492       2026-12-26-clock-slew-eco
12-26  ca89b51     route      +1.0       0            +3.7   0         0      17,496       2026-12-26-clock-slew-eco
12-26  ca89b51     eco        +12.4      0            +0.9   --        0      17,496       2026-12-26-clock-slew-eco
12-26  ca89b51     sign-off   +12.4      0            +0.9   0         0      17,496       2026-12-26-clock-slew-eco
12-27  4700013     eco        +1.6       0            +7.4   --        0      17,507       2026-12-27-clock-gate-median
12-27  4700013     sign-off   +1.6       0            +7.4   0         0      17,507       2026-12-27-clock-gate-median
12-27  bb7ebbb     eco        +1.6       0            +7.5   --        0      17,507       2026-12-27-clock-gate-median
12-27  bb7ebbb     eco        +1.6       0            +7.5   --        0      17,507       2026-12-27-clock-gate-median
12-27  4ead753     sign-off   +1.6       0            +7.5   0         0      17,507       2026-12-27-clock-gate-median
12-27  a5cd8e3     route      +1.0       0            +3.7   0         0      17,496       2026-12-27-release-run-1.1
12-27  a5cd8e3     eco        +1.6       0            +7.5   --        0      17,507       2026-12-27-release-run-1.1
12-27  a5cd8e3     sign-off   +1.6       0            +7.5   0         0      17,507       2026-12-27-release-run-1.1
12-27  de6ffce     cts        +28.3      0            +8.9   --        --     17,515       2026-12-27-tree-gate-sizing-trial
12-27  525e6a9     cts        +27.6      0            +6.4   --        --     16,928       2026-12-27-filter-arithmetic-budget
12-27  525e6a9     cts        +28.0      0            -1.2   --        --     16,804       2026-12-27-filter-arithmetic-budget
12-27  525e6a9     cts        +28.9      0            +8.7   --        --     15,922       2026-12-27-filter-arithmetic-budget
12-27  2e02ed5     cts        +28.2      0            +9.6   --        --     17,507       2026-12-27-tree-gate-sizing
12-27  4af9820     placement  0.0        0            --     0 (GR)    --     17,247       2026-12-27-spare-cells
12-27  4af9820     placement  -1.5       -1.5         --     0 (GR)    --     17,707       2026-12-27-spare-cells
12-27  4af9820     placement  -1.5       -1.5         --     0 (GR)    --     17,582       2026-12-27-spare-cells
12-27  4af9820     cts        +29.6      0            +9.2   --        --     17,621       2026-12-27-spare-cells
12-27  4af9820     cts        +7.8       0            +8.8   --        --     17,936       2026-12-27-spare-cells
12-27  4d4dd5a     placement  -1.5       -1.5         --     0 (GR)    --     17,707       2026-12-27-spare-cells
12-27  4d4dd5a     cts        +8.3       0            +8.4   --        --     18,094       2026-12-27-spare-cells
12-27  346fa4d     final      --         --           --     --        --     17,507       2026-12-27-spare-cells
12-27  0df5ad8     cts        +27.9      0            +8.6   --        --     17,503       2026-12-27-tree-gate-sizing
12-27  fa20b00     placement  +16.4      0            --     0 (GR)    --     17,661       2026-12-27-lane-floorplan
12-27  fa20b00     cts        +27.3      0            +7.6   --        --     18,028       2026-12-27-lane-floorplan
12-27  324c902     placement  -36.3      -211.4       --     0 (GR)    --     17,664       2026-12-27-lane-floorplan
12-27  635e859     placement  +23.9      0            --     0 (GR)    --     17,813       2026-12-27-respin-flow
12-27  635e859     cts        +28.1      0            +8.2   --        --     18,224       2026-12-27-respin-flow
12-27  1b69d1c     cts        +28.1      0            +8.2   --        --     18,224       2026-12-27-respin-flow
12-27  1b69d1c     route      -16.3      -59.1        +6.8   0         0      18,237       2026-12-27-respin-flow
12-27  3058bf5     cts        +27.3      0            +7.6   --        --     18,028       2026-12-27-respin-flow
12-27  3058bf5     cts        +8.3       0            +8.4   --        --     18,094       2026-12-27-respin-flow
12-27  1b69d1c     eco        +13.9      0            +7.0   --        0      18,246       2026-12-27-respin-flow
12-27  5481b66     cts        +28.1      0            +8.2   --        --     18,224       2026-12-27-trunk-gates
12-27  5481b66     placement  -57.3      -120.8       --     0 (GR)    --     17,671       2026-12-27-synthesis-buffers
12-27  5481b66     cts        -53.2      -118.9       +7.4   --        --     18,108       2026-12-27-synthesis-buffers
12-27  5481b66     placement  -10.3      -10.3        --     0 (GR)    --     17,679       2026-12-27-synthesis-buffers
12-27  5481b66     cts        -5.7       -5.7         +2.8   --        --     18,097       2026-12-27-synthesis-buffers
12-28  5481b66     route      -14.0      -50.8        +7.7   0         0      18,239       2026-12-28-respin-candidate
12-28  5481b66     eco        +11.6      0            +8.1   --        0      18,248       2026-12-28-respin-candidate
12-28  5481b66     sign-off   +11.6      0            +3.8   0         0      18,248       2026-12-28-respin-candidate
12-28  5481b66     placement  0.0        0            --     0 (GR)    --     17,815       2026-12-28-band-density
12-28  5481b66     cts        +26.0      0            +7.6   --        --     18,224       2026-12-28-band-density
12-28  9c4ff62     placement  0.0        0            --     0 (GR)    --     17,726       2026-12-28-port-repair-layout
12-28  9c4ff62     cts        +26.8      0            +8.0   --        --     --           2026-12-28-port-repair-layout
12-28  9c4ff62     route      +5.2       0            +6.1   0         0      18,149       2026-12-28-port-repair-layout
12-28  6349b9e     eco        -0.6       --           +5.0   --        0      --           2026-12-28-port-repair-layout
12-29  56bfb8b     eco        +2.0       0            +5.0   --        0      18,155       2026-12-28-port-repair-layout
12-29  56bfb8b     sign-off   +2.0       0            +1.6   0         0      18,155       2026-12-28-port-repair-layout
12-29  f9eba6f     eco        +12.5      0            +5.0   --        0      18,155       2026-12-28-port-repair-layout
12-29  f9eba6f     sign-off   +12.5      0            +1.6   0         0      18,155       2026-12-28-port-repair-layout
=====  ==========  =========  =========  ===========  =====  ========  =====  ===========  ===================================

GR: overflow of the global route estimate made at placement, not kept. The
first row ran the flow of ``55ad849`` without its setup repair, on the RTL
of ``094a940``. The row of ``2ee49c9`` placed without timing-driven
placement, for the power measurement. The ECO row of ``2ee49c9`` tested the
ECO stage of ``d63f36d`` on the routed layout of that tree; the ECO rows
give extracted figures. The row of ``99172e7`` after the release run is a
trial of the clock tree with ICGx2 register clones on the placed database
of ``99172e7``, not taken. The rows of ``a9dace0`` ran variants of the
clock tree of release 1.1 on the same placed database, outside the
repository: gates driving their registers, then with a list of buffer
sizes, with an LVT tree, and with the scan chains reordered before hold
repair kept its setup margin. The tree of ``56fbeb0`` is the one taken.
The ECO row of ``a9dace0`` routed and extracted the first of these
variants, and the two placement rows of ``a9dace0`` are the lane regions,
whose legalization failed. The rows of ``ca89b51`` are its clean build with
the 1.1 tree, whose sign-off run failed only on clock-pin slew. The rows
of ``4700013``, ``bb7ebbb`` and ``4ead753`` ran the ECO and the sign-off on
copies of that build, whose stages up to the route these commits leave
unchanged. The first ``bb7ebbb`` row is the stage's third pass, run by a
driver script outside the repository on the second pass's database of the
``4700013`` run. The second is the whole stage. The ``4ead753`` row is its
sign-off, whose figures ``runs/signoff.csv`` holds. That commit is
``bb7ebbb`` with the clock-slew row removed from the pending list. The
rows of ``a5cd8e3`` are the release run of 1.1, a clean build whose
layout and figures repeat the candidate's. The row of ``de6ffce`` is a
trial of clock gates stepped up at the tree, run outside the repository
on 6 threads from the placed database of ``ca89b51``; its route was
stopped in the detailed route. The three rows of
``525e6a9`` are the filter arithmetic trials, each a patch on that commit
in a copy outside the repository: filter operands of 20 by 23, 20 by 21
and 18 by 18 bits, built to the clock tree for their power runs. The first
ran on 4 threads, the others on the flow's 8. The row of ``2e02ed5`` is
the tree with its gates sized for their load, run alone on 2 threads from
the placed database of the 1.1 release run. The rows of ``4af9820`` are
the first version of the spare-cell islands on the 1.1 netlist and
floorplan, run from the working tree of that commit before its comments
were reworded: the placement with the flow's settings (held to 4 cores),
with the CI setting on 4 threads, the same CI placement without the
islands from a copy of the flow outside the repository, and the trees on 4
threads from the first and from the one without islands. The rows of
``4d4dd5a`` are the second version with the CI setting, placement and tree
on 4 threads. The row of ``346fa4d`` is the decap fill on release 1.1's
ECO database, checked by the sign-off command's deck and LVS rather than
the router.
The row of ``0df5ad8`` is the
same tree with gates split in place of the largest sizes, a patch outside
the repository, not taken.
The rows of ``fa20b00`` are the
release 1.2 lane floorplan, placed and built to the clock tree from release
1.1's synthesized netlist. The placement row of ``324c902`` is a trial on
that commit, with the lane register files moved 8.4 um east, not taken.
The rows of ``635e859`` and ``1b69d1c`` are the first run of the release
1.2 flow on the 1.2 RTL, in the working build at the flow's 8 threads:
placement and the first tree at ``635e859``, the tree with the trunk
register moved and its route at ``1b69d1c``. The rows of
``3058bf5`` are the tree of the lane floorplan trial (1.1's netlist) and
that of the spare-cell record's CI placement, each built again with the
scan reorder fixed, on 4 threads, in their own build folders.
The first row of ``5481b66`` is the tree with gates moved off trunk nets,
on the placement of ``635e859``, which the 1.2 candidate build repeats.
The next four are the trials that remove the mapping script's buffers
before placement (all of them, then all but those below the input ports),
in copies of the repository with ``flow/place.tcl`` patched, not taken.
The rows of 12-28 at ``5481b66`` are the 1.2 candidate build from the tree
on (its placement is the row of ``635e859``), and the trial of lane bands
at 70% density, in a clone with ``flow/floorplan.tcl`` patched.
The rows of ``9c4ff62`` and ``6349b9e`` are the layout of the port-level
repairs (the synthesis of ``9c4ff62``, the ECO stage of ``6349b9e``); its
ECO row is the extracted start of the second pass, whose setup repair
stopped with signal 11, so the stage has no result. The rows of
``56bfb8b`` are the same build's ECO stage again, with setup repaired by
Vt swaps, and its sign-off; a rebuild of ``56bfb8b`` from an empty build
folder repeated them. The rows of ``f9eba6f`` are the ECO stage with the
swaps worked to a 12 ps setup margin, from the rebuild's route, and its
sign-off, whose figures ``runs/signoff.csv`` holds.
