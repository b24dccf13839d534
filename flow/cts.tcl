set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_db $out/placed.odb
source [file dirname [info script]]/corners.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/scan_enable.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# clock sinks and their arrival
# the three macros' clock pins, from their Liberty
set macro_clock_terms {clk rclk wclk}
set block [ord::get_db_block]

proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    foreach inst [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni $::macro_clock_terms} {
                continue
            }
            foreach reached [get_property $pin clocks] {
                if {[get_name $reached] eq $clock} {
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}

# late arrival of the rising clock edge at one pin in each corner
proc pin_arrivals {pin} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
            dict set arrivals $corner [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    return $arrivals
}

proc report_tree {title} {
    puts "tree $title"
    report_worst_slack -max -digits 1
    foreach clock {clk aclk} {
        set sinks [clock_sinks $clock]
        set worst_slew 0
        set worst_slew_pin ""
        foreach pin $sinks {
            dict for {corner arrival} [pin_arrivals $pin] {
                dict lappend arrivals $corner $arrival
                dict set arrival_of $corner [get_full_name $pin] $arrival
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [get_full_name $pin]
            }
        }
        dict for {corner values} $arrivals {
            set values [lsort -real $values]
            set low [lindex $values 0]
            set high [lindex $values end]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "tree %s %s %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
                $title $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
        }
        foreach macro_pin [lsearch -all -inline -regexp [dict keys [dict get $arrival_of slow]] {/(r|w)?clk$}] {
            puts [format "tree %s %s macro %s %.1f ps" $title $clock $macro_pin [dict get $arrival_of slow $macro_pin]]
        }
        puts [format "tree %s %s: worst clock-pin slew %.1f ps at %s" $title $clock $worst_slew $worst_slew_pin]
        unset arrivals arrival_of
    }
}

# take the macros off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that capture their data, so their clock pins are
# disconnected here and joined to the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_terms} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# clock cells
# The tree and its gates are SLVT, which took about 60 ps off the insertion
# delay at SS against LVT buffers and RVT gates (runs/2026-12-25-cts-gates.rst).
set clock_buffer_cell BUFx12_ASAP7_75t_SL
set strong_buffer_cell BUFx24_ASAP7_75t_SL
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# gates below gates
# A register behind a unit's root gate and a synthesized gate gets its clock
# through two gates and their trees, and the tree builder delays every other
# register to match. The lower gate is moved onto the upper gate's clock
# with the AND of both enables, which gates the same cycles, so that no
# register sits behind more than one gate.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set merged 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    while 1 {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [$driver getInst]
        set name [$inst getName]_enable$merged
        set and_gate [odb::dbInst_create $block $and_master $name]
        set enable_net [odb::dbNet_create $block ${name}_net]
        [$and_gate findITerm A] connect [[$upper findITerm ENA] getNet]
        [$and_gate findITerm B] connect [[$inst findITerm ENA] getNet]
        [$and_gate findITerm Y] connect $enable_net
        [$inst findITerm ENA] disconnect
        [$inst findITerm ENA] connect $enable_net
        set clock_net [[$upper findITerm CLK] getNet]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock_net
        lassign [$inst getLocation] x y
        $and_gate setLocation $x $y
        $and_gate setPlacementStatus PLACED
        incr merged
    }
}
puts "cts: $merged gates moved onto their upper gate's clock"

