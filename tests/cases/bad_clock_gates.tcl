# a clock-tree database with an eighth of the gated flip-flops taken off
# their clock gates and hung on the clk port's net
read_db $::env(OUT)/cts.odb
set block [ord::get_db_block]

proc behind_gate {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set port_net [[$block findBTerm clk] getNet]
set wanted [expr {[llength $flops] / 8}]
set moved 0
foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    if {$moved < $wanted && [behind_gate [$clock_pin getNet]]} {
        $clock_pin disconnect
        $clock_pin connect $port_net
        incr moved
    }
}
puts "bad_clock_gates: $moved of [llength $flops] flip-flops clocked from the clk port"

file mkdir $::env(OUT)/bad
write_db $::env(OUT)/bad/clock_gates.odb
