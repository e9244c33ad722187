# Target figures of the final layouts

package require json

# Read the options
set options [dict create]
foreach {name value} $argv {
    dict set options [string trimleft $name -] $value
}
proc option {name} {
    global options
    if {![dict exists $options $name]} {
        puts "targets: FAIL, option -$name is missing"
        exit 2
    }
    return [dict get $options $name]
}

# Limits
# The IR-drop share of each level comes from its locked limits, the rest from the requirements.
set slvt_limit 25.0
set chain_count 12
set chain_spread_limit 5.0
set ir_total_limit 3.0
set bank_copies 8

# Collect the table
set rows {}
set misses {}
proc row {target limit measured good} {
    global rows misses
    set verdict [expr {$good ? "ok" : "FAIL"}]
    lappend rows [list $target $limit $measured $verdict]
    if {!$good} {
        lappend misses $target
    }
}

proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Read the floorplan check's log
# A log without the closing line comes from a check that stopped, so none of its lines count.
proc floorplan_lines {path} {
    puts "targets: reading the floorplan check $path"
    if {![file exists $path]} {
        error "no floorplan check log $path"
    }
    set lines {}
    set closed 0
    foreach line [split [read_file $path] \n] {
        if {[regexp {^check_floorplan: (ok  |FAIL) (.*)$} $line -> verdict text]} {
            lappend lines [list [string trim $verdict] $text]
        }
        if {[regexp {^check_floorplan: \S+ (PASSED|FAILED with \d+ findings)$} $line]} {
            set closed 1
        }
    }
    if {!$closed} {
        error "the floorplan check in $path did not finish"
    }
    return $lines
}

# Read one limit of a locked limits file
proc limit_of {path key} {
    foreach line [split [read_file $path] \n] {
        if {[regexp "^\\s*$key\\s*=\\s*(\[0-9.\]+)\\s*(#.*)?$" $line -> value]} {
            return $value
        }
    }
    error "no $key in $path"
}

# Utilization at the first placement
if {[catch {
    set lines [floorplan_lines [option place_log]]
    set found 0
    foreach entry $lines {
        lassign $entry verdict text
        if {[regexp {^starting utilization ([0-9.]+)%} $text -> figure]} {
            row "starting utilization, synthesized cells and macros" "at most 52.0%" "$figure%" [expr {$verdict eq "ok"}]
            set found 1
        }
    }
    if {!$found} {
        error "no starting utilization in [option place_log]"
    }
} problem]} {
    row "starting utilization, synthesized cells and macros" "at most 52.0%" $problem 0
}

# Outline, pin sides and scan chains of the final top
if {[catch {set top_lines [floorplan_lines [option top_log]]} top_problem]} {
    set top_lines {}
} else {
    set top_problem ""
}

# Take the outline
set outline ""
foreach entry $top_lines {
    lassign $entry verdict text
    if {[regexp {^outline ([0-9.]+) x ([0-9.]+) um} $text -> width height]} {
        set ratio [expr {$width / $height}]
        set outline [format "%.2f x %.2f um, %.2f:1" $width $height $ratio]
        row "outline" "5:1 within 0.1, long edges east-west" $outline [expr {$verdict eq "ok" && $width > $height}]
    }
}
if {$outline eq ""} {
    row "outline" "5:1 within 0.1, long edges east-west" \
        [expr {$top_problem ne "" ? $top_problem : "no outline in [option top_log]"}] 0
}

# Take the pin sides from the check's pin lines
proc pin_row {target limit lines problem} {
    set wrong {}
    set all_good 0
    foreach entry $lines {
        lassign $entry verdict text
        if {$verdict eq "ok" && $text eq "every pin on its edge and layer"} {
            set all_good 1
        }
        if {$verdict eq "FAIL" && [regexp {^pin (\S+)} $text -> name]} {
            lappend wrong $name
        }
    }
    if {$problem ne ""} {
        row $target $limit $problem 0
    } elseif {$all_good && ![llength $wrong]} {
        row $target $limit "every pin on its edge and layer" 1
    } elseif {[llength $wrong]} {
        row $target $limit "misplaced: [join $wrong {, }]" 0
    } else {
        row $target $limit "no pin result in the floorplan check" 0
    }
}
pin_row "pin sides, top" "wf_ north, l2_ south, the rest west" $top_lines $top_problem

