# drop map colours, blue at no drop to red at the limit, dark red above it
proc colour {fraction} {
    if {$fraction > 1.0} {
        return {128 0 0}
    }
    set red [expr {min(1.0, max(0.0, 4.0 * $fraction - 2.0))}]
    set green [expr {min(1.0, max(0.0, min(4.0 * $fraction, 4.0 - 4.0 * $fraction)))}]
    set blue [expr {min(1.0, max(0.0, 2.0 - 4.0 * $fraction))}]
    return [list [expr {int(255 * $red)}] [expr {int(255 * $green)}] [expr {int(255 * $blue)}]]
}

proc png_chunk {kind data} {
    set body $kind$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_OUT)
set volts 0.7

if {[catch {
    # the limits file gives the drop limit at the workload's own power
    source [file join [file dirname [info script]] targets.tcl]
    set scale [target_value ir_drop load_scale]
    set limit_pct [expr {[limit_value limits ir_drop_pct] * $scale}]

    foreach name {POWER_ODB POWER_SAIF POWER_CONFIG} {
        if {![file isfile $::env($name)]} {
            error "missing input $::env($name)"
        }
    }

    # bump feed points from the sign-off configuration
    set handle [open $::env(POWER_CONFIG)]
    set config [read $handle]
    close $handle
    foreach net {VDD VSS} {
        if {![regexp -line "^$net = (.*)\$" $config -> points]} {
            error "no $net feed points in $::env(POWER_CONFIG)"
        }
        set feeds [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points]
        if {![llength $feeds]} {
            error "no $net feed points on M9 in $::env(POWER_CONFIG)"
        }
        set handle [open $out/$net.vsrc w]
        foreach {-> x y} $feeds {
            puts $handle "$x, $y, 0.1, [expr {$net eq "VDD" ? $volts : 0}]"
        }
        close $handle
    }

    read_db $::env(POWER_ODB)

    # typical corner, memory views without power
    suppress_message STA 1212
    foreach lib [lsort [glob $::env(POWER_LIB_DIR)/*.lib]] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # parasitics
    # M8 and M9 have no resistance in the platform, which stops the analysis
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(POWER_SPEF)]} {
        read_spef $::env(POWER_SPEF)
        puts "parasitics read from $::env(POWER_SPEF)"
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/pimc.spef
        read_spef $out/pimc.spef
        puts "parasitics extracted"
    } else {
        estimate_parasitics -placement
        puts "parasitics placement estimate (not routed)"
    }

    # full-load activity
    read_saif -scope pimc_tb/dut $::env(POWER_SAIF)
    report_activity_annotation

    # counted memory power
    # the memory views carry no power, so each macro gets the specification's
    # figure as a fixed instance power
    set macro_watts {fakeregfile_32x46 1.2e-3 fakeregfile_128x64 1.2e-3 fakeram7_256x32 0.8e-3}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_watts $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
        }
    }

    # static drop per rail at workload power
    set_pdnsim_net_voltage -net VDD -voltage $volts
    set_pdnsim_net_voltage -net VSS -voltage 0
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
            -error_file $out/$net.errors.txt
    }

    # drop at each instance's supply pin
    # the grid is linear in its load currents, so the drop at the scaled
    # load is the drop at full-load power times the scale
    set die [[ord::get_db_block] getDieArea]
    set left [expr {[$die xMin] / 1000.0}]
    set top [expr {[$die yMax] / 1000.0}]
    foreach net {VDD VSS} {
        set handle [open $out/$net.voltage.csv]
        gets $handle
        set worst($net) 0.0
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] inst terminal layer x y voltage
            set drop [expr {$scale * ($net eq "VDD" ? $volts - $voltage : $voltage)}]
            set bin [expr {int($x - $left)}],[expr {int($top - $y)}]
            if {![info exists map($net,$bin)] || $drop > $map($net,$bin)} {
                set map($net,$bin) $drop
            }
            if {$drop > $worst($net)} {
                set worst($net) $drop
                set where($net) "$inst,$x,$y"
            }
        }
        close $handle
        if {![info exists where($net)]} {
            error "no drop read from $out/$net.voltage.csv"
        }
    }

    # worst drop of each micron square, for the pictures
    foreach net {VDD VSS} {
        set handle [open $out/$net.map.csv w]
        lassign [split $where($net) ,] inst x y
        puts $handle "# supply_v $volts scale $scale limit_pct $limit_pct\
            worst_mv [format %.3f [expr {1e3 * $worst($net)}]] worst_at $x $y $inst"
        puts $handle "x_um,y_um,drop_mv"
        foreach key [lsort [array names map $net,*]] {
            lassign [split $key ,] -> column row
            puts $handle [format %.3f,%.3f,%.4f [expr {$left + $column + 0.5}] [expr {$top - $row - 0.5}] \
                [expr {1e3 * $map($key)}]]
        }
        close $handle
    }

    # drop map, VDD left and VSS right, one pixel a micron
    set columns [expr {int([$die dx] / 1000.0) + 1}]
    set rows [expr {int([$die dy] / 1000.0) + 1}]
    set gap 8
    set limit_volts [expr {$limit_pct / 100.0 * $volts}]
    set raw ""
    for {set row 0} {$row < $rows} {incr row} {
        set pixels {}
        foreach net {VDD VSS} {
            for {set column 0} {$column < $columns} {incr column} {
                if {[info exists map($net,$column,$row)]} {
                    lappend pixels {*}[colour [expr {$map($net,$column,$row) / $limit_volts}]]
                } else {
                    lappend pixels 255 255 255
                }
            }
            if {$net eq "VDD"} {
                lappend pixels {*}[lrepeat [expr {3 * $gap}] 255]
            }
        }
        append raw \x00 [binary format c* $pixels]
    }

    # colour bar under the VDD map, from no drop to the limit
    set bar {}
    for {set column 0} {$column < 2 * $columns + $gap} {incr column} {
        if {$column < $columns} {
            lappend bar {*}[colour [expr {double($column) / ($columns - 1)}]]
        } else {
            lappend bar 255 255 255
        }
    }
    set blank [lrepeat [expr {3 * (2 * $columns + $gap)}] 255]
    foreach pixels [list $blank $blank $blank $bar $bar $bar $bar $bar $bar] {
        append raw \x00 [binary format c* $pixels]
    }
    set png "\x89PNG\r\n\x1a\n"
    append png [png_chunk IHDR [binary format IIccccc [expr {2 * $columns + $gap}] [expr {$rows + 9}] 8 2 0 0 0]]
    append png [png_chunk IDAT [zlib compress $raw 9]]
    append png [png_chunk IEND ""]
    set handle [open $out/ir_map.png wb]
    puts -nonewline $handle $png
    close $handle
} message]} {
    puts "FAIL ir_drop: $message"
    exit 1
}

# result
set misses {}
foreach net {VDD VSS} {
    set percent [expr {100.0 * $worst($net) / $volts}]
    set key ir_drop_[string tolower $net]
    puts "${key}_mv [format %.2f [expr {1e3 * $worst($net)}]]"
    puts "${key}_worst_cell $where($net)"
    puts "${key}_pct [format %.2f $percent]"
    if {$percent > $limit_pct} {
        lappend misses "$net drops [format %.2f $percent]% at $scale times full-load power, limit $limit_pct%"
    }
}
if {[llength $misses]} {
    puts "FAIL ir_drop: [join $misses {; }]"
    exit 1
}
puts "ir_map $out/ir_map.png"
puts "PASS ir_drop"
