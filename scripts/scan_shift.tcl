#!/usr/bin/env tclsh
# Scan shift simulation

set script_dir [file dirname [file normalize [info script]]]
set problems {}
set on_chain {}

proc problem {text} {
    lappend ::problems $text
    puts "scan shift: $text"
}

proc finish {verdict} {
    if {$verdict eq "PASS"} {
        puts "scan shift: PASS"
        exit 0
    }
    puts "scan shift: FAIL ($verdict)"
    exit 1
}

# Read the options
set options [dict create -limit 600]
if {[llength $argv] % 2} {
    finish "options come in pairs: $argv"
}
foreach {name value} $argv {
    if {$name ni {-top -bank -out -cells -macros -simulator -limit -description}} {
        finish "unknown option $name"
    }
    dict set options $name $value
}
foreach name {-top -bank -out -cells -macros -simulator} {
    if {![dict exists $options $name] || [dict get $options $name] eq ""} {
        finish "option $name is missing (scan_shift.tcl -top DIR -bank DIR -out DIR -cells DIR -macros DIR -simulator COMMAND)"
    }
}

# Check the inputs
set top_netlist [file join [dict get $options -top] 6_final.v]
set top_chains [file join [dict get $options -top] scan_chains.txt]
set bank_netlist [file join [dict get $options -bank] 6_final.v]
set bank_chains [file join [dict get $options -bank] scan_chains.txt]
set cell_models [lsort [glob -nocomplain -directory [dict get $options -cells] asap7sc7p5t_*_RVT_TT_*.v]]
set macro_models [lmap name {fakeram7_256x34 fakeregfile_32x46} {
    file join [dict get $options -macros] $name.v
}]
set bench [file join $script_dir scan_shift.sv]
foreach file [list $top_netlist $top_chains $bank_netlist $bank_chains {*}$macro_models $bench] {
    if {![file readable $file]} {
        finish "missing input $file"
    }
}
if {[llength $cell_models] < 5} {
    finish "cell models missing in [dict get $options -cells]"
}
set description ""
if {[dict exists $options -description]} {
    set description [dict get $options -description]
    if {![file readable $description]} {
        finish "missing input $description"
    }
}

proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Map instance names to their cell
# The chain reports give the database's names, with the brackets escaped by a backslash. The netlist gives
# the same names as escaped identifiers.
proc read_instances {text} {
    set cells {}
    foreach {-> cell name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(} $text] {
        dict set cells [string map {\\ ""} $name] $cell
    }
    return $cells
}

# Read one chain report into a dictionary of chain index to count and names
proc read_chains {path} {
    set chains {}
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^chain\s+(\d+)\s+(\d+)(.*)$} $line -> index count names]} {
            problem "[file tail $path] line $number is not a chain: [string range $line 0 60]"
            continue
        }
        dict set chains $index [list $count [regexp -all -inline {\S+} $names]]
    }
    return $chains
}

# Take the length and inversion of each element of a chain
# Every scan flop of the kit drives QN, so it inverts. A lockup latch passes its data in the low phase of the
# clock before it and adds no cycle. A block's segment counts as its own chains.
proc chain_elements {level index names cells segments} {
    set length 0
    set inverts 0
    foreach name $names {
        set key [string map {\\ ""} $name]
        if {![dict exists $cells $key]} {
            problem "$level chain $index: $name is not in the netlist"
            continue
        }
        if {[dict exists $::on_chain $level $key]} {
            problem "$level chain $index: $name is also on chain [dict get $::on_chain $level $key]"
        }
        dict set ::on_chain $level $key $index
        set cell [dict get $cells $key]
        if {[regexp {^D[HL]Lx} $cell]} {
            continue
        }
        if {[regexp {^SDF[HL]x} $cell]} {
            incr length
            set inverts [expr {!$inverts}]
        } elseif {[dict exists $segments $cell]} {
            lassign [dict get $segments $cell] segment_length segment_inverts
            incr length $segment_length
            set inverts [expr {$inverts ^ $segment_inverts}]
        } else {
            problem "$level chain $index: $name is a $cell, which cannot shift"
        }
    }
    return [list $length $inverts]
}

