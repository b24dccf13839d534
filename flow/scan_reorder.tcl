# scan chains ordered by clock net
# Stitched by location at placement, a chain stepped from one clock gate's
# group to another's at nearly every flop, and every step onto a later
# clock needed a hold buffer on the scan input. Each chain keeps its flops
# and its ends, and the flops of one clock net are made to follow each
# other, with the nets in the order in which the chain first reached them.
proc scan_successor {net chain} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list end $current]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# the pin on a flop's output net that leads on to scan_out
# A repair buffer on the way can also drive logic. Moving its input would
# take that logic to the new last flop, as it did on one trial layout
# (runs/2026-12-27-respin-flow.rst), so the pin returned is the first one
# whose side of the path serves scan_out alone.
proc scan_exit {net chain} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            set below [scan_exit $next $chain]
            if {$below eq ""} {
                continue
            }
            set loads [llength [$next getBTerms]]
            foreach load [$next getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 1} {
                return $iterm
            }
            return $below
        }
    }
    return ""
}

proc reorder_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set lines {}
    set steps_before 0
    set steps_after 0
    set channel [open $chain_file]
    set entries [split [string trim [read $channel]] "\n"]
    close $channel
    foreach entry $entries {
        lassign $entry chain clock length
        set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set net $head_net
        while 1 {
            set next [scan_successor $net $chain]
            if {$next eq ""} {
                error "scan: chain $chain breaks after [llength $flops] flops"
            }
            lassign $next kind object
            if {$kind eq "end"} {
                break
            }
            if {![llength $flops]} {
                set head_net [[$object findITerm SI] getNet]
            }
            lappend flops $object
            set net [[$object findITerm QN] getNet]
        }
        if {[llength $flops] != $length} {
            error "scan: chain $chain has [llength $flops] flops, the chain file says $length"
        }
        set exit [scan_exit $net $chain]

        # flops grouped by clock net, nets in the order first reached
        set first_seen {}
        set keyed {}
        set index 0
        set previous ""
        foreach flop $flops {
            set clock_net [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $first_seen $clock_net]} {
                dict set first_seen $clock_net $index
            }
            if {$clock_net ne $previous} {
                incr steps_before
            }
            set previous $clock_net
            lappend keyed [list [dict get $first_seen $clock_net] $index $flop]
            incr index
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }

        # stitch in the new order
        set net $head_net
        set previous ""
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            set old_net [$scan_input getNet]
            if {$old_net ne $net} {
                $scan_input disconnect
                $scan_input connect $net
                remove_unloaded_buffers $old_net
            }
            set clock_net [[$flop findITerm CLK] getNet]
            if {$clock_net ne $previous} {
                incr steps_after
            }
            set previous $clock_net
            set net [[$flop findITerm QN] getNet]
        }
        if {[$exit getNet] ne $net} {
            set old_net [$exit getNet]
            $exit disconnect
            $exit connect $net
            remove_unloaded_buffers $old_net
        }
        lappend lines "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
    set channel [open $chain_file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "scan: [llength $lines] chains reordered by clock net, clock changes along the chains $steps_before before, $steps_after after"
}

# a buffer left without loads by the restitching goes, and its net
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}
