# spare cell islands for metal-only changes
# They are made before scan stitching, so that the spare flops join the
# chains like any other flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The kit has no two-input multiplexer. An AO22 with a spare inverter on
# its select forms one.
set spare_pitch 18.0
set spare_logic {
    inverter INVx1_ASAP7_75t_R 3
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 2
    oai21 OAI21x1_ASAP7_75t_R 2
    mux AO22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# keep-outs
# Each macro's halo is widened by 2 um, which an island's cells need once
# legalized, and the outer 6 um of the core hold the port buffers.
set macro_clearance [expr {round(4.0 * $dbu)}]
set edge_clearance [expr {round(6.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
            [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
    }
}

proc spare_keepout {x y} {
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $keepout
        }
    }
    return ""
}

proc spare_inside_core {x y} {
    set core $::core
    return [expr {$x >= [$core xMin] + $::edge_clearance && $x <= [$core xMax] - $::edge_clearance &&
        $y >= [$core yMin] + $::edge_clearance && $y <= [$core yMax] - $::edge_clearance}]
}

# an island centre inside a keep-out moves to the nearest free point beyond
# one of its edges
proc spare_site {x y} {
    set keepout [spare_keepout $x $y]
    if {$keepout eq ""} {
        return [list $x $y]
    }
    lassign $keepout x0 y0 x1 y1
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        if {![spare_inside_core $cx $cy] || [spare_keepout $cx $cy] ne ""} {
            continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [lrange $best 1 2]
}

# gated clock branches
# A spare flop takes the clock net of a unit's root gate (a gate that clocks
# other gates), which closes in idle and takes its enable straight from a
# flop. On the synthesized gates below a root gate, whose enables become the
# AND of both at the tree, the sign-off equivalence check left 51 of 72
# spare flops undecided (runs/2026-12-27-spare-cells.rst).
proc clock_gate_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

proc is_root_gate {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set gated_registers {}
set root_gates {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gate [clock_gate_of $clock_net]
    if {$gate eq "NULL"} {
        continue
    }
    if {![dict exists $root_gates $gate]} {
        dict set root_gates $gate [is_root_gate $gate]
    }
    if {[dict get $root_gates $gate]} {
        lassign [$inst getLocation] x y
        lappend gated_registers [list $x $y $clock_net]
    }
}
if {![llength $gated_registers]} {
    error "spares: no register on a unit's root gate"
}

proc nearest_gated_clock {x y} {
    set best inf
    foreach register $::gated_registers {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set best_net $net
        }
    }
    return $best_net
}

# a region that the placement held cells in takes the islands inside it
proc spare_group {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

proc join_region {region inst} {
    if {$region eq "NULL"} {
        return
    }
    set groups [$region getGroups]
    if {[llength $groups]} {
        [lindex $groups 0] addInst $inst
    } else {
        $region addInst $inst
    }
}

# islands
# Distance is Manhattan, the length of the wire that a change adds. Its
# circles are diamonds, which a checkerboard tiles, so the islands stand on
# every other point of a grid of about $spare_pitch, and no row site lies
# much more than one pitch from one. An even count of steps each way puts
# an island on every corner.
set scan_enable [[$block findBTerm scan_en] getNet]
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set supplies [$net getSigType] $net
    }
}
if {[dict size $supplies] != 2} {
    error "spares: no supply nets to connect the spares to"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns [expr {2 * int(ceil([$core dx] / (2 * $spare_pitch * $dbu)))}]
set rows [expr {2 * int(ceil([$core dy] / (2 * $spare_pitch * $dbu)))}]
set islands 0
set moved 0
set joined 0
set spare_count {}
for {set column 0} {$column <= $columns} {incr column} {
    for {set row [expr {$column % 2}]} {$row <= $rows} {incr row 2} {
        set grid_x [expr {[$core xMin] + round($column * [$core dx] / double($columns))}]
        set grid_y [expr {[$core yMin] + round($row * [$core dy] / double($rows))}]
        set grid_x [expr {min(max($grid_x, [$core xMin] + $edge_clearance), [$core xMax] - $edge_clearance)}]
        set grid_y [expr {min(max($grid_y, [$core yMin] + $edge_clearance), [$core yMax] - $edge_clearance)}]
        set site [spare_site $grid_x $grid_y]
        if {$site eq ""} {
            puts "spares: no free place for the island at column $column, row $row"
            continue
        }
        lassign $site x y
        if {$x != $grid_x || $y != $grid_y} {
            incr moved
        }
        set region [spare_group $x $y]
        if {$region ne "NULL"} {
            incr joined
        }
        set prefix spare_${column}_$row

        set cells {}
        foreach {kind master count} $spare_logic {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [list $kind $master $index]
            }
        }
        lappend cells [list flop $spare_flop 0] [list tie_low $spare_tie_low 0] [list tie_high $spare_tie_high 0]

        set half [expr {([llength $cells] + 1) / 2}]
        set widths {0 0}
        set position 0
        foreach cell $cells {
            set master [[ord::get_db] findMaster [lindex $cell 1]]
            if {$master eq "NULL"} {
                error "spares: no master [lindex $cell 1]"
            }
            set line [expr {$position >= $half}]
            lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
            incr position
        }

        # The cells are laid side by side in two rows about the centre and
        # left PLACED, so that the legalizer spreads them into free sites.
        set low_net [odb::dbNet_create $block ${prefix}_low]
        set position 0
        foreach cell $cells {
            lassign $cell kind master_name index
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            set line [expr {$position >= $half}]
            if {$position == 0 || $position == $half} {
                set offset [expr {-[lindex $widths $line] / 2}]
            }
            $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
            $inst setPlacementStatus PLACED

            # global_connect skips dont_touch cells, so the supplies are
            # connected here
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {[dict exists $supplies $type]} {
                    $iterm connect [dict get $supplies $type]
                }
            }
            set offset [expr {$offset + [$master getWidth]}]
            incr position
            join_region $region $inst
            dict incr spare_count $kind

            switch $kind {
                tie_low {
                    [$inst findITerm L] connect $low_net
                    $inst setDoNotTouch 1
                }
                tie_high {
                    $inst setDoNotTouch 1
                }
                flop {
                    # Only the data input is tied. The flop is left free of
                    # dont_touch, since the tree builder stops on such a flop.
                    [$inst findITerm D] connect $low_net
                    [$inst findITerm CLK] connect [nearest_gated_clock $x $y]
                    [$inst findITerm SE] connect $scan_enable
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low_net
                        }
                    }
                    $inst setDoNotTouch 1
                }
            }
        }
        $low_net setDoNotTouch 1
        incr islands
    }
}
puts "spares: $islands islands on a checkerboard of [expr {$columns + 1}] by [expr {$rows + 1}] points, $moved moved out of macro keep-outs, $joined in regions"
puts "spares: [join [lmap {kind count} $spare_count {list $kind $count}] {, }]"
