# OUT=BUILD CORNER=slow|typical|fast SDC=MODEL_SDC REFERENCE=FILE openroad -exit -no_init -no_splash -threads 4 scripts/view_timing.tcl
# The block's own timing at one corner, in the conditions in which
# write_timing_model builds the Liberty model: the routed database with the
# view SPEF, the corner's cell views, the memories' typical views and the
# constraints without port delays, port loads and derates. check_views.py
# compares the model's arcs with these figures.
proc fail {reason} {
    puts "FAIL view_timing: $reason"
    exit 1
}

proc variable_of {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc ps {seconds} {
    return [format %.5f [sta::time_sta_ui $seconds]]
}

# {clock edge rf} of a path tag, or nothing for an unclocked path
proc tag_clock {path} {
    if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^])} [$path tag] -> mark clock edge]} {
        return {}
    }
    return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] [expr {$mark eq "^" ? "rise" : "fall"}]]
}

set status [catch {
    set out [variable_of OUT]
    set corner [variable_of CORNER]
    set sdc [variable_of SDC]
    set reference [variable_of REFERENCE]
    set database $out/final.odb
    set spef $out/views/pimc.spef
    foreach path [list $database $spef $sdc] {
        if {![file isfile $path]} {
            fail "no file $path"
        }
    }

    # views of the corner
    set cell_dirs {slow LIB_DIR typical TYPICAL_LIB_DIR fast FAST_LIB_DIR}
    if {![dict exists $cell_dirs $corner]} {
        fail "unknown corner $corner"
    }
    set cells [lsort [glob -nocomplain [variable_of [dict get $cell_dirs $corner]]/asap7sc7p5t_*.lib]]
    set macros [lsort [glob -nocomplain [variable_of LIB_DIR]/fake*.lib]]
    if {![llength $cells] || ![llength $macros]} {
        fail "no cell or memory views for $corner"
    }
    suppress_message STA 1212
    foreach lib [concat $cells $macros] {
        read_liberty $lib
    }
    read_db $database

    # constraints as the model sees them
    # write_timing_model sets port delays, port loads and derates aside
    # before it times the block. The same commands are skipped here while
    # the constraints are read, because an input delay with a reference pin
    # can't be unset afterwards.
    set skipped {set_input_delay set_output_delay set_load set_timing_derate}
    foreach command $skipped {
        rename ::$command ::skipped_$command
        proc ::$command args {}
    }
    set ::clock_tree_built 1
    set read_status [catch {read_sdc $sdc} read_error]
    foreach command $skipped {
        rename ::$command {}
        rename ::skipped_$command ::$command
    }
    if {$read_status} {
        fail "reading $sdc: $read_error"
    }
    read_spef $spef

    # Inputs launch from a virtual clock at time zero, as the model's
    # unclocked input arrival does. Its period is the longest clock's, of
    # which the others' are divisors, so every check pairs its capture edge
    # with the launch edge at zero.
    set clock_ports {}
    set longest 0.0
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend clock_ports [get_full_name $source]
        }
        set longest [expr {max($longest, [get_property $clock period])}]
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    create_clock -name view_input -period $longest
    set_input_delay 0 -clock view_input $data_inputs

    set file [open $reference.new w]
    puts $file "corner $corner"
    set scene [lindex [sta::scenes] 0]

    # clock insertion at the registers
    foreach clock $clock_ports {
        sta::redirect_string_begin
        report_clock_latency -clock [get_clocks $clock] -digits 5
        set report [sta::redirect_string_end]
        foreach edge {rise fall} {
            if {![regexp "$edge -> $edge\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $report -> early late]} {
                fail "no $edge latency of $clock in report_clock_latency"
            }
            puts $file "clock_tree $clock min $edge $early"
            puts $file "clock_tree $clock max $edge $late"
        }
    }

    # outputs: latest arrival from each clock, at the output net's own load
    set outputs 0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set net [[$pin term] net]
        if {$net eq "NULL"} {
            fail "the output $name has no net"
        }
        set load [format %.5f [sta::capacitance_sta_ui [$net capacitance $scene max]]]
        set arrivals {}
        set from_inputs 0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set paths [$vertex path_iterator $rf max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [tag_clock $path]
                    if {![llength $tag]} {
                        continue
                    }
                    lassign $tag clock edge output_rf
                    if {$clock eq "view_input"} {
                        set from_inputs 1
                        continue
                    }
                    set key [list $clock $edge $output_rf]
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                    if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
                        dict set arrivals $key $time
                    }
                }
                $paths finish
            }
        }
        dict for {key time} $arrivals {
            puts $file "output $name [join $key] [ps $time] $load"
        }
        incr outputs

        # combinational paths from the inputs, latest arrival for each
        if {$from_inputs} {
            foreach rf {rise fall} {
                set ends [find_timing_paths -from [get_clocks view_input] -${rf}_to $port -path_delay max \
                    -unconstrained -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
                set latest {}
                foreach end $ends {
                    set start [[$end path] start_path]
                    set input [get_full_name [$start pin]]
                    set time [expr {[$end data_arrival_time] - [$start arrival]}]
                    if {![dict exists $latest $input] || $time > [dict get $latest $input]} {
                        dict set latest $input $time
                    }
                }
                dict for {input time} $latest {
                    puts $file "combinational $input $name $rf [ps $time] $load"
                }
            }
        }
    }

    # inputs: setup and hold against each capturing clock edge, as the
    # arrival less the capture clock's insertion plus the library check,
    # worst over the endpoints
    set checked 0
    foreach port $data_inputs {
        set name [get_full_name $port]
        set margins {}
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 3 \
                -endpoint_path_count 1]
            foreach end $ends {
                if {[$end target_clk_edge] eq "NULL" || [$end is_unconstrained] || [$end is_output_delay]} {
                    continue
                }
                set start [[$end path] start_path]
                set delay [expr {[$end data_arrival_time] - [$start arrival]}]
                set insertion [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set check setup
                    set margin [expr {$delay - $insertion + [$end margin]}]
                } else {
                    set check hold
                    set margin [expr {$insertion - $delay + [$end margin]}]
                }
                set edge [expr {[sta::ClockEdge_transition [$end target_clk_edge]] eq "^" ? "rise" : "fall"}]
                set key [list $check [get_name [$end target_clk]] $edge $rf]
                if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                    dict set margins $key $margin
                }
            }
        }
        dict for {key margin} $margins {
            lassign $key check clock edge rf
            puts $file "$check $name $clock $edge $rf [ps $margin]"
            incr checked
        }
    }
    close $file
    file rename -force $reference.new $reference
    puts "view_timing: $corner, [llength $clock_ports] clocks, $outputs outputs, $checked input checks in $reference"
} message]

if {$status} {
    fail $message
}
