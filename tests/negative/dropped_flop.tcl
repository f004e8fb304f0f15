# a flop in the middle of chain 0 is taken off it: the next flop takes its scan input, and its own
# scan input is left open
read_db $::env(PLACED)
set block [ord::get_db_block]

proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return ""
}

proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

set flops [chain_flops $block 0]
set dropped [lindex $flops [expr {[llength $flops] / 2}]]
set next [lindex $flops [expr {[llength $flops] / 2 + 1}]]
set link [[$dropped findITerm SI] getNet]
[$dropped findITerm SI] disconnect
[$next findITerm SI] disconnect
[$next findITerm SI] connect $link

puts "dropped [$dropped getName] from chain 0, now [llength [chain_flops $block 0]] flops, before [llength $flops]"
write_db $::env(BAD)
