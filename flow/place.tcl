set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_db $out/pdn.odb
source [file dirname [info script]]/common.tcl
read_sdc $::env(SDC)

# SLVT is kept for setup repair, within the specification's share
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global placement, each lane in its band
# The timing-driven iterations only weight nets and keep no buffers, because
# the placer puts every new cell outside the bands, however far from the
# lane cells that it serves.
set placement_options {-density 0.75 -pad_left 1 -pad_right 1}
if {$::env(TIMING_DRIVEN)} {
    lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$placement_options

# The bands are removed before any cell is added, so that spare, scan, tie,
# port, repair, tree and hold cells are placed anywhere and legalization
# needs no group. Legalization keeps each lane where global placement put it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
source [file dirname [info script]]/spares.tcl

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable.tcl
build_scan_enable_tree

# one tie cell for each constant pin, beside the pin
# Synthesis leaves one tie cell for each constant, and one in the basis
# multiplier drives 317 pins.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan_en is held constant in both modes, which would leave its net to every
# scan flop and clock gate unbuffered, so it is freed for the electrical repair.
# Slew and capacitance are repaired to 15% inside their limits, since routing
# and the clock gate clones add load later.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# setup repair on the placed estimate, to a guard band
# Setup read 70 ps worse on global-route parasitics than on this estimate
# after the tree, and repair at global route recovered all but 20 ps of it
# (runs/2026-12-25-route-first.rst), so paths are repaired to 30 ps here.
# The repair may swap to SLVT and upsize scan flops, whose x1 drive started
# the worst paths.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -max_passes 10000 \
    -setup_margin 30 -max_utilization 70

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $out/placed.odb

# timing at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/place_setup.rpt
report_wns -digits 1
report_tns -digits 1
report_scan_enable_slew placement

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/place_check_setup.rpt
set check [open $reports/place_check_setup.rpt]
set check_text [read $check]
close $check
if {[string trim $check_text] ne ""} {
    puts $check_text
    error "place: check_setup reports unconstrained endpoints or other faults"
}

# congestion from a global route that is not kept
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/place_congestion_gcells.rpt
report_design_area
