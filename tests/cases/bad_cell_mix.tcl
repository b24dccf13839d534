# a routed database with two cells in five swapped to their SLVT twins
read_db $::env(OUT)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL}]]
    if {$twin ne "NULL" && $twin ne $master && $swapped < $cells * 2 / 5} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "bad_cell_mix: $swapped of $cells cells swapped to SLVT"

file mkdir $::env(OUT)/bad
write_db $::env(OUT)/bad/cell_mix.odb
