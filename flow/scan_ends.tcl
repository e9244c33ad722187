# Scan chain ends

# Keep each synchronizer's first stage off the end of a chain and off a change of clock
# The chains are stitched by location before global placement, and a first stage can come last in its
# clock's part of a chain. Its output would then also feed the lockup latch or the scan output, and a first
# stage must feed its second stage alone. Once the cells are placed, such a flop trades places in the chain
# with the scan flop before it, which moves no cell.
set block [ord::get_db_block]
set report $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $report]
set lines [split [string trim [read $stream]] \n]
close $stream

proc scan_input {name} {
    set block [ord::get_db_block]
    if {[string match scan_out* $name]} {
        return [$block findBTerm $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan ends: no instance $name"
    }
    foreach pin {SI D} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "scan ends: $name has no scan input"
}

proc is_first_stage {name} {
    string match *sync.meta* $name
}

set moved 0
set rewritten {}
foreach line $lines {
    if {![regexp {^chain\s+(\d+)\s+(\d+)\s+(.*)$} $line -> index count text]} {
        error "scan ends: [file tail $report] has a line that is not a chain: [string range $line 0 60]"
    }
    set names [regexp -all -inline {\S+} $text]
    for {set at 1} {$at < [llength $names]} {incr at} {
        set name [lindex $names $at]
        set next [expr {$at + 1 < [llength $names] ? [lindex $names [expr {$at + 1}]] : [format "scan_out\[%d\]" $index]}]
        if {![is_first_stage $name] || !([string match scan_lockup_* $next] || [string match scan_out* $next])} {
            continue
        }

        # Swap the first stage with the scan flop before it
        set before [lindex $names [expr {$at - 1}]]
        set master [[[$block findInst $before] getMaster] getName]
        if {![string match SDF* $master] || [is_first_stage $before]} {
            error "scan ends: $name ends its clock in chain $index, and $before before it cannot take its place"
        }
        set before_input [scan_input $before]
        set own_input [scan_input $name]
        set next_input [scan_input $next]
        set before_net [$before_input getNet]
        set own_net [$own_input getNet]
        set next_net [$next_input getNet]
        foreach pin [list $before_input $own_input $next_input] {
            $pin disconnect
        }
        $own_input connect $before_net
        $before_input connect $next_net
        $next_input connect $own_net
        lset names [expr {$at - 1}] $name
        lset names $at $before
        incr moved
        puts "scan ends: $name takes the place of $before in chain $index, ahead of $next"
    }
    lappend rewritten "chain $index $count [join $names { }]"
}

# Write the chain report in the new order
set stream [open $report w]
puts $stream [join $rewritten \n]
close $stream
puts "scan ends: $moved first stages moved"
