set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set flow [file dirname [info script]]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "passes"}]
set passes 4

# repair passes
# Every step runs in an OpenROAD session of its own. Extraction in the
# routing session reads wires without the router's patches, and a detailed
# route started again in the session where it stopped keeps the stopped
# route's violation markers, which no later iteration can clear.
if {$step eq "passes"} {
    set openroad [list openroad -exit -no_init -no_splash -threads $::env(FLOW_THREADS)]
    proc session {settings script} {
        exec env {*}$settings {*}$::openroad $script >@ stdout 2>@ stderr
    }

    set db $out/routed.odb
    for {set pass 1} {1} {incr pass} {
        set spef $reports/eco_[expr {$pass - 1}].spef
        session [list EXTRACT_DB=$db EXTRACT_SPEF=$spef] $flow/extract.tcl
        set placed $out/eco_${pass}_placed.odb
        file delete -force $placed $out/eco_$pass.odb
        session [list ECO_STEP=repair ECO_PASS=$pass ECO_DB=$db ECO_SPEF=$spef] $flow/eco.tcl
        if {![file exists $placed]} {
            if {[file exists $out/eco_$pass.odb]} {
                set db $out/eco_$pass.odb
                continue
            }
            break
        }

        # A route that stops on a pin without access point (DRT-1231) has
        # those pins' nets stripped and starts again in a new session.
        for {set attempt 1} {1} {incr attempt} {
            if {![catch {session [list ECO_STEP=route ECO_PASS=$pass] $flow/eco.tcl}]} {
                break
            }
            if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 2 || $attempt == 6} {
                error "eco: detailed route of pass $pass failed"
            }
            puts "eco: pass $pass route attempt $attempt stopped on DRT-1231"
        }
        set db $out/eco_$pass.odb
    }
    puts "eco end: [expr {$pass - 1}] passes"
    # a copy keeps the routed database's date, which is older than the
    # stage's inputs when no pass was needed
    file copy -force $db $out/eco.odb
    file mtime $out/eco.odb [clock seconds]
    file copy -force $spef $reports/eco.spef
    exit
}