# Take the chain lengths, with the banks' segments counted by the check
set chains ""
foreach entry $top_lines {
    lassign $entry verdict text
    if {[regexp {^(\d+) chains of (\d+) to (\d+) flops \(([0-9.]+)%\)} $text -> count shortest longest spread]} {
        set chains "$count chains of $shortest to $longest flops, $spread%"
        row "scan chain balance" "$chain_count chains within $chain_spread_limit%" $chains \
            [expr {$verdict eq "ok" && $count == $chain_count && $spread <= $chain_spread_limit}]
    } elseif {[regexp {^chains of (\d+) to (\d+) flops differ by ([0-9.]+)%} $text -> shortest longest spread]} {
        set chains "$shortest to $longest flops, $spread%"
        row "scan chain balance" "$chain_count chains within $chain_spread_limit%" $chains 0
    } elseif {[regexp {^chain (\d+) (has no ports|breaks .*)$} $text -> index what]} {
        set chains "chain $index $what"
        row "scan chain balance" "$chain_count chains within $chain_spread_limit%" $chains 0
    }
}
if {$chains eq ""} {
    row "scan chain balance" "$chain_count chains within $chain_spread_limit%" \
        [expr {$top_problem ne "" ? $top_problem : "no chain result in [option top_log]"}] 0
}

# Pin sides of the final bank
if {[catch {set bank_lines [floorplan_lines [option bank_log]]} bank_problem]} {
    set bank_lines {}
} else {
    set bank_problem ""
}
pin_row "pin sides, bank" "inputs north, outputs south" $bank_lines $bank_problem

# Count the cells of a final netlist by threshold voltage
# Every statement must be a declaration, an assignment or an instance of a kit cell, a macro or the bank.
proc count_cells {path} {
    puts "targets: counting the cells of $path"
    if {![file exists $path]} {
        error "no netlist $path"
    }
    set text [read_file $path]
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    set counts [dict create cells 0 SL 0 L 0 R 0 SRAM 0 physical 0 macros 0 banks 0]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^endmodule\s*} $statement {} statement
        if {$statement eq ""} {
            continue
        }
        if {![regexp {^(\S+)\s} $statement -> first]} {
            error "unparsed statement in $path: [string range $statement 0 80]"
        }
        if {$first in {module input output inout wire assign}} {
            continue
        }
        if {![regexp {^\S+\s+\S+\s*\(} $statement]} {
            error "unparsed statement in $path: [string range $statement 0 80]"
        }
        if {[regexp {^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$} $first -> base vt]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
                dict incr counts physical
            } else {
                dict incr counts cells
                dict incr counts $vt
            }
        } elseif {$first in {fakeram7_256x34 fakeregfile_32x46}} {
            dict incr counts macros
        } elseif {$first eq "rse_bank"} {
            dict incr counts banks
        } else {
            error "unknown cell $first in $path"
        }
    }
    return $counts
}

# SLVT share over both levels, each bank counted once a copy
if {[catch {
    set top [count_cells [option top_netlist]]
    set bank [count_cells [option bank_netlist]]
    if {[dict get $top banks] != $bank_copies} {
        error "[dict get $top banks] banks in [option top_netlist], expected $bank_copies"
    }
    set cells [expr {[dict get $top cells] + $bank_copies * [dict get $bank cells]}]
    set slvt [expr {[dict get $top SL] + $bank_copies * [dict get $bank SL]}]
    if {$cells == 0} {
        error "no cells in the netlists"
    }
    set share [expr {100.0 * $slvt / $cells}]
    row "SLVT share" "at most $slvt_limit% of cells" [format "%.1f%% (%d of %d)" $share $slvt $cells] \
        [expr {$share <= $slvt_limit}]
} problem]} {
    row "SLVT share" "at most $slvt_limit% of cells" $problem 0
}

