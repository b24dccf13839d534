set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_db $out/routed.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

proc report_corners {stage} {
    puts "$stage"
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# extracted parasitics of the routed layout
foreach corner {slow fast} {
    read_spef -corner $corner $reports/routed.spef
}
report_corners "eco start"

# Pin access is chosen for each run of abutting cells in a row, so a cell
# that is added, resized or moved changes the access points of its whole run.
# The wires of every net on such a run are routed again, since one left in
# place can end on a point that is no longer an access point (DRT-1231).
proc abutting_runs {block} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set runs [dict create]
    dict for {y cells} $rows {
        set members {}
        set edge ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right name
            if {$left ne $edge && $members ne ""} {
                foreach member $members {
                    dict set runs $member $members
                }
                set members {}
            }
            lappend members $name
            set edge $right
        }
        foreach member $members {
            dict set runs $member $members
        }
    }
    return $runs
}

# placement, pins and runs before repair
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set runs_before [abutting_runs $block]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set connected([$net getName]) [lsort $pins]
}

# repair
# The clock gate clones made before the tree hang their test enables on the
# scan_en buffers of placement, so scan_en is freed for the electrical repair.
# It stays free for hold, so that the shift paths into SI are repaired too.
# SDFH flops may be resized here, since a single SDFHx1 drove 21 fF at the
# head of the worst path.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10000 \
    -setup_margin 5 -max_utilization 72
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -max_utilization 72
set_case_analysis 0 [get_ports scan_en]

# only new and resized cells move in legalisation
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $kept] cells held in place"

# the wires of every net on a changed run of cells, and of every net whose
# pins changed
set runs_after [abutting_runs $block]
array set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed($name)]
        || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed($name) 1
    }
    unset -nocomplain placed($name)
}
foreach name [array names placed] {
    set changed($name) 1
}
array set rerouted {}
foreach name [array names changed] {
    foreach runs [list $runs_before $runs_after] {
        if {[dict exists $runs $name]} {
            foreach member [dict get $runs $name] {
                set rerouted($member) 1
            }
        }
    }
}
array set touched {}
foreach name [array names rerouted] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set touched([$net getName]) $net
        }
    }
}
puts "eco: [array size changed] cells changed, [array size rerouted] cells on their runs"
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![info exists connected($name)] || $connected($name) ne [lsort $pins]} {
        set touched($name) $net
    }
}
set destroyed 0
foreach name [array names touched] {
    set wire [$touched($name) getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [array size touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $out/eco_placed.odb

# detailed route of the touched nets
# The route can stop on a pin of an untouched net whose access points all lie
# outside the worklet that reroutes the net (DRT-1231). The wires of each such
# pin's net are destroyed and the route starts again.
set log $::env(ECO_LOG)
for {set attempt 1} {1} {incr attempt} {
    set offset [file size $log]
    if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
        -droute_end_iter 64} message]} {
        break
    }
    set handle [open $log]
    seek $handle $offset
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$pins eq "" || $attempt == 6} {
        error "eco: detailed route stopped: $message"
    }
    foreach {match pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        odb::dbWire_destroy [$net getWire]
        puts "eco: attempt $attempt stopped at $pin, wires of [$net getName] destroyed"
    }
}
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/eco.odb

# timing of the repaired layout, extracted again once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco.spef
}
report_corners "eco end"
report_design_area