# Report scan flops that no chain reaches
# Spare flops are left off the chains on purpose.
proc unchained {level cells} {
    set missing {}
    dict for {name cell} $cells {
        if {[regexp {^SDF[HL]x} $cell] && ![string match spare_* $name] && ![dict exists $::on_chain $level $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        problem "$level: [llength $missing] scan flops are on no chain, such as [lrange $missing 0 2]"
    }
}

# Read a scan description into a dictionary of chain index to ports, length, inversion and elements
# Cells inside a block's segment are left out, so that the elements line up with the chain report.
proc read_description {path} {
    set chains {}
    set index ""
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            chain {
                if {![regexp {^chain (\d+) in (\S+) out (\S+) length (\d+) inverts ([01])$} [join $words] -> index in out length inverts]} {
                    problem "[file tail $path] line $number is not a chain header"
                    set index ""
                    continue
                }
                if {[dict exists $chains $index]} {
                    problem "[file tail $path] describes chain $index twice"
                }
                dict set chains $index [dict create in $in out $out length $length inverts $inverts elements {}]
            }
            cell - lockup {
                set name [lindex $words end]
                if {$index ne "" && [string first / $name] < 0} {
                    dict with chains $index { lappend elements $name }
                }
            }
            segment {
                if {$index ne ""} {
                    dict with chains $index { lappend elements [lindex $words 1] }
                }
            }
            end {
                set index ""
            }
        }
    }
    return $chains
}

# Prepare the output folder
set out [file normalize [dict get $options -out]]
file mkdir $out
puts "scan shift: reading [file normalize $bank_netlist]"
set bank_text [read_file $bank_netlist]
puts "scan shift: reading [file normalize $top_netlist]"
set top_text [read_file $top_netlist]
if {![regexp -line {^module\s+(\w+)} $bank_text -> bank_module]} {
    finish "no module in $bank_netlist"
}

# Sum the bank's chains into its segment
set bank_cells [read_instances $bank_text]
set bank_length 0
set bank_inverts 0
dict for {index chain} [read_chains $bank_chains] {
    lassign $chain count names
    lassign [chain_elements $bank_module $index $names $bank_cells {}] length inverts
    if {$length != $count} {
        problem "$bank_module chain $index: the report counts $count flops, its elements $length"
    }
    incr bank_length $length
    set bank_inverts [expr {$bank_inverts ^ $inverts}]
}
unchained $bank_module $bank_cells
puts "scan shift: $bank_module segment holds $bank_length flops, inverting [expr {$bank_inverts ? "yes" : "no"}]"
set segments [dict create $bank_module [list $bank_length $bank_inverts]]

# Expect each chain of the top at the length of its elements
set top_cells [read_instances $top_text]
set top_chain_list [read_chains $top_chains]
set chain_count [dict size $top_chain_list]
if {![regexp -line {^\s*input\s+\[(\d+):0\]\s+scan_in;} $top_text -> msb]} {
    finish "the top netlist has no scan_in bus"
}
if {$chain_count != $msb + 1} {
    problem "the chain report lists $chain_count chains, scan_in has [expr {$msb + 1}] bits"
}
set lengths {}
set inversions {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $top_chain_list $index]} {
        finish "chain $index is missing from $top_chains"
    }
    lassign [dict get $top_chain_list $index] count names
    lassign [chain_elements top $index $names $top_cells $segments] length inverts
    if {$length != $count} {
        problem "chain $index: the report counts $count, its elements $length"
    }
    lappend lengths $count
    lappend inversions $inverts
}
unchained top $top_cells

