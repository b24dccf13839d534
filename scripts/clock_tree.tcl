# DATABASE=ODB openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree.tcl
# Slow views come from LIB_DIR, typical ones from TYPICAL_LIB_DIR and fast
# ones from FAST_LIB_DIR. The memories have one view, read into every corner.
set macro_clock_terms {clk rclk wclk}

proc fail {reason} {
    puts "FAIL clock_tree: $reason"
    exit 1
}

proc variable_of {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# the late arrival at a pin for each corner, with the clock that reaches it
proc pin_arrivals {pin} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
            dict set arrivals $corner $clock [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    return $arrivals
}

proc pin_slew {pin corner} {
    set worst 0.0
    set scenes [sta::find_scenes $corner]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {![string is double -strict $slew]} {
                fail "no slew at [get_full_name $pin] in corner $corner"
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

set status [catch {
    source [file join [file dirname [info script]] targets.tcl]
    set skew_limit [target_value clock_tree clock_skew_max_ps]
    foreach clock {clk aclk} {
        dict set insertion_limits $clock [target_value clock_tree clock_insertion_${clock}_max_ps]
    }

    set database [variable_of DATABASE]
    set sdc [variable_of SDC [file join [file dirname [info script]] .. constraints pimc.sdc]]
    set platform [variable_of FLOW_HOME]/platforms/asap7
    foreach path [list $database $sdc $platform/rcx_patterns.rules] {
        if {![file isfile $path]} {
            fail "no file $path"
        }
    }

    # views by corner
    set corner_dirs [dict create \
        ss [variable_of LIB_DIR] \
        tt [variable_of TYPICAL_LIB_DIR] \
        ff [variable_of FAST_LIB_DIR]]
    dict for {corner dir} $corner_dirs {
        set cells [glob -nocomplain $dir/asap7sc7p5t_*.lib]
        if {![llength $cells]} {
            fail "no cell views in $dir"
        }
        foreach lib $cells {
            if {![string match "*_[string toupper $corner]_*" [file tail $lib]]} {
                fail "[file tail $lib] in $dir is no [string toupper $corner] view"
            }
        }
        dict set corner_views $corner [lsort $cells]
    }
    set macro_views [lsort [glob -nocomplain [dict get $corner_dirs ss]/fake*.lib]]
    if {![llength $macro_views]} {
        fail "no memory views in [dict get $corner_dirs ss]"
    }

    read_db $database
    set block [ord::get_db_block]
    define_corners {*}[dict keys $corner_dirs]
    suppress_message STA 1212
    dict for {corner views} $corner_views {
        foreach lib [concat $views $macro_views] {
            read_liberty -corner $corner $lib
        }
    }

    set ::clock_tree_built 1
    set ::env(PIMC_MODE) func
    read_sdc $sdc

    # pins of the trees: buffers, gates and sinks
    set tree_pins {}
    set tree_nets {}
    foreach clock {clk aclk} {
        set pending [get_nets [[[$block findBTerm $clock] getNet] getName]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend tree_nets [[sta::sta_to_db_net $net] getName]
            foreach pin [get_pins -of_objects $net] {
                lappend tree_pins $pin
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        set output_net [get_nets -of_objects $output]
                        if {$output_net ne "NULL"} {
                            lappend pending $output_net
                        }
                    }
                }
            }
        }
    }

    # parasitics
    # A database without wires is measured on the placement estimate that the
    # flow uses for its trees, clock wires on M5. Of a routed one only the
    # nets of the trees are annotated, since no other net's parasitics enter
    # a clock arrival or a clock slew.
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics placement_estimate
    } elseif {[design_is_routed]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        # write_spef -nets crashed on this netlist's names, so every net is written
        set spef [file tempfile spef_path clock_tree.spef]
        close $spef
        write_spef $spef_path
        foreach corner [dict keys $corner_dirs] {
            read_spef -corner $corner $spef_path
        }
        file delete $spef_path
        set parasitics extracted
    } else {
        fail "$database is only partly routed"
    }
    puts "clock_parasitics $parasitics"
    sta::worst_slack_cmd max

    # sinks: register clock pins and the memories' clock pins
    set added 0
    foreach clock {clk aclk} {
        dict set sinks $clock [all_registers -clock $clock -edge_triggered -clock_pins]
    }
    foreach inst [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni $macro_clock_terms} {
                continue
            }
            set reached [get_property $pin clocks]
            if {[llength $reached] != 1} {
                fail "memory clock pin [get_full_name $pin] is reached by [llength $reached] clocks"
            }
            set clock [get_name $reached]
            if {[lsearch -exact [dict get $sinks $clock] $pin] < 0} {
                dict lappend sinks $clock $pin
                incr added
            }
        }
    }
    set registers [llength [all_registers -edge_triggered -clock_pins]]
    set untimed [expr {$registers + $added - [llength [concat {*}[dict values $sinks]]]}]
    if {$untimed} {
        fail "$untimed register clock pins are reached by neither clock"
    }

    # every net of the trees must carry parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string match " *" $line]} {
            dict set unannotated [string trim $line] 1
        }
    }
    foreach pin $tree_pins {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            fail "the clock net driven by [get_full_name $pin] has no parasitics"
        }
    }

    # insertion at every sink
    # The clock ports have no source latency, so the arrival at a sink is its
    # insertion delay, with the constraints' late derate.
    set failures {}
    foreach clock {clk aclk} {
        foreach pin [dict get $sinks $clock] {
            set arrivals [pin_arrivals $pin]
            foreach corner [dict keys $corner_dirs] {
                if {![dict exists $arrivals $corner $clock]} {
                    fail "no $clock arrival at [get_full_name $pin] in corner $corner"
                }
                dict lappend insertions $corner [list [dict get $arrivals $corner $clock] [get_full_name $pin]]
            }
        }
        puts "clock_sinks_$clock [llength [dict get $sinks $clock]]"
        foreach corner [dict keys $corner_dirs] {
            set ordered [lsort -real -index 0 [dict get $insertions $corner]]
            lassign [lindex $ordered 0] earliest earliest_pin
            lassign [lindex $ordered end] latest latest_pin
            set sum 0.0
            foreach entry $ordered {
                set sum [expr {$sum + [lindex $entry 0]}]
            }
            set skew [expr {$latest - $earliest}]
            set key ${clock}_$corner
            puts [format "clock_insertion_%s_min_ps %.1f" $key $earliest]
            puts [format "clock_insertion_%s_mean_ps %.1f" $key [expr {$sum / [llength $ordered]}]]
            puts [format "clock_insertion_%s_ps %.1f" $key $latest]
            puts [format "clock_skew_%s_ps %.1f" $key $skew]
            puts "clock_earliest_$key $earliest_pin"
            puts "clock_latest_$key $latest_pin"
            set limit [dict get $insertion_limits $clock]
            if {$latest > $limit} {
                lappend failures [format "%s insertion %.1f ps at %s over %.0f ps" $clock $latest $corner $limit]
            }
            if {$skew > $skew_limit} {
                lappend failures [format "%s skew %.1f ps at %s over %.0f ps" $clock $skew $corner $skew_limit]
            }
        }
        unset insertions
    }

    # slew over the trees
    puts "clock_tree_pins [llength $tree_pins]"
    foreach corner [dict keys $corner_dirs] {
        set worst 0.0
        set worst_pin ""
        foreach pin $tree_pins {
            set slew [pin_slew $pin $corner]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "clock_slew_%s_ps %.1f" $corner $worst]
        puts "clock_slew_${corner}_pin $worst_pin"
    }

    # slew over the scan_en tree in both modes, reported only: the command's
    # electrical check judges it against the cells' limits
    set enable_pins {}
    set pending [get_nets [[[$block findBTerm scan_en] getNet] getName]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend enable_pins $pin
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set output_net [get_nets -of_objects $output]
                    if {$output_net ne "NULL"} {
                        lappend pending $output_net
                    }
                }
            }
        }
    }
    puts "scan_en_pins [llength $enable_pins]"
    foreach mode {func shift} {
        set ::env(PIMC_MODE) $mode
        read_sdc $sdc
        foreach corner [dict keys $corner_dirs] {
            set worst 0.0
            set worst_pin ""
            foreach pin $enable_pins {
                set slew [pin_slew $pin $corner]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
            puts [format "scan_en_slew_%s_%s_ps %.1f" $corner $mode $worst]
            puts "scan_en_slew_${corner}_${mode}_pin $worst_pin"
        }
    }
} message]

if {$status} {
    fail [lindex [split $message \n] 0]
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "PASS clock_tree"
