set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set views $out/views
file mkdir $views
set_thread_count $::env(FLOW_THREADS)
read_db $out/final.odb
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# one corner's cell views, the macros' typical views, the extracted
# parasitics and the functional constraints with the tree built
proc load_timing {corner} {
    set cell_dirs {slow LIB_DIR typical TYPICAL_LIB_DIR fast FAST_LIB_DIR}
    if {![dict exists $cell_dirs $corner]} {
        error "views: unknown corner $corner"
    }
    suppress_message STA 1212

    # The first library read gives the model its units and nominal
    # conditions, so the macros' typical views come last.
    foreach lib [lsort [glob $::env([dict get $cell_dirs $corner])/asap7sc7p5t_*.lib]] {
        read_liberty $lib
    }
    foreach lib [lsort [glob $::env(LIB_DIR)/fake*.lib]] {
        read_liberty $lib
    }
    read_spef $::views/$::top.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# rectangles that cover a box less a set of holes, each {x1 y1 x2 y2}
proc box_less_holes {box holes} {
    lassign $box left bottom right top
    set edges [list $bottom $top]
    foreach hole $holes {
        foreach y [list [lindex $hole 1] [lindex $hole 3]] {
            lappend edges [expr {max($bottom, min($top, $y))}]
        }
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$y1 < $high && $y2 > $low} {
                lappend cuts [list [expr {max($left, $x1)}] [expr {min($right, $x2)}]]
            }
        }
        set spans {}
        set x $left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x1 x2
            if {$x1 > $x} {
                lappend spans [list $x $x1]
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $right} {
            lappend spans [list $x $right]
        }
        set next {}
        foreach span $spans {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
    }
    return $rects
}

