set out $::env(OUT)
read_db $out/eco.odb

# fill every row after routing, since fill cells have no signal pins
# The placer fills each gap in the threshold voltage of the cells beside it,
# with the widest cell that fits first, so decap cells (four sites and
# wider) go where they fit and fillers take the rest.
set fill_masters {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose

# fill by kind
set fill_count {}
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DECAP|FILLER)} [$master getName] -> kind]} {
        dict incr fill_count $kind
        if {$kind eq "DECAP"} {
            set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
        }
    }
}
set dbu [ord::microns_to_dbu 1]
puts [format "fill: %d decap cells of %.1f um2, %d fillers" [dict get $fill_count DECAP] \
    [expr {$decap_area / $dbu / $dbu}] [dict get $fill_count FILLER]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the database and the DEF are written before any extraction, which would
# drop the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