# repair
# Nets that repair changes take placement parasitics, the others keep the
# extracted ones. Global-route parasitics fail here (RSZ-0074) once the
# guides come from an incremental global route.
if {$step eq "repair"} {
    set pass $::env(ECO_PASS)
    # gates swapped to SLVT in this pass, with their masters before the swap
    array set ::vt_swapped {}

    # a cell's master, place and orientation, with a Vt-swapped gate under
    # its master before the swap, since the swap changes neither its place
    # nor its wires
    proc placed_key {inst} {
        set master [[$inst getMaster] getName]
        if {[info exists ::vt_swapped([$inst getName])]} {
            set master $::vt_swapped([$inst getName])
        }
        list $master [$inst getLocation] [$inst getOrient]
    }

    # setup repair by Vt swaps
    # Each round takes the worst path to each of up to 200 endpoints under
    # the margin and swaps its gate of largest stage delay that is LVT or
    # RVT to SLVT. Registers, clock gates, latches and the dont_touch spares
    # are left, and so is a gate through which a hold path has less than the
    # hold margin. The swaps leave every net's extracted parasitics in
    # place, and on earlier layouts the ECO stage's setup figure was
    # sign-off's to the tenth of a ps. The setup margin is 12 ps: with 2 ps
    # the port-repair layout ended at +2.0 ps after 3 swaps, against
    # +11.6 ps on the layout before it, and on that layout's first-pass
    # database 23 swaps reached +12.5 ps with 1.4% of the instances SLVT
    # either way.
    # After replace_cell, sta::worst_slack -max read -418.1 ps on that
    # database while report_checks and find_timing_paths found +12.5 ps at
    # SS and +119.6 ps at FF, so the slack after the swaps is read from the
    # paths.
    set setup_margin_ps 12.0
    proc worst_setup_from_paths {} {
        set worst inf
        foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        return $worst
    }
    proc swap_vt_for_setup {pass} {
        set setup_margin_ps $::setup_margin_ps
        set hold_margin_ps 10.0
        set db [ord::get_db]
        set block [ord::get_db_block]
        set skipped {}
        for {set round 1} {$round <= 200} {incr round} {
            set swaps 0
            set ends [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
                -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                break
            }
            # Each path is copied out before any other query: reading a pin's
            # hold slack while walking the paths found stopped the session
            # with signal 11 at the next path.
            set copies {}
            foreach end $ends {
                set points {}
                foreach point [get_property $end points] {
                    lappend points [get_property $point pin] [get_property $point arrival]
                }
                lappend copies [list [get_property $end slack] \
                    [get_full_name [get_property $end endpoint]] $points]
            }
            foreach copy $copies {
                lassign $copy slack endpoint points
                set best ""
                set best_delay -1.0
                set previous ""
                foreach {pin arrival} $points {
                    if {$previous ne "" && [get_property $pin direction] eq "output"} {
                        set cell [get_cells -of_objects $pin]
                        set inst [sta::sta_to_db_inst $cell]
                        set master [[$inst getMaster] getName]
                        set delay [expr {$arrival - $previous}]
                        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]
                            && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]
                            && ![$inst isDoNotTouch]
                            && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"
                            && [lsearch $skipped [$inst getName]] < 0
                            && $delay > $best_delay} {
                            set hold [get_property $pin slack_min]
                            if {$hold ne "INF" && $hold < $hold_margin_ps} {
                                lappend skipped [$inst getName]
                            } else {
                                set best $inst
                                set best_cell $cell
                                set best_delay $delay
                            }
                        }
                    }
                    set previous $arrival
                }
                if {$best ne "" && ![info exists chosen([$best getName])]} {
                    set chosen([$best getName]) [list $best $best_cell $best_delay $slack $endpoint]
                }
            }
            # the paths found are stale once a gate is swapped, so the round's
            # swaps follow its search
            foreach name [lsort [array names chosen]] {
                lassign $chosen($name) inst cell delay slack endpoint
                set from [[$inst getMaster] getName]
                regexp {^(.*)_ASAP7_75t_(L|R)$} $from -> base vt
                replace_cell $cell ${base}_ASAP7_75t_SL
                set ::vt_swapped($name) $from
                incr swaps
                puts [format "eco pass %d: %s %s to SLVT, %.1f ps of stage delay, slack %.1f ps at %s" \
                    $pass $name $from $delay $slack $endpoint]
            }
            array unset chosen
            if {!$swaps} {
                break
            }
        }
        puts [format "eco pass %d: %d gates swapped to SLVT, worst setup slack %.1f ps (paths)" $pass \
            [array size ::vt_swapped] [worst_setup_from_paths]]
    }
    read_db $::env(ECO_DB)
    source $flow/corners.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set block [ord::get_db_block]

    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    puts "eco pass $pass start"
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]

    # clock gates sized and placed for their routed wires
    # The tree sizes each gate by its register count. Routed, a few groups'
    # wires gave up to 66.6 ps of clock-pin slew at TT against the
    # specification's 60 ps (runs/2026-12-26-clock-slew-eco.rst), so a gate
    # whose registers see more than 62 ps at SS (at most about 52 ps at TT on
    # that layout) takes the next size up. A gate of the largest size that is
    # still over the bound moves to the median of its registers: one such
    # gate sat at a corner of its registers' box, 21 um from the farthest,
    # and read 60.3 ps at TT after its last step up. The bound is in the
    # constraints' time unit, ps.
    set gate_slew_bound_ps 62.0
    set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
    set slow_gates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG[^_]*)_ASAP7_75t_(\w+)$} $master -> size vt]} {
            continue
        }
        set worst 0.0
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {$worst <= $gate_slew_bound_ps} {
            continue
        }
        set index [lsearch $gate_sizes $size]
        if {$index < 0} {
            error "eco: clock gate [$inst getName] is a $master, which has no place in the size list"
        }
        set next [lindex $gate_sizes [expr {$index + 1}]]
        if {$next ne ""} {
            lappend slow_gates [list $inst ${next}_ASAP7_75t_$vt $worst]
        } else {
            set middle [expr {[llength $xs] / 2}]
            set box [$inst getBBox]
            set x [expr {[lindex [lsort -integer $xs] $middle] - ([$box xMax] - [$box xMin]) / 2}]
            set y [expr {[lindex [lsort -integer $ys] $middle] - ([$box yMax] - [$box yMin]) / 2}]
            lappend slow_gates [list $inst [list $x $y] $worst]
        }
    }
    # spare flops clocked ahead of the working registers
    # A spare flop far from its gate's other registers gets a gate clone of
    # its own in the tree stage. With one flop to drive, such a clone clocked
    # its flop up to 11 ps ahead of the earliest working register at SS,
    # which set the skew of clk. Each spare flop clocked ahead of every
    # working register takes one clock buffer at its clock pin.
    set spare_buffer_cell BUFx2_ASAP7_75t_SL
    set earliest inf
    set spare_arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        set arrival ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
                set arrival [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
        if {$arrival eq ""} {
            error "eco: no clk arrival at [get_full_name $pin]"
        }
        if {[string match spare_*_flop_* [get_full_name $inst]]} {
            lappend spare_arrivals [list $pin $arrival]
        } else {
            set earliest [expr {min($earliest, $arrival)}]
        }
    }
    set early_spares {}
    foreach spare $spare_arrivals {
        lassign $spare pin arrival
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$arrival < $earliest && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend early_spares [list $pin $arrival]
        }
    }

    puts "eco pass $pass start: setup violations [sta::endpoint_violation_count max],\
        hold violations [sta::endpoint_violation_count min], slew violations $slews,\
        capacitance violations $caps, clock gates over the slew bound [llength $slow_gates],\
        spare flops clocked early [llength $early_spares]"
    if {$pass > $passes || ([sta::worst_slack -max] >= $setup_margin_ps && [sta::worst_slack -min] >= 0
        && $slews == 0 && $caps == 0 && ![llength $slow_gates] && ![llength $early_spares])} {
        exit
    }

    foreach inst [$block getInsts] {
        set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set connected([$net getName]) [lsort $pins]
    }

    # The clock gate clones made before the tree hang their test enables on
    # the scan_en buffers of placement, so scan_en is freed for the
    # electrical repair. It stays free for hold, so that the shift paths
    # into SI are repaired too. SDFH flops may be resized here, since a
    # single SDFHx1 drove 21 fF at the head of the worst path.
    # A changed net loses its extracted parasitics to an estimate that reads
    # 10 to 15 ps faster on a critical path, so setup is repaired to a 15 ps
    # margin, and pin swaps, whose gain was that estimate alone, are left
    # out, as is buffer removal.
    # No incremental global route is kept open here: resizing a cell under
    # one stopped repair with GRT-0703 on this layout. The route session
    # routes globally instead.
    # Each repair but the setup swaps, which work to their margin, runs only
    # on its own violation. With setup met, a setup
    # repair to its margin crashed in a cell swap (signal 11 in
    # grt::GlobalRouter::addDirtyNet) on the 1.1 layout, once with nothing
    # violated and once with one hold violation.
    set setup_violated [expr {[sta::worst_slack -max] < 0}]
    set hold_violated [expr {[sta::worst_slack -min] < 0}]
    set setup_short [expr {[sta::worst_slack -max] < $setup_margin_ps}]
    if {$slews || $caps || $setup_violated} {
        # The session starts with every cell allowed, and repair_design took the
        # HB1xp67 delay cells as wire buffers on the worst paths of an earlier
        # ECO, so the weak and delay cells are barred first.
        set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 15 -cap_margin 10
        set_case_analysis 0 [get_ports scan_en]
    }
    # Setup is repaired by Vt swaps of the worst paths' gates, not by
    # repair_timing: on the second pass's database of the port-repair
    # layout, repair_timing -setup stopped with signal 11 in its first cell
    # swap (grt::GlobalRouter::addDirtyNet under dbInst::swapMaster) with
    # the move sequences "vt_swap,sizeup,buffer" and "sizeup,buffer" alike,
    # and with every net's guides cleared, while replace_cell in the same
    # session swapped a gate cleanly. A gate's L, R and SL layouts differ
    # only in the Vt implant, so a swap keeps its pins, wires and extracted
    # parasitics, and a swapped gate needs no new route.
    if {$setup_short} {
        swap_vt_for_setup $pass
    }
    if {$hold_violated} {
        set_dont_use *_ASAP7_75t_SL
        unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -max_utilization 72
        set_case_analysis 0 [get_ports scan_en]
    }

    set index 0
    foreach spare $early_spares {
        lassign $spare pin arrival
        set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$flop getLocation] x y
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $spare_buffer_cell -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name spare_clock_buffer_${pass}_$index -net_name spare_clock_${pass}_$index
        [[$flop findITerm CLK] getNet] setSigType CLOCK
        puts [format "eco pass %d: %s clocked at %.1f ps against %.1f ps, buffered" $pass \
            [get_full_name $pin] $arrival $earliest]
        incr index
    }

    # The registers around a gate's median leave no gap for it, and
    # legalization with every other cell held put the first such gate back
    # where it was. The cells within two of its widths and one row of its
    # new place are therefore free to move in legalization.
    set freed {}
    foreach gate $slow_gates {
        lassign $gate inst target worst
        if {[llength $target] == 2} {
            puts [format "eco pass %d: %s %s moved from %s to %s, the median of its registers, %.1f ps at them" \
                $pass [$inst getName] [[$inst getMaster] getName] [$inst getLocation] $target $worst]
            $inst setLocation {*}$target
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            lappend freed [list [expr {[$box xMin] - 2 * $width}] [expr {[$box yMin] - $height}] \
                [expr {[$box xMax] + 2 * $width}] [expr {[$box yMax] + $height}]]
        } else {
            puts [format "eco pass %d: %s %s to %s, %.1f ps at its registers" $pass [$inst getName] \
                [[$inst getMaster] getName] $target $worst]
            $inst swapMaster [[ord::get_db] findMaster $target]
        }
    }

    # only new, resized and moved cells, and the cells near a moved gate,
    # move in legalisation
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set near 0
        set box [$inst getBBox]
        foreach window $freed {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set near 1
            }
        }
        if {!$near && [info exists placed($name)] && $placed($name) eq [placed_key $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # clock gates resized and moved in this pass
    set resized 0
    foreach gate $slow_gates {
        if {[llength [lindex $gate 1]] == 1} {
            incr resized
        }
    }
    set moved 0
    set farthest 0.0
    set micron [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ICG* [[$inst getMaster] getName]] || ![info exists placed($name)]} {
            continue
        }
        lassign [lindex $placed($name) 1] x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $micron}]
        if {$distance > 2.0} {
            incr moved
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "eco pass %d: %d clock gates resized, %d moved more than 2 um, the farthest by %.1f um" \
        $pass $resized $moved $farthest]

    # wires of every net on a new, resized or moved cell, and of every net
    # whose pins changed
    set changed 0
    array set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists placed($name)] && $placed($name) eq [placed_key $inst]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set touched([$net getName]) $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {![info exists connected([$net getName])] || $connected([$net getName]) ne [lsort $pins]} {
            set touched([$net getName]) $net
        }
    }
    set destroyed 0
    foreach name [array names touched] {
        if {[$touched($name) getWire] ne "NULL"} {
            odb::dbWire_destroy [$touched($name) getWire]
            incr destroyed
        }
    }
    puts "eco pass $pass: $changed cells new, resized or moved, [array size ::vt_swapped] gates\
        swapped to SLVT, [array size touched] nets touched, $destroyed wires destroyed"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    if {$changed == 0 && [array size touched] == 0} {
        # Vt swaps alone need no route session
        if {[array size ::vt_swapped]} {
            global_connect
            write_db $out/eco_$pass.odb
        }
        exit
    }
    write_db $out/eco_${pass}_placed.odb
    exit
}

# detailed route
# Unchanged nets keep their wires. The route can stop on a pin whose access
# points all lie outside the worklet that routes its net (DRT-1231): the
# wires of each such pin's net are destroyed for the next session.
set pass $::env(ECO_PASS)
read_db $out/eco_${pass}_placed.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# guides for the nets without wires
# The router keeps the wires of the other nets and routes these on guides
# from a global route of the whole layout, made in each attempt's session.
global_route -congestion_report_file $reports/eco_${pass}_congestion.rpt
set log $::env(ECO_LOG)
set offset [file size $log]
set drc $reports/eco_${pass}_drc.rpt
file delete -force $drc
if {[catch {detailed_route -output_drc $drc -verbose 1 -drc_report_iter_step 5 -droute_end_iter 64} message]} {
    set handle [open $log]
    seek $handle $offset
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$pins eq ""} {
        error "eco: detailed route stopped: $message"
    }
    foreach {match pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: pass $pass stopped at $pin, wires of [$net getName] destroyed"
    }
    write_db $out/eco_${pass}_placed.odb
    exit 2
}
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
set violations 0
if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
}
if {$violations > 0} {
    error "eco: $violations routing violations remain"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/eco_$pass.odb
report_design_area