# Hold the scan description to the chain report
if {$description ne ""} {
    puts "scan shift: comparing [file normalize $description] with the chain report"
    set described [read_description $description]
    if {[dict size $described] != $chain_count} {
        problem "the description lists [dict size $described] chains, the chain report $chain_count"
    }
    for {set index 0} {$index < $chain_count} {incr index} {
        if {![dict exists $described $index]} {
            problem "description: chain $index is missing"
            continue
        }
        set entry [dict get $described $index]
        foreach {key expected} [list in "scan_in\[$index\]" out "scan_out\[$index\]" \
                length [lindex $lengths $index] inverts [lindex $inversions $index]] {
            if {[dict get $entry $key] ne $expected} {
                problem "description: chain $index $key is [dict get $entry $key], the chain report gives $expected"
            }
        }
        set reported [lmap name [lindex [dict get $top_chain_list $index] 1] { string map {\\ ""} $name }]
        set listed [dict get $entry elements]
        if {$listed ne $reported} {
            for {set at 0} {$at < max([llength $listed], [llength $reported])} {incr at} {
                if {[lindex $listed $at] ne [lindex $reported $at]} {
                    break
                }
            }
            problem "description: chain $index differs from the chain report at element [expr {$at + 1}],\
                [lindex $listed $at] in place of [lindex $reported $at]"
        }
    }
    puts "scan shift: the description lists [dict size $described] chains"
}

# Write the expected chains for the bench
set stream [open $out/scan_shift_chains.sv w]
puts $stream "// Scan chains of the routed top\n"
puts $stream "// Written by scripts/scan_shift.tcl from [file normalize $top_chains]"
puts $stream "`timescale 1ns/1ps\n"
puts $stream "package scan_shift_chains;"
puts $stream "  localparam int CHAINS = $chain_count;"
puts $stream "  localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $stream "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $stream "  localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
puts $stream "endpackage"
close $stream

# Copy the netlists with every threshold voltage mapped onto the regular one
# The kit models only the regular-threshold cells, and each other flavour has the same function.
foreach {text name} [list $bank_text bank.v $top_text top.v] {
    set stream [open $out/$name w]
    puts -nonewline $stream [regsub -all -line {^(\s*\w+_ASAP7_75t_)(L|SL)(\s)} $text {\1R\3}]
    close $stream
}
unset bank_text top_text

# Write the file list
set stream [open $out/files.f w]
foreach file [list $out/scan_shift_chains.sv $bench $out/top.v $out/bank.v {*}$macro_models {*}$cell_models] {
    puts $stream $file
}
close $stream

# Simulate under a time limit
set limit [dict get $options -limit]
puts "scan shift: simulating $chain_count chains, limit $limit s"
set started [clock seconds]
set log [open $out/simulation.log w]
set pipe [open |[list timeout --kill-after=10 $limit {*}[dict get $options -simulator] $out/files.f 2>@1] r]
set chain_lines {}
set measured {}
set verdict ""
while {[gets $pipe line] >= 0} {
    puts $log $line
    puts $line
    if {[regexp {^chain\s+(\d+)\s.*\s(PASS|FAIL)$} $line -> index result]} {
        dict set chain_lines $index $result
    }
    if {[regexp {^chain\s+(\d+)\s+length (\d+) inverts ([01])} $line -> index length inverts]} {
        dict set measured $index [list $length $inverts]
    }
    regexp {^scan shift: (PASS|FAIL)} $line -> verdict
}
set status 0
if {[catch {close $pipe} message options_of_close]} {
    set code [lindex [dict get $options_of_close -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        set status [lindex [dict get $options_of_close -errorcode] 2]
    } else {
        set status -1
    }
}
close $log
puts "scan shift: the simulation took [expr {[clock seconds] - $started}] s and ended with status $status"

# Judge the run
if {$status == 124 || $status == 137} {
    finish "time-out after $limit s"
}
if {[dict size $chain_lines] != $chain_count} {
    finish "the simulation reported [dict size $chain_lines] of $chain_count chains, see $out/simulation.log"
}
if {$description ne ""} {
    dict for {index shifted} $measured {
        if {![dict exists $described $index]} {
            continue
        }
        lassign $shifted length inverts
        set entry [dict get $described $index]
        if {$length != [dict get $entry length] || $inverts != [dict get $entry inverts]} {
            problem "description: chain $index shifts with length $length inverts $inverts,\
                the description gives [dict get $entry length] and [dict get $entry inverts]"
        }
    }
}
set failing [llength [lsearch -all [dict values $chain_lines] FAIL]]
if {$failing} {
    finish "$failing of $chain_count chains fail"
}
if {$status != 0 || $verdict ne "PASS"} {
    finish "the simulation ended with status $status, see $out/simulation.log"
}
if {[llength $problems]} {
    finish "[llength $problems] problems in the chain reports or the description"
}
finish PASS