# Read the static IR drop of one level from sign-off's run
# The drop of each rail counts against the supply of the power net at the corner of sign-off's IR check.
proc read_ir {folder level def} {
    puts "targets: reading sign-off's IR reports in $folder"
    set report_file [file join $folder report.json]
    if {![file exists $report_file]} {
        error "no sign-off report in $folder"
    }
    set report [json::json2dict [read_file $report_file]]
    if {![dict exists $report top] || [dict get $report top] ne $level} {
        error "the sign-off report in $folder is not of $level"
    }
    if {![dict exists $report checks ir]} {
        error "sign-off's run in $folder has no IR check"
    }
    if {![file exists $def]} {
        error "no final layout $def"
    }
    set sum [lindex [exec sha256sum $def] 0]
    if {$sum ni [dict values [dict get $report inputs]]} {
        error "sign-off's run in $folder did not read $def"
    }
    set corner ""
    if {[dict exists $report checks power items]} {
        foreach item [dict get $report checks power items] {
            regexp {corner (\S+)} [dict get $item text] -> corner
        }
    }

    set drops [dict create]
    set supply 0.0
    foreach net {VDD VSS} {
        set log [file join $folder ir $net.log]
        if {![file exists $log]} {
            error "no IR log for $net in $folder"
        }
        set section [dict create]
        set inside 0
        foreach line [split [read_file $log] \n] {
            if {[string match "*IR report*" $line]} {
                set inside 1
                continue
            }
            if {$inside && [regexp {^#+$} $line]} {
                break
            }
            if {$inside && [regexp {^([A-Za-z][A-Za-z ]*[A-Za-z])\s*:\s*(\S+)} $line -> key value]} {
                dict set section $key $value
            }
        }
        foreach key {Net {Supply voltage} {Worstcase IR drop}} {
            if {![dict exists $section $key]} {
                error "no '$key' in the IR report of $log"
            }
        }
        if {[dict get $section Net] ne $net} {
            error "the IR report of $log is of net [dict get $section Net]"
        }
        foreach key {{Supply voltage} {Worstcase IR drop}} {
            if {![string is double -strict [dict get $section $key]]} {
                error "unparsed '$key' in $log: [dict get $section $key]"
            }
        }
        dict set drops $net [dict get $section {Worstcase IR drop}]
        if {$net eq "VDD"} {
            set supply [dict get $section {Supply voltage}]
        }
    }
    if {$supply <= 0} {
        error "no supply voltage for VDD in $folder"
    }
    set percent [dict create]
    dict for {net drop} $drops {
        dict set percent $net [expr {100.0 * $drop / $supply}]
    }
    return [dict create corner $corner supply $supply drops $drops percent $percent]
}

# Write the drop of every rail
proc ir_text {ir} {
    set parts {}
    dict for {net share} [dict get $ir percent] {
        lappend parts [format "%s %.3f%% (%.2f mV)" $net $share [expr {1000.0 * [dict get $ir drops $net]}]]
    }
    set corner [dict get $ir corner]
    return "[join $parts {, }] of [format %.2f [dict get $ir supply]] V[expr {$corner ne {} ? " at $corner" : {}}]"
}

# IR drop of each level against its share
set levels [list \
    top rse [option top_signoff] [option top_def] [option top_limits] "IR drop, top" \
    bank rse_bank [option bank_signoff] [option bank_def] [option bank_limits] "IR drop, each bank"]
set drops_read [dict create]
foreach {key level folder def limits target} $levels {
    if {[catch {limit_of $limits ir_drop_pct} limit]} {
        row $target "its share of the supply" $limit 0
        continue
    }
    if {[catch {
        set ir [read_ir $folder $level $def]
        set worst [tcl::mathfunc::max {*}[dict values [dict get $ir percent]]]
        row $target "at most $limit% of the supply" [ir_text $ir] [expr {$worst <= $limit}]
        dict set drops_read $key $ir
    } problem]} {
        row $target "at most $limit% of the supply" $problem 0
    }
}

# Add the drops of both levels on each rail
if {[dict size $drops_read] == 2} {
    set parts {}
    set worst 0.0
    foreach net {VDD VSS} {
        set total [expr {[dict get $drops_read top percent $net] + [dict get $drops_read bank percent $net]}]
        set worst [expr {max($worst, $total)}]
        lappend parts [format "%s %.3f%%" $net $total]
    }
    row "IR drop, top and bank" "at most $ir_total_limit% a rail" [join $parts ", "] [expr {$worst <= $ir_total_limit}]
} else {
    row "IR drop, top and bank" "at most $ir_total_limit% a rail" "needs both levels' reports" 0
}

# Print the table
proc pad {text width} {
    format "%-*s" $width $text
}
puts ""
puts "targets: [pad target 34] [pad limit 38] [pad measured 60] verdict"
foreach entry $rows {
    lassign $entry target limit measured verdict
    puts "targets: [pad $target 34] [pad $limit 38] [pad $measured 60] $verdict"
}
puts ""
if {[llength $misses]} {
    puts "targets: FAIL, [llength $misses] of [llength $rows] missed: [join $misses {; }]"
    exit 1
}
puts "targets: PASS, [llength $rows] of [llength $rows] met"
exit 0
