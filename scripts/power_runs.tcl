set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(POWER_ODB)

# netlist of the database for the simulation, without taps, fillers and decap cells
if {[info exists ::env(POWER_NETLIST)]} {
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
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "netlist written without [llength $physical] physical-only masters"
    exit
}

# typical corner, memory views without power
suppress_message STA 1212
foreach lib [lsort [glob $::env(POWER_LIB_DIR)/*.lib]] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# parasitics
# M8 and M9 have no resistance in the platform
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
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
    write_spef $::env(POWER_OUT)/pimc.spef
    read_spef $::env(POWER_OUT)/pimc.spef
    puts "parasitics extracted"
} else {
    estimate_parasitics -placement
    puts "parasitics placement estimate (not routed)"
}

# memories, counted at the specification's power outside this analysis
foreach master {fakeregfile_32x46 fakeregfile_128x64 fakeram7_256x32} {
    puts "macro $master [llength [get_cells -filter "ref_name == $master" *]]"
}

# every run's SAIF holds the same pins, so each read replaces the last
set out $::env(POWER_OUT)
set instances [info exists ::env(POWER_INSTANCES)]
foreach {run saif} $::env(POWER_RUNS) {
    puts "run $run"
    read_saif -scope pimc_tb/dut $saif
    report_activity_annotation
    report_power -digits 5
    if {$instances} {
        report_power -instances [get_cells *] -format json > $out/$run.instances.json
    }
}

# connections for the breakdown, which attributes cells by what they drive
if {$instances} {
    set handle [open $out/connections.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set mterm [$iterm getMTerm]
            puts $handle "$name $master [$mterm getName] [$mterm getIoType] [$net getName]"
        }
    }
    close $handle
}
