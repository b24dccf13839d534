# a placed database with lane 0 split in two on purpose: the cells of its
# eastern half move north by half the core height, into another lane's band
read_db build/pimc/placed.odb
set block [ord::get_db_block]

set cells {}
set xs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_filter/g_lane\\?\[0\\?\]\.u_lane/} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend cells $inst
        lappend xs [lindex [$inst getLocation] 0]
    }
}
set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set core [$block getCoreArea]
set shift [expr {[$core dy] / 2}]
foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$x > $middle} {
        $inst setLocation $x [expr {$y + $shift}]
    }
}

write_db build/pimc/bad/split_lane.odb
