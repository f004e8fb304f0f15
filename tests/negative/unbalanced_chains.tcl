# a run of flops leaves chain 1 for the middle of chain 0, and both chains stay whole
set file [open scripts/check_floorplan.tcl]
if {![regexp {set scan_chain_limit (\d+)} [read $file] -> scan_chain_limit]} { error "no scan_chain_limit in the check" }
close $file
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

set target [chain_flops $block 0]
set source [chain_flops $block 1]

# chain 0 ends 100 flops over the limit, which also breaks the balance
set count [expr {min($scan_chain_limit + 100 - [llength $target], [llength $source] - 2)}]
set first [expr {([llength $source] - $count) / 2}]
set head [lindex $source $first]
set after_run [lindex $source [expr {$first + $count}]]
set after_insert [lindex $target [expr {[llength $target] / 2}]]

# three scan inputs trade nets: the run's head takes chain 0's link, the flop after the run
# takes the run's old input, and chain 0 resumes from the run's tail
set links {}
foreach flop [list $head $after_run $after_insert] {
    set pin [$flop findITerm SI]
    lappend links [$pin getNet]
    $pin disconnect
}
lassign $links head_net after_run_net after_insert_net
[$head findITerm SI] connect $after_insert_net
[$after_run findITerm SI] connect $head_net
[$after_insert findITerm SI] connect $after_run_net

puts "moved $count flops of chain 1, from [$head getName], into chain 0 after flop [expr {[llength $target] / 2}]"
puts "chain lengths now [llength [chain_flops $block 0]] and [llength [chain_flops $block 1]], before [llength $target] and [llength $source]"
write_db $::env(BAD)
