set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $out/synth.v
link_design $::env(TOP)
source [file dirname [info script]]/common.tcl

source [file dirname [info script]]/scan_swap.tcl

set block [ord::get_db_block]
proc microns {dbu} {
    return [expr {double($dbu) / [ord::microns_to_dbu 1]}]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# outline
# outline
# The outline was fixed at RTL freeze: the frozen netlist with scan flops and
# macros takes 17,693 um2, which fills a core of 215.190 x 152.280 um to 54%.
# The die is 1.4 wide to 1 high, and the core sits 2.16 um inside it, a
# multiple of both the row height and the M4 track pitch, so macros flush
# with the core edge keep their pins on track.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set margin 2.16
set core_width 215.190
set core_height 152.280
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
puts [format "floorplan: cells and macros %.1f um2, %.1f%% of the core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
    $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# macros by role
# every macro has its pins on M4 along its left edge, so each is placed R0
# (pins west) or MY (pins east), facing the logic that it serves.
set align {}
set detector {}
set lanes {}
foreach inst $macros {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram7_256x32 {
            lappend align $inst
        }
        fakeregfile_128x64 {
            lappend detector $inst
        }
        fakeregfile_32x46 {
            if {![regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
                error "floorplan: no lane index in $name"
            }
            dict lappend lanes $lane $inst
        }
        default {
            error "floorplan: no place for macro $name"
        }
    }
}
proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
if {[llength $align] != 2 || [llength $detector] != 2 || [dict size $lanes] < 1} {
    error "floorplan: expected 2 alignment, 2 detector and the lane macros"
}
set placed {}
proc put {inst x y orient} {
    global placed
    set dbu [ord::microns_to_dbu 1]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "floorplan: %-50s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# west column: alignment buffers at the north-west and south-west corners,
# facing the stream inputs between them
# The north one stands up to 48 nm below the core top, which keeps its pins
# on the M4 tracks.
set align [by_name $align]
set align_height [microns [[[lindex $align 0] getMaster] getHeight]]
set align_width [microns [[[lindex $align 0] getMaster] getWidth]]
put [lindex $align 0] $core_lx [expr {floor(($core_uy - $align_height) / 0.048) * 0.048}] MY
put [lindex $align 1] $core_lx $core_ly MY

# detector macros along the south edge, facing each other across the
# detector logic
# Each channel leaves rows of 14 um or more between the halos.
set halo 2.0
set channel [expr {14.0 + 2.0 * $halo + 0.4}]
set detector [lsort -command {apply {{a b} {
    expr {[string match *work* [$b getName]] - [string match *work* [$a getName]]}
}}} [by_name $detector]]
set detector_width [microns [[[lindex $detector 0] getMaster] getWidth]]
set work_x [snap [expr {$core_lx + $align_width + $channel}] 0.054]
set spectra_x [snap [expr {$work_x + $detector_width + $channel}] 0.054]
put [lindex $detector 0] $work_x $core_ly MY
put [lindex $detector 1] $spectra_x $core_ly R0

# centre: one band a lane, from the south
# A lane's taps and history stand one above the other at the band's west
# end, backed onto the detector's spectra macro and facing the lane logic.
set lane_x [expr {$spectra_x + $detector_width}]
set lane_count [dict size $lanes]
set band [expr {$core_height / $lane_count}]
foreach lane [lsort -integer [dict keys $lanes]] {
    set pair [dict get $lanes $lane]
    if {[llength $pair] != 2} {
        error "floorplan: lane $lane has [llength $pair] macros"
    }
    set pair [by_name $pair]
    if {[string match *u_taps* [[lindex $pair 1] getName]]} {
        set pair [lreverse $pair]
    }
    lassign $pair taps history
    set height [microns [[$taps getMaster] getHeight]]
    set y [expr {$core_ly + $lane * $band}]
    if {$lane == 0} {
        set y $core_ly
    }
    set y [snap $y 0.048]
    if {$y + 2.0 * $height > $core_uy} {
        error "floorplan: lane $lane macros run past the core top"
    }
    put $taps $lane_x $y MY
    put $history $lane_x [expr {$y + $height}] MY
}

# macro legality: inside the core, on the grid and apart
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [ord::microns_to_dbu $core_lx] || [$box yMin] < [ord::microns_to_dbu $core_ly] ||
        [$box xMax] > [ord::microns_to_dbu $core_ux] || [$box yMax] > [ord::microns_to_dbu $core_uy]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: [llength $placed] of [llength $macros] macros placed"
}

# pins
# stream inputs sit on the west edge between the alignment buffers, the
# cleaned uplink on the east, AXI4-Lite on the north with the write channels
# west of the clocks and the read channels east, and scan on the south clear
# of the macros.
set centre [expr {($core_lx + $core_ux) / 2.0}]
set stream_low [expr {$core_ly + $align_height + 1.0}]
set stream_high [expr {$core_uy - $align_height - 1.0}]
set_io_pin_constraint -pin_names [get_ports {s_axis_dl0_* s_axis_dl1_* s_axis_ul_*}] \
    -region left:$stream_low-$stream_high
set_io_pin_constraint -pin_names [get_ports m_axis_ul_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {s_axil_aw* s_axil_w* s_axil_b*}] \
    -region top:[expr {$core_lx + $align_width + 4.0}]-[expr {$centre - 4.0}]
set_io_pin_constraint -pin_names [get_ports {s_axil_ar* s_axil_r*}] \
    -region top:[expr {$centre + 4.0}]-[expr {$core_ux - 2.0}]
set_io_pin_constraint -pin_names [get_ports {rst_n clk aclk aresetn}] \
    -region top:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}] \
    -region bottom:[expr {$lane_x + 10.0}]-[expr {$core_ux - 2.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# rows, taps and end caps
# rows that a macro leaves shorter than 14 um would get no tap, so they are
# removed and nothing is placed there.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# lane bands
# Each lane's cells are held to a band east of its macros during global
# placement, which otherwise pulls a lane towards the cancel unit and away
# from its read registers' macros. Each band gets the share of the free core
# area that its lane has of the cell area, so that lanes and the rest are
# placed at one density. The bands stop 5.4 um above the core bottom, for
# the scan pins, and 10.8 um below the top, for the register file under the
# AXI4-Lite pins. place.tcl removes them after global placement.
set lane_cells {}
set lane_area {}
foreach lane [dict keys $lanes] {
    dict set lane_cells $lane {}
    dict set lane_area $lane 0.0
}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set inst_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set logic_area [expr {$logic_area + $inst_area}]
    if {[regexp {^u_filter/g_lane\\?\[(\d+)\\?\]\.u_lane/} [$inst getName] -> lane]} {
        dict lappend lane_cells $lane $inst
        dict set lane_area $lane [expr {[dict get $lane_area $lane] + $inst_area}]
    }
}
set free_area [expr {$core_width * $core_height}]
foreach inst $macros {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([microns [$box getDX]] + 2.0 * $halo) * ([microns [$box getDY]] + 2.0 * $halo)}]
}
set band_low [expr {$core_ly + 5.4}]
set band_height [expr {($core_uy - 10.8 - $band_low) / $lane_count}]
set band_west [expr {$lane_x + [microns [[[lindex [dict get $lanes 0] 0] getMaster] getWidth]]}]
foreach lane [lsort -integer [dict keys $lanes]] {
    set width [expr {$free_area * [dict get $lane_area $lane] / $logic_area / $band_height}]
    set x0 [snap $band_west 0.054]
    set y0 [snap [expr {$band_low + $lane * $band_height}] 0.27]
    set x1 [snap [expr {$band_west + $width}] 0.054]
    set y1 [snap [expr {$band_low + ($lane + 1) * $band_height}] 0.27]
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst [dict get $lane_cells $lane] {
        $group addInst $inst
    }
    puts [format "floorplan: lane %d band %.3f %.3f %.3f %.3f, %d cells of %.1f um2, %.0f%% of the band" \
        $lane $x0 $y0 $x1 $y1 [llength [dict get $lane_cells $lane]] [dict get $lane_area $lane] \
        [expr {100.0 * [dict get $lane_area $lane] / (($x1 - $x0) * ($y1 - $y0))}]]
}

write_db $out/floorplan.odb