switch $::env(VIEW) {
    lef {
        # supply pins
        # pdngen leaves only slivers of the M8 and M9 straps at the die edge
        # as supply pins. Each supply gets one pin made of its whole M9
        # straps instead, where the chip's grid lands. The database is not
        # written back.
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            set net_name [$net getName]
            set term [$block findBTerm $net_name]
            if {$term eq "NULL"} {
                set term [odb::dbBTerm_create $net $net_name]
                $term setIoType INOUT
                $term setSigType [$net getSigType]
            }
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
            set pin [odb::dbBPin_create $term]
            set straps 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                        incr straps
                    }
                }
            }
            if {!$straps} {
                error "views: $net_name has no M9 strap"
            }
            $pin setPlacementStatus FIRM
            puts "views: $net_name pin on $straps M9 straps"
        }

        set lef $views/$top.lef
        write_abstract_lef -bloat_occupied_layers $lef

        # obstructions
        # -bloat_occupied_layers covers every occupied layer over the whole
        # die, signal pins included, so the top's router finds no access to
        # the M4 and M5 pins (DRT-0073). The obstructions are written again:
        # M1 to M8 over the die, less each signal pin grown by one track
        # pitch. M8 holds the supply straps under the M9 pins and is closed
        # to the top's wires. M9 carries only the supply pins, and implant
        # layers are left out.
        set die [$block getDieArea]
        set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set holes {}
        foreach term [$block getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [$box getTechLayer]
                    set pitch [$layer getPitch]
                    dict lappend holes [$layer getName] [list [expr {[$box xMin] - $pitch}] \
                        [expr {[$box yMin] - $pitch}] [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
                }
            }
        }
        set obstructions [list "  OBS"]
        set rect_count 0
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
            lappend obstructions "    LAYER $layer ;"
            set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
            foreach rect [box_less_holes $die_box $layer_holes] {
                lappend obstructions "      RECT [join [lmap value $rect {expr {double($value) / $dbu}}]] ;"
                incr rect_count
            }
        }
        lappend obstructions "  END"
        if {[llength [dict remove $holes M1 M2 M3 M4 M5 M6 M7 M8]]} {
            error "views: signal pins outside M1 to M8: [dict keys $holes]"
        }

        set file [open $lef]
        set lines [split [read $file] "\n"]
        close $file
        set first [lsearch -exact $lines "  OBS"]
        set last [lsearch -exact -start $first $lines "  END"]
        if {$first < 0 || $last < 0} {
            error "views: no obstructions in $lef"
        }
        set file [open $lef w]
        puts -nonewline $file [join [lreplace $lines $first $last {*}$obstructions] "\n"]
        close $file
        puts "views: $lef with $rect_count obstruction rectangles"
    }

    spef {
        # ASAP7 has one extraction rule set, so this one SPEF serves every
        # corner.
        if {![design_is_routed]} {
            error "views: $out/final.odb is not routed"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/$top.spef
        file delete $top.totCap
    }

    netlist {
        # taps, fillers and decap cells have no signal pins and no Liberty
        # view, so the netlist that goes with the SPEF and the timing model
        # leaves them out
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal_pins 0
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {!$signal_pins} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views/$top.v
        puts "views: netlist without [llength $physical] physical-only masters"
    }

    liberty {
        # The model counts the input ports' driving cell into every arc,
        # the clock ports' too, and keeps an output load that it sets aside
        # after the parasitics are read, so the constraints must come
        # without either.
        set file [open $::env(SDC)]
        set constraints [read $file]
        close $file
        if {[regexp -line {^\s*set_driving_cell} $constraints]} {
            error "views: $::env(SDC) sets a driving cell"
        }
        if {[regexp -line {^\s*set_load} $constraints]} {
            error "views: $::env(SDC) sets an output load"
        }

        # one corner a session, since with several corners loaded the fast
        # model takes the slow corner's clock to output
        set corner $::env(CORNER)
        load_timing $corner
        set model $views/${top}_$corner.lib
        write_timing_model -library_name ${top}_$corner -cell_name $top $model

        # supplies and area
        # The model gives the supplies as signal inputs, which the netlist
        # doesn't have, so they become pg_pins as in the cell libraries. Its
        # area is the cells' sum and lacks the semicolon; the block takes
        # its whole die.
        set file [open $model]
        set text [read $file]
        close $file
        if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
            error "views: $model has no nominal voltage"
        }
        set voltage_maps {}
        foreach net [$block getNets] {
            set type [$net getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set name [$net getName]
            set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
            set replaced [regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text \
                "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }" text]
            if {$replaced != 1} {
                error "views: no supply pin $name in $model"
            }
            append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
        }
        regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
        set die [$block getDieArea]
        set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
        if {![regsub {\n(\s*)area : [0-9.]+ *;?\s*\n} $text "\n\\1area : $area;\n" text]} {
            error "views: no cell area in $model"
        }
        # what the model leaves out
        # Each statement is checked by check_views.py, against the model
        # and against the block's own timing.
        set omissions [string map [list CORNER $corner] {/*
 * Timing model of pimc at the CORNER corner, written by write_timing_model
 * from the routed database, the extracted parasitics and the functional
 * constraints without the port driver and load (flow/views.tcl).
 *
 * Not in this model:
 *   scan shift. scan_en is held low, so it has no arcs. The shift mode's
 *   constraints are in pimc_shift.sdc.
 *   on-chip variation. The constraints' derates (5%, and 10% on the
 *   memories) are set aside, so every arc is a nominal delay.
 *   clock uncertainty. Setup and hold are the block's own margins.
 *   earliest clock-to-output. Each output arc gives the latest path, so
 *   hold on an output is judged against the latest arrival.
 *   input transition. Inputs are timed at a zero transition, and setup and
 *   hold are single values.
 *   power. There is no leakage or internal power.
 *
 * The memories have typical views only, so figures through them are
 * estimates at every corner.
 */
}]
        set file [open $model w]
        puts -nonewline $file $omissions$text
        close $file
    }

    sdc {
        # constraints/pimc.sdc reads the mode from PIMC_MODE
        set mode $::env(PIMC_MODE)
        load_timing slow
        write_sdc -no_timestamp $views/${top}_$mode.sdc
    }

    default {
        error "views: unknown view $::env(VIEW)"
    }
}