# clock gates split by location
# A gate's registers can spread over a whole lane band, and its own
# tree would cross the block once more below the gate. Each gate is split
# into clones (same clock, enable and test enable), one for each group of
# nearby sinks, and centred on the median of the group's sinks. A group holds
# at most 40 sinks within 15 um of its centre.
proc sink_groups {points} {
    set count [llength $points]
    set groups [expr {max(1, ($count + 39) / 40)}]
    while 1 {
        set ordered [lsort -real -index 1 [lsort -real -index 0 $points]]
        set centres {}
        for {set group 0} {$group < $groups} {incr group} {
            lappend centres [lrange [lindex $ordered [expr {$group * $count / $groups}]] 0 1]
        }
        for {set pass 0} {$pass < 20} {incr pass} {
            set members [lrepeat $groups {}]
            foreach point $points {
                lassign $point x y
                set best 0
                set best_distance inf
                set group 0
                foreach centre $centres {
                    lassign $centre cx cy
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$distance < $best_distance} {
                        set best $group
                        set best_distance $distance
                    }
                    incr group
                }
                lset members $best [concat [lindex $members $best] [list $point]]
            }
            set centres {}
            set kept {}
            foreach group_points $members {
                if {![llength $group_points]} {
                    continue
                }
                set sum_x 0.0
                set sum_y 0.0
                foreach point $group_points {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                }
                set size [llength $group_points]
                lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
                lappend kept $group_points
            }
            set members $kept
        }
        set radius 0.0
        set largest 0
        foreach centre $centres group_points $members {
            lassign $centre cx cy
            foreach point $group_points {
                set radius [expr {max($radius, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
            }
            set largest [expr {max($largest, [llength $group_points])}]
        }
        if {($radius <= 15000 && $largest <= 40) || $groups * 4 >= $count} {
            return [list $centres $members]
        }
        incr groups
    }
}

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sink_median {gate} {
    set xs {}
    set ys {}
    foreach iterm [gate_sinks $gate] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc place_at_median {gate} {
    lassign [sink_median $gate] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

# A clone for one macro clock pin
# The clone stands beside the pin and drives it alone, so the macro is
# clocked at the depth of the gates' outputs. Hung on a buffer
# below a leaf net instead, the macros were the latest sinks of the tree
# (346.5 ps at SS against 322.8 ps for the latest register, 89.0 ps of skew;
# runs/2026-12-26-cts-macro-gates.rst). Its clock pins are joined to the
# clone's net once the tree is built. An ICGx2 took about 70 ps to drive
# one macro clock pin at SS, an ICGx5 about 45 ps. One clone driving both
# clock pins of a register file left 86.5 ps of slew at SS on the far one.
# The register clones are created from the same master and sized for their
# groups below.
set clone_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
proc macro_clone {gate family macro x y index} {
    set block [ord::get_db_block]
    if {$index == 0} {
        set clone $gate
        set net $family
        $clone swapMaster $::clone_gate_master
    } else {
        set name [$gate getName]_macro$index
        set clone [odb::dbInst_create $block $::clone_gate_master $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    set test_enable [$clone findITerm SE]
    $test_enable disconnect
    $test_enable connect [scan_enable_net $x $y]
    dict set ::macro_gate_nets [list $macro [$family getName]] $net
}

proc split_gate {gate} {
    set block [ord::get_db_block]
    set family [[$gate findITerm GCLK] getNet]
    dict lappend ::clone_nets [$family getName] $family
    set points {}
    foreach iterm [gate_sinks $gate] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    # one clone for each macro clock pin that the gate clocks, the gate
    # itself for the first when it clocks nothing else
    set macro_index [expr {[llength $points] ? 1 : 0}]
    set added 0
    if {[dict exists $::macro_points [$family getName]]} {
        foreach {macro location} [dict get $::macro_points [$family getName]] {
            lassign $location x y
            macro_clone $gate $family $macro $x $y $macro_index
            if {$macro_index} {
                incr added
            }
            incr macro_index
        }
    }
    if {![llength $points]} {
        return $added
    }
    set members [lindex [sink_groups $points] 1]
    set index 0
    set clones {}
    foreach group_points $members {
        if {$index == 0} {
            set clone $gate
        } else {
            set name [$gate getName]_clone$index
            set clone [odb::dbInst_create $block $::clone_gate_master $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            dict lappend ::clone_nets [$family getName] $net
            foreach point $group_points {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        lappend clones $clone
        incr index
    }

    # placed once every group is on its own net
    foreach clone $clones {
        place_at_median $clone
        lassign [$clone getLocation] x y
        set test_enable [$clone findITerm SE]
        $test_enable disconnect
        $test_enable connect [scan_enable_net $x $y]
    }
    return [expr {$index - 1 + $added}]
}

# the macro clock pins, by the gate net that clocked them, each with a place
# just outside the macro's edge beside it
set macro_points {}
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm net
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set macro_box [$macro getBBox]
    set side [expr {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax] ? 1500 : -3000}]
    dict set macro_points [$net getName] [$macro getName]/[[$iterm getMTerm] getName] \
        [list [expr {$pin_x + $side}] $pin_y]
}
set macro_gate_nets {}
set clone_nets {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    incr clones [split_gate $gate]
}
puts [format "cts: %d gates, %d clones added" [llength $gates] $clones]

# gates apart
# Of two gates whose clock pins lie on one point the tree builder leaves one
# off the tree, with its CLK unconnected, and gates centred on one median did
# that. A gate whose clock pin falls on another's is shifted by its width
# until the point is free.
set clock_points {}
set shifted 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    while 1 {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        if {![dict exists $clock_points "$x $y"]} {
            break
        }
        lassign [$inst getLocation] gate_x gate_y
        $inst setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
        incr shifted
    }
    dict set clock_points "$x $y" 1
}
puts "cts: $shifted gates shifted off another gate's clock pin"

# gates sized for their groups
# A gate drives its flops without a buffer between, so its size follows its
# load. These sizes by register count give the tree builder about the right
# input pins, and every gate is sized again on the built tree. The macro
# clones start at the ICGx5, which one macro clock pin needs.
set gate_sizes {8 ICGx2 20 ICGx3 30 ICGx4}
set size_count {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks == 0} {
        continue
    }
    set size ICGx5
    foreach {most name} $gate_sizes {
        if {$sinks <= $most} {
            set size $name
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    dict incr size_count $size
}
puts "cts: gates by size $size_count"

# scan_en nets split by location
# The placement estimate gave the scan_en nets about 150 ps of slew at SS,
# but a buffer driving 78 SE pins in 13 x 11 um read 340 ps once routed and
# extracted, above the 320 ps limit, where the estimate gave it 104 ps and
# repair on extracted parasitics found nothing to do
# (runs/2026-12-26-scan-enable-split.rst). So every net of the scan_en
# tree with more than $limit loads has its loads grouped by location, each
# group on a buffer of its own at the group's centre.
proc scan_enable_groups {points limit} {
    set count [llength $points]
    set groups [expr {int(ceil($count / (0.75 * $limit)))}]
    set ordered [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend centres [lrange [lindex $ordered [expr {$group * $count / $groups}]] 0 1]
    }
    for {set pass 0} {$pass < 15} {incr pass} {
        set members [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        set kept {}
        foreach group_points $members {
            if {![llength $group_points]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach point $group_points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            lappend centres [list [expr {$sum_x / [llength $group_points]}] \
                [expr {$sum_y / [llength $group_points]}]]
            lappend kept $group_points
        }
        set members $kept
    }
    return [list $centres $members]
}

proc split_scan_enable_nets {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_enable_cell]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set split 0
    set added 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
            lassign [$inst getLocation] x y
            lappend loads [list $x $y $iterm]
        }
        if {[llength $loads] <= $limit || [$net getName] eq "scan_en"} {
            continue
        }
        lassign [scan_enable_groups $loads $limit] centres members
        foreach centre $centres group_points $members {
            set name scan_en_split_$added
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block ${name}_net]
            foreach point $group_points {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $group_net
            $buffer setLocation {*}$centre
            $buffer setPlacementStatus PLACED
            incr added
        }
        incr split
    }
    puts "scan_enable: $split nets over $limit loads split, $added buffers added"
}

split_scan_enable_nets 24

# clock tree
# The tree builder puts the gates on a tree of their own and clusters them in
# fours by default, which made that tree six buffers deep, so they are
# clustered by 16 within 30 um.
unset_dont_use [list $clock_buffer_cell $strong_buffer_cell]
estimate_parasitics -placement
set macro_gates {}
dict for {key net} $macro_gate_nets {
    dict set macro_gates [[[$net getFirstOutput] getInst] getName] 1
}
set gate_clocks {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_clocks [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
}
# Each gate and clone drives its own group of sinks directly, so the tree is
# built on the two root nets only. Below the gates the builder had added a
# buffer and about 2.4 leaf buffers for every gate, 1,771 BUFx12 in all,
# which took 11.6 mW of the workload's 50.7 mW in release 1.0
# (runs/2026-12-26-power-budget.rst).
set root_nets {}
foreach clock {clk aclk} {
    lappend root_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_buffer_cell -buf_list $clock_buffer_cell \
    -clk_nets $root_nets \
    -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 30 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# macro clones onto the gates' tree
# The tree builder takes a gate with nothing on its output for no sink and
# leaves it on the clock's root net, so each macro clone is joined to the
# tree net of the nearest other gate on the same clock.
foreach name [dict keys $macro_gates] {
    set clone [$block findInst $name]
    set root_net [dict get $gate_clocks $name]
    lassign [$clone getLocation] x y
    set nearest ""
    dict for {other clock} $gate_clocks {
        if {$clock ne $root_net || [dict exists $macro_gates $other]} {
            continue
        }
        set gate [$block findInst $other]
        if {$gate eq "NULL"} {
            continue
        }
        set net [[$gate findITerm CLK] getNet]
        if {[$net getName] eq $root_net} {
            continue
        }
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        puts "cts: $name left on [[[$clone findITerm CLK] getNet] getName]"
        continue
    }
    [$clone findITerm CLK] disconnect
    [$clone findITerm CLK] connect $nearest
    puts [format "cts: %s clocked from %s, %.1f um away" $name [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

# registers and gates left on a trunk
# The tree builder can leave a register on a net that also drives buffers of
# the level below. One such register sat 97 um from its BUFx24 and read
# 109.6 ps of clock-pin slew at SS. It does the same with clock gates: a
# clone for one spare flop, on a net one level above the leaves, clocked its
# flop at 212.2 ps at SS, 12 ps before the earliest register, and set the
# skew of clk (81.7 ps; runs/2026-12-27-respin-flow.rst). Each is moved to
# the leaf net of the same clock whose buffer is nearest to it.
foreach root_net $root_nets {
    set leaves {}
    set trunk_registers {}
    set pending [list [$block findNet $root_net]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set buffers 0
        set registers {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                incr buffers
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] || [string match ICG* $master]} {
                lappend registers $iterm
            }
        }
        set driver [$current getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {$buffers == 0} {
            lappend leaves [list $current [$driver getInst]]
        } else {
            lappend trunk_registers {*}$registers
        }
    }
    foreach iterm $trunk_registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach leaf $leaves {
            lassign $leaf net buffer
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "cts: no leaf net on $root_net for [[$iterm getInst] getName]"
        }
        set trunk [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $nearest
        puts [format "cts: %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
            $trunk [$nearest getName] [expr {$nearest_distance / 1000.0}]]
    }
}

# macros onto the register tree
# A macro clock pin below a gate joins that gate's clone beside the macro.
# Any other goes on a buffer of its own beside the macro, driven from the
# same net as the leaf buffer nearest to the pin, so that the macro is
# clocked with those registers without loading their leaf net.
proc leaf_drivers {net} {
    set drivers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set driver [$current getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set feed $current
        } else {
            set feed ""
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match SDF* $master] && $feed ne ""} {
                lappend drivers [list [$driver getInst] $feed]
                set feed ""
            }
            if {![string match BUF* $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend pending $output
            foreach load [$output getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lappend drivers [list $inst $current]
                    break
                }
            }
        }
    }
    return $drivers
}

set db [ord::get_db]
set clock_buffer [$db findMaster $clock_buffer_cell]
set macro_buffers {}
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm net
    set key [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]]
    if {[dict exists $macro_gate_nets $key]} {
        $iterm connect [dict get $macro_gate_nets $key]
        puts [format "cts: %s/%s on a clone of its gate" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set family [list $net]
    if {[dict exists $clone_nets [$net getName]]} {
        set family [dict get $clone_nets [$net getName]]
    }
    set nearest ""
    foreach family_net $family {
        foreach candidate [leaf_drivers $family_net] {
            lassign $candidate driver feed
            set location [$driver getLocation]
            set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $driver
                set nearest_feed $feed
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq ""} {
        set nearest [[$net getFirstOutput] getInst]
        set nearest_feed $net
    }
    set macro [$iterm getInst]
    set key [list [$macro getName] [$nearest getName]]
    if {![dict exists $macro_buffers $key]} {
        set name clkbuf_macro_[dict size $macro_buffers]
        set buffer [odb::dbInst_create $block $clock_buffer $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $nearest_feed
        [$buffer findITerm Y] connect $buffer_net
        set macro_box [$macro getBBox]
        set side [expr {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax] ? 1500 : -1500}]
        $buffer setLocation [expr {$pin_x + $side}] $pin_y
        $buffer setPlacementStatus PLACED
        dict set macro_buffers $key $buffer_net
        puts [format "cts: %s beside %s, driven with %s" $name [$macro getName] [$nearest getName]]
    }
    $iterm connect [dict get $macro_buffers $key]
}

# gates left without loads once their lower gates moved
set removed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "cts: $removed gates without loads removed"

# clock port buffers
# The port's driver would otherwise drive the wire to the tree's root in the
# middle of the block, which cost about 60 ps of insertion delay at the slow
# corner, so a strong buffer is placed at each clock port.
foreach clock {clk aclk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set tree_net [odb::dbNet_create $block ${clock}_tree]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $strong_buffer_cell] ${clock}_port_buffer]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $tree_net
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {min(([$port_box yMin] + [$port_box yMax]) / 2, [[$block getCoreArea] yMax] - 1000)}]
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
}

# strong drivers for long clock wires
# A few leaf clusters gather registers scattered over 60 to 100 um, whose
# clock-pin slew then breaks the specification's limit, so the buffers of
# such spread nets are upsized.
set strong_buffer [$db findMaster $strong_buffer_cell]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [$clock_buffer getName]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set net_box [$net getTermBBox]
    if {[$net_box dx] + [$net_box dy] > 60000} {
        $inst swapMaster $strong_buffer
        puts [format "cts: %s upsized for a net of %.0f um" [$inst getName] \
            [expr {([$net_box dx] + [$net_box dy]) / 1000.0}]]
    }
}

# port budgets from the built tree
# The constraints are read again, so that clocks are propagated and the port
# delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# clock gates sized for the built tree
# The SDC sets no clock-path slew limit, and sign-off holds the registers'
# clock pins to 60 ps at TT. The ECO steps up a gate whose registers read
# more than 62 ps at SS once routed, and every gate that it stepped up on the
# 1.1 layout read more than 53 ps here, with the placement estimate
# (runs/2026-12-27-clock-gate-legalization.rst). So a gate over 53 ps takes
# the next size up. A gate steps down only while the smaller size reads at
# most 47 ps, which stays under 62 ps at the largest ratio of routed to
# estimated slew seen on that layout (1.31).
# The kit's ICGx2p67DC and ICGx4DC drive no better than the ICGx3 and ICGx4
# at more than twice the clock pin load, and ICGx1 and ICGx5p33DC have no
# SLVT gate-level model in the testbench, so they are left out.
set gate_up_bound 53.0
set gate_down_bound 47.0
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set gate_pins {}
set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pins {}
    set registers 1
    foreach iterm [gate_sinks $inst] {
        lappend pins [get_pins [$iterm getName]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set registers 0
        }
    }
    dict set gate_pins $inst $pins
    if {$registers} {
        dict set register_gates $inst [[$inst getMaster] getName]
    }
}

proc sinks_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc swap_size {inst size} {
    regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] flavour
    $inst swapMaster [[ord::get_db] findMaster $size$flavour]
}

# A larger gate loads the tree above it more, so the estimate is made again
# after each round.
set largest [expr {[llength $gate_sizes] - 1}]
for {set round 1} {$round <= 3} {incr round} {
    set up 0
    set down 0
    set over {}
    dict for {inst pins} $gate_pins {
        regexp {^(ICG[^_]*)_} [[$inst getMaster] getName] -> size
        set index [lsearch $gate_sizes $size]
        if {$index < 0} {
            error "cts: clock gate [$inst getName] is a [[$inst getMaster] getName], which has no place in the size list"
        }
        set start $index
        set slew [sinks_slew $pins]
        if {$slew > $gate_up_bound} {
            while {$slew > $gate_up_bound && $index < $largest} {
                incr index
                swap_size $inst [lindex $gate_sizes $index]
                set slew [sinks_slew $pins]
            }
            if {$index > $start} {
                incr up
            }
            if {$slew > $gate_up_bound} {
                lappend over [format "%s %.1f ps" [$inst getName] $slew]
            }
            continue
        }
        while {$index > 0} {
            swap_size $inst [lindex $gate_sizes [expr {$index - 1}]]
            if {[sinks_slew $pins] > $gate_down_bound} {
                swap_size $inst [lindex $gate_sizes $index]
                break
            }
            incr index -1
        }
        if {$index < $start} {
            incr down
        }
    }
    puts "cts: gate sizing round $round: $up up, $down down, [llength $over] over $gate_up_bound ps at the largest size"
    foreach gate $over {
        puts "cts: $gate at the largest size"
    }
    estimate_parasitics -placement
    if {$up == 0 && $down == 0} {
        break
    }
}
set size_count {}
dict for {inst pins} $gate_pins {
    regexp {^(ICG[^_]*)_} [[$inst getMaster] getName] -> size
    dict incr size_count $size
}
puts "cts: gates by size on the tree $size_count"

# a resized gate centred on its registers again
dict for {inst master} $register_gates {
    if {[[$inst getMaster] getName] ne $master} {
        place_at_median $inst
    }
}
estimate_parasitics -placement

# aclk delayed to clk
# The clk domain reads the register file on aclk directly, so the two trees
# must end together. The aclk tree is far shallower, so a chain of buffers
# ahead of its port buffer brings its mean arrival to that of clk. A stage
# adds about 18 ps at SS, and the chain is measured and extended until the
# means are within half a stage.
set port_buffer [$block findInst aclk_port_buffer]
set chain_net [[$block findBTerm aclk] getNet]
[$port_buffer findITerm A] disconnect
lassign [$port_buffer getLocation] chain_x chain_y
set stages 0
for {set pass 0} {$pass < 4} {incr pass} {
    [$port_buffer findITerm A] connect $chain_net
    estimate_parasitics -placement
    set offset [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    puts [format "cts: aclk %.1f ps ahead of clk with %d delay buffers" $offset $stages]
    set more [expr {int(round($offset / 18.0))}]
    if {$more <= 0} {
        break
    }
    [$port_buffer findITerm A] disconnect
    for {set stage $stages} {$stage < $stages + $more} {incr stage} {
        set buffer [odb::dbInst_create $block $clock_buffer aclk_delay_$stage]
        [$buffer findITerm A] connect $chain_net
        set chain_net [odb::dbNet_create $block aclk_delay_${stage}_net]
        $chain_net setSigType CLOCK
        [$buffer findITerm Y] connect $chain_net
        $buffer setLocation $chain_x $chain_y
        $buffer setPlacementStatus PLACED
    }
    incr stages $more
}
if {[[$port_buffer findITerm A] getNet] eq "NULL"} {
    [$port_buffer findITerm A] connect $chain_net
}
report_tree built

# the chain file of placement is rewritten with the chains' new ends
source [file dirname [info script]]/scan_reorder.tcl
reorder_scan_chains $out/scan_chains.txt
estimate_parasitics -placement

# electrical repair
# scan_en is held constant in both modes and would be left unbuffered, so it
# is freed for the repair, with the margins of placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# setup and hold repair at both corners, setup to the guard band of placement
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -max_passes 10000 \
    -setup_margin 30 -max_utilization 70

# hold buffers may be the platform's delay cells, which the *xp* pattern bars
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
# Hold repair keeps 20 ps of setup. Without it, a delay cell on a flop output
# that also feeds a detector path took that path from 26.7 to 6.7 ps.
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 20 -max_utilization 70

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/cts.odb

# tree and timing after repair
estimate_parasitics -placement
report_tree repaired
set moved 0
set farthest 0.0
dict for {inst master} $register_gates {
    lassign [sink_median $inst] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}]
    if {$distance > 2.0} {
        incr moved
    }
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "tree repaired: %d of %d register clock gates more than 2 um from the median of their registers, the farthest %.1f um" \
    $moved [dict size $register_gates] $farthest]
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/cts_hold.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scan_enable_slew "clock tree"
report_design_area
