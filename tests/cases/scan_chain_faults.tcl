#!/usr/bin/env tclsh
# Routed top with two broken scan chains

# The middle flop of chain 3 loses its scan input, so everything behind it shifts unknowns. Chain 8 skips
# one flop, so it comes out one cycle short and of the other polarity.
lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts "scan chain faults: give the results folder of the routed top and a folder for the copy"
    exit 1
}

proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

set netlist [read_file $source/6_final.v]
set chains {}
foreach line [split [read_file $source/scan_chains.txt] \n] {
    if {[regexp {^chain\s+(\d+)\s+\d+\s+(.*)$} $line -> index names]} {
        dict set chains $index [regexp -all -inline {\S+} $names]
    }
}

# Find the text of an instance and the range of its scan input net
# The chain report escapes brackets with a backslash, the netlist writes such names as escaped identifiers.
proc scan_input {netlist name} {
    set plain [string map {\\ ""} $name]
    if {[regexp {^[A-Za-z_][\w$]*$} $plain]} {
        set header " $plain ("
    } else {
        set header " \\$plain  ("
    }
    set start [string first $header $netlist]
    if {$start < 0} {
        error "scan chain faults: $plain is not in the netlist"
    }
    set end [string first ");" $netlist $start]
    if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $netlist -> range] || [lindex $range 0] > $end} {
        return {}
    }
    return $range
}

# Pick two neighbouring flops from the middle of a chain
proc middle_pair {netlist chains index} {
    set names [dict get $chains $index]
    for {set position [expr {[llength $names] / 2}]} {$position < [llength $names]} {incr position} {
        set first [scan_input $netlist [lindex $names [expr {$position - 1}]]]
        set second [scan_input $netlist [lindex $names $position]]
        if {[llength $first] && [llength $second]} {
            return [list [lindex $names [expr {$position - 1}]] $first [lindex $names $position] $second]
        }
    }
    error "scan chain faults: chain $index has no two neighbouring flops"
}

# Route the skipped flop's scan input on to the flop behind it
lassign [middle_pair $netlist $chains 8] skipped skipped_range next next_range
set skipped_net [string range $netlist {*}$skipped_range]
set netlist [string replace $netlist {*}$next_range $skipped_net]
puts "scan chain faults: chain 8 skips $skipped, $next now takes $skipped_net"

# Cut the scan input of a flop in chain 3
lassign [middle_pair $netlist $chains 3] -> -> cut cut_range
set cut_net [string range $netlist {*}$cut_range]
set netlist [string replace $netlist {*}$cut_range ""]
puts "scan chain faults: chain 3 cuts $cut from $cut_net"

# Write the broken copy beside the unchanged chain report
file mkdir $target
set stream [open $target/6_final.v w]
puts -nonewline $stream $netlist
close $stream
file copy -force $source/scan_chains.txt $target/scan_chains.txt
puts "scan chain faults: wrote $target/6_final.v"
