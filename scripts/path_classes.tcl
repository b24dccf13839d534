# DATABASE=placed.odb [CLOCK_TREE=1] openroad -exit -no_init -no_splash -threads 4 scripts/path_classes.tcl
# Worst setup slack at the slow corner of each path class that the
# architecture's timing budget names, on the placement estimate, with ideal
# clocks or (CLOCK_TREE=1) the built tree.
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    puts "FAIL path_classes: no database in DATABASE"
    exit 1
}
read_db $::env(DATABASE)
source [file dirname [info script]]/../flow/common.tcl
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
estimate_parasitics -placement

proc worst {label from to} {
    set arguments {}
    if {$from ne ""} {
        lappend arguments -from $from
    }
    if {$to ne ""} {
        lappend arguments -to $to
    }
    foreach {option objects} [list -from $from -to $to] {
        if {$objects ne "" && ![llength $objects]} {
            puts "FAIL path_classes: class $label has no $option objects"
            exit 1
        }
    }
    set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL path_classes: no path in class $label"
        exit 1
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts [format "class %-22s %8.1f ps  %s -> %s" $label $slack $startpoint $endpoint]
}

# lane classes
# Instance names keep the generate block's escaped brackets, which STA
# patterns do not match, so each class is collected from the database by name.
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_filter/g_lane\\\[(\d+)\\\]\.u_lane/([a-z_0-9]+)} [$inst getName] -> lane head]} {
        foreach {class heads} {
            macro {u_history u_taps}
            read {tap_data history_data}
            accumulator {accumulator_real_sum accumulator_real_carry accumulator_imag_sum accumulator_imag_carry}
            edge {m_real m_imag shift_3}
            gate {u_lane_gate u_update_gate}
        } {
            if {$head in $heads} {
                dict lappend members $lane $class [$inst getName]
            }
        }
    }
}
proc members {lane class} {
    global members
    set names {}
    foreach {name_class name} [dict get $members $lane] {
        if {$name_class eq $class} {
            lappend names $name
        }
    }
    # get_cells splits its argument at spaces, not as a Tcl list
    return [get_cells [join $names " "]]
}
foreach lane [lsort -integer [dict keys $members]] {
    worst "lane$lane macro_read" [members $lane macro] ""
    worst "lane$lane read_to_multiply" [members $lane read] ""
    worst "lane$lane accumulate" "" [members $lane accumulator]
    worst "lane$lane broadcast" "" [members $lane edge]
    set enables {}
    foreach gate [members $lane gate] {
        lappend enables {*}[get_pins -of_objects $gate -filter "name == ENA"]
    }
    worst "lane$lane root_gate_enable" "" $enables
}

# root gates of the other units
worst "basis root_gate_enable" "" [get_pins u_basis/u_gate.u_icg/ENA]
worst "dtd root_gate_enable" "" [get_pins u_dtd/u_clock_gate.u_icg/ENA]
worst "nlms root_gate_enable" "" [get_pins [list u_filter/u_nlms/u_tracker_gate.u_icg/ENA u_filter/u_nlms/u_scaling_gate.u_icg/ENA]]
worst "all" "" ""
