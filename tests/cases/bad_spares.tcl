# a placed database with the spare island nearest the core centre taken out
read_db $::env(OUT)/placed.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set nearest ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_flop_0$} [$inst getName] -> island]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $island
        set best $distance
    }
}
if {$nearest eq ""} {
    error "bad_spares: no spare islands in $::env(OUT)/placed.odb"
}

set low_net [$block findNet ${nearest}_low]
if {$low_net ne "NULL"} {
    $low_net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${nearest}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$low_net ne "NULL"} {
    odb::dbNet_destroy $low_net
}
puts "bad_spares: island $nearest removed, $removed cells"

file mkdir $::env(OUT)/bad
write_db $::env(OUT)/bad/spares.odb
