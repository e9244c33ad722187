# Floorplan and scan check of a placed level

set level $::env(CHECK_LEVEL)
set failures 0
proc fail {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}
proc pass {text} {
    puts "check_floorplan: ok   $text"
}
proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Load the placed level
puts "check_floorplan: reading $::env(CHECK_DATABASE)"
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
}
puts [format "check_floorplan: %d cells (%.1f um2), %d macros" [llength $cells] $cell_area [llength $macros]]

# Check the outline
set ratio [expr {$die_width / $die_height}]
if {$level eq "rse"} {
    if {abs($ratio - 5.0) > 0.1} {
        fail [format "outline %.2f x %.2f um is not a 5:1 strip (%.2f)" $die_width $die_height $ratio]
    } else {
        pass [format "outline %.2f x %.2f um, %.2f:1" $die_width $die_height $ratio]
    }
}

# Check macro keep-outs
# No standard cell may come closer to a macro than the row halo of 0.54 um.
set halo [expr {round(0.54 * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within 0.54 um of a macro"
}

# Check that every macro keeps its halo inside the die
# A bank's SRAMs stand at its own edges by design, so only the top is held to this. There the block's
# neighbours must meet no macro metal within the halo of the boundary.
if {$level eq "rse"} {
    if {![info exists ::env(MACRO_PLACE_HALO)] || [llength $::env(MACRO_PLACE_HALO)] != 2} {
        fail "no MACRO_PLACE_HALO of two values in the settings"
    } else {
        lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
        set dbu [$block getDbUnitsPerMicron]
        set nearest {}
        set inside 1
        foreach macro $macros {
            set box [$macro getBBox]
            set sides [list \
                west [expr {[$box xMin] - [$die xMin]}] $halo_x \
                east [expr {[$die xMax] - [$box xMax]}] $halo_x \
                south [expr {[$box yMin] - [$die yMin]}] $halo_y \
                north [expr {[$die yMax] - [$box yMax]}] $halo_y]
            foreach {side clearance halo} $sides {
                if {$clearance < round($halo * $dbu)} {
                    set inside 0
                    fail [format "%s lies %.3f um from the %s edge, inside its halo of %.3f um" \
                        [$macro getName] [micron $clearance] $side $halo]
                }
                if {![llength $nearest] || $clearance < [lindex $nearest 0]} {
                    set nearest [list $clearance $side [$macro getName]]
                }
            }
        }
        if {![llength $macros]} {
            fail "no macro to hold to its halo"
        } elseif {$inside} {
            lassign $nearest clearance side name
            pass [format "every macro at least its halo (%s x %s um) inside the die, nearest %s at %.3f um from the %s edge" \
                $halo_x $halo_y $name [micron $clearance] $side]
        }
    }
}

# Check macro places and orientations
proc expect_macro {inst orient edge} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set where [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {[$inst getOrient] ne $orient || ($edge ne "" && !$where)} {
        fail "[$inst getName] is [$inst getOrient] at x [micron [$box xMin]], expected $orient at the $edge edge"
    } else {
        pass "[$inst getName] $orient $edge"
    }
}
if {$level eq "rse_bank"} {
    if {[llength $macros] != 2} {
        fail "[llength $macros] macros, expected 2"
    }
    foreach inst $macros {
        if {[string match *low* [$inst getName]]} {
            expect_macro $inst MY west
        } else {
            expect_macro $inst R0 east
        }
    }
} else {
    set banks {}
    set regfiles 0
    foreach inst $macros {
        set name [[$inst getMaster] getName]
        if {$name eq "rse_bank"} {
            regexp {(\d+)\D*$} [$inst getName] -> index
            dict set banks $index $inst
            if {[$inst getOrient] ne "R0"} {
                fail "[$inst getName] is [$inst getOrient], expected R0"
            }
        } elseif {$name eq "fakeregfile_32x46"} {
            incr regfiles
            set x [micron [[$inst getBBox] xMax]]
            if {[$inst getOrient] ne "MY" || $x > $::env(WEST_END_WIDTH)} {
                fail "[$inst getName] is [$inst getOrient] ending at x $x, expected MY in the west end"
            } else {
                pass "[$inst getName] MY in the west end"
            }
        }
    }
    if {$regfiles != 2} {
        fail "$regfiles checkpoint macros, expected 2"
    }
    if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
        fail "banks [lsort [dict keys $banks]], expected 0 to 7"
    } else {
        set previous -1
        set centre_line [expr {$die_height / 2}]
        foreach index {0 1 2 3 4 5 6 7} {
            set box [[dict get $banks $index] getBBox]
            set x [micron [$box xMin]]
            set middle [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2}]
            if {$x <= $previous || abs($middle - $centre_line) > 0.3} {
                fail "bank $index at x $x, y middle $middle is out of the row"
            }
            set previous $x
        }
        set gap [expr {[micron [[[dict get $banks 4] getBBox] xMin]] - [micron [[[dict get $banks 3] getBBox] xMax]]}]
        if {abs($gap - $::env(CENTRAL_COLUMN_WIDTH)) > 0.01} {
            fail "central column is $gap um wide"
        } else {
            pass [format "banks 0 to 7 in a row on the centre line, central column %.3f um" $gap]
        }
    }
}

# Check pin sides and layers
proc pin_place {bterm} {
    set place {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![llength $place]} {
                set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
                set place [list $x $y]
            }
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {![llength $place]} {
        return {}
    }
    return [list {*}$place [lsort -unique $layers]]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {![llength $place]} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    lassign $place x y layer
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$level eq "rse_bank"} {
        if {$supply} {
            set want [list M5 any]
        } elseif {[$bterm getIoType] eq "INPUT"} {
            set want [list M5 north]
        } else {
            set want [list M5 south]
        }
    } else {
        if {$supply} {
            set want [list M9 any]
        } elseif {[string match wf_* $name]} {
            set want [list {M5 M7} north_third]
        } elseif {[string match l2_* $name]} {
            set want [list {M5 M7} south_third]
        } else {
            set want [list {M4 M6} west]
        }
    }
    lassign $want want_layer side
    set third [expr {$x >= $die_width / 3 - 0.01 && $x <= 2 * $die_width / 3 + 0.01}]
    switch $side {
        north { set good [expr {$y > $die_height - 0.5}] }
        south { set good [expr {$y < 0.5}] }
        north_third { set good [expr {$y > $die_height - 0.5 && $third}] }
        south_third { set good [expr {$y < 0.5 && $third}] }
        west { set good [expr {$x < 0.5}] }
        default { set good 1 }
    }
    if {!$good || ($supply ? $want_layer ni $layer : $layer ni $want_layer)} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "pin $name on $layer at ($x, $y), expected $want_layer $side"
        }
    }
}
if {$misplaced == 0} {
    pass "every pin on its edge and layer"
}

# Check the pin order of the integration notes at the top
# Pins must follow the listed order along each edge and take the edge's two layers in turn.
if {$level eq "rse"} {
    source $::env(FLOW_DIR)/rse/pin_order.tcl
    foreach {edge order axis direction} [list north $north_order 0 1 south $south_order 0 1 west $west_order 1 -1] {
        set layers [dict get $edge_layers $edge]
        set previous ""
        set faults 0
        set index 0
        foreach name $order {
            set bterm [$block findBTerm $name]
            set place [expr {$bterm eq "NULL" ? {} : [pin_place $bterm]}]
            if {![llength $place]} {
                incr faults
                fail "pin $name of the $edge order is missing"
                continue
            }
            set position [expr {$direction * [lindex $place $axis]}]
            set want_layer [lindex $layers [expr {$index % 2}]]
            if {($previous ne "" && $position <= $previous) || [lindex $place 2] ne $want_layer} {
                incr faults
                if {$faults <= 5} {
                    fail "pin $name is out of the $edge order on [lindex $place 2] at ([lindex $place 0], [lindex $place 1])"
                }
            }
            set previous $position
            incr index
        }
        if {$faults == 0} {
            pass "[llength $order] pins of the $edge edge in order on [join $layers { and }]"
        }
    }
    set clock_y [lindex [pin_place [$block findBTerm clk]] 1]
    if {abs($clock_y - $die_height / 2) > 1.0} {
        fail "clk at y $clock_y is off the centre line"
    } else {
        pass "clk on the centre line at y $clock_y"
    }
}

# Check the routing layers of the settings
set top_layer [expr {$level eq "rse_bank" ? "M5" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer || $::env(MIN_ROUTING_LAYER) ne "M2"} {
    fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to $top_layer"
} else {
    pass "signal layers M2 to $top_layer"
}

# Trace every scan chain from its input to its output
# The search passes buffers and inverters, which port buffering and repair put on the chain. Repair also
# sizes an inverter on a chain up to a clock inverter (CKINVDC) now and then.
proc scan_next {start output} {
    set nets [list $start]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $output} {
                return [list port {}]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                return [list flop $inst]
            }
            if {$pin eq "scan_in" && [[$inst getMaster] isBlock]} {
                return [list segment $inst]
            }
            if {$pin eq "D" && [string match DLL* $master]} {
                return [list latch $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return {}
}
set segment_length 0
if {[info exists ::env(SCAN_SEGMENTS)]} {
    foreach {master file} $::env(SCAN_SEGMENTS) {
        set stream [open $file]
        foreach line [split [read $stream] \n] {
            if {[regexp {^chain\s+\d+\s+(\d+)} $line -> count]} {
                incr segment_length $count
            }
        }
        close $stream
    }
}
set lengths {}
set chained {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set suffix [expr {$::env(SCAN_CHAINS) == 1 ? "" : "\[$index\]"}]
    set input [$block findBTerm scan_in$suffix]
    set output [$block findBTerm scan_out$suffix]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "chain $index has no ports"
        continue
    }
    set net [$input getNet]
    set length 0
    for {set step 0} {$step < 100000} {incr step} {
        set next [scan_next $net [$output getName]]
        if {![llength $next]} {
            fail "chain $index breaks after $length elements at net [$net getName]"
            set length -1
            break
        }
        lassign $next kind inst
        if {$kind eq "port"} {
            break
        }
        switch $kind {
            flop {
                incr length
                dict set chained [$inst getName] 1
                set net [[$inst findITerm QN] getNet]
            }
            segment {
                incr length $segment_length
                set net [[$inst findITerm scan_out] getNet]
            }
            latch {
                set net [[$inst findITerm Q] getNet]
            }
        }
    }
    lappend lengths $length
}
set flops 0
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] was not swapped for a scan flop"
    }
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    if {$spread > 5.0} {
        fail [format "chains of %d to %d flops differ by %.1f%%" $shortest $longest $spread]
    } else {
        pass [format "%d chains of %d to %d flops (%.1f%%), %d scan flops here" [llength $lengths] $shortest $longest $spread $flops]
    }
}

# Sum the standard-cell area of the synthesized netlist
# Each instance line of the netlist names its master, whose size the loaded libraries give.
proc synthesized_cell_area {file} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $file]
    set area 0.0
    set count 0
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> name]} {
            continue
        }
        set master [$db findMaster $name]
        if {$master ne "NULL" && [$master isCore]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr count
        }
    }
    close $stream
    if {$count == 0} {
        error "no standard cell found in $file"
    }
    puts [format "check_floorplan: %d synthesized cells, %.1f um2, in %s" $count $area $file]
    return $area
}
proc read_figure {file} {
    set stream [open $file]
    set value [string trim [read $stream]]
    close $stream
    return $value
}
set synthesized [synthesized_cell_area $::env(CHECK_SYNTH_NETLIST)]

# Check the starting utilization at the top
# The synthesized cells of every level and all macros over the top's core must make at most 52%.
# The spare cells are placed after synthesis, so the figure with them is reported only, as is the flat
# figure of the placed design, which counts scan flops, port buffers and repair.
if {$level eq "rse"} {
    set bank_cells [read_figure $::env(CHECK_BANK_AREA)]
    set bank_synthesized [read_figure [file join [file dirname $::env(CHECK_BANK_AREA)] synthesized_area.txt]]
    set macro_area 0.0
    set bank_count 0
    foreach inst $macros {
        set master [$inst getMaster]
        if {[$master getName] eq "rse_bank"} {
            set macro_area [expr {$macro_area + 2 * 8.93 * 42.0}]
            incr bank_count
        } else {
            set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        }
    }
    set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
    set starting [expr {$synthesized + $bank_count * $bank_synthesized + $macro_area}]
    set utilization [expr {100.0 * $starting / $core_area}]
    set flat [expr {100.0 * ($cell_area + $bank_count * $bank_cells + $macro_area) / $core_area}]
    puts [format "check_floorplan: synthesized %.1f um2 (top %.1f, banks %d x %.1f, macros %.1f) over a core of %.1f um2" \
        $starting $synthesized $bank_count $bank_synthesized $macro_area $core_area]
    if {$utilization > 52.0} {
        fail [format "starting utilization %.2f%%, expected at most 52.0%%" $utilization]
    } else {
        pass [format "starting utilization %.2f%%" $utilization]
    }
    set spare_area 0.0
    set spare_count 0
    foreach inst $cells {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
            incr spare_count
        }
    }
    puts [format "check_floorplan: info starting utilization with spare cells %.2f%% (%d spare cells, %.1f um2)" \
        [expr {100.0 * ($starting + $spare_area) / $core_area}] $spare_count $spare_area]
    puts [format "check_floorplan: info flat utilization %.1f%% at this placement" $flat]
} else {
    foreach {name value} [list cell_area.txt $cell_area synthesized_area.txt $synthesized] {
        set stream [open $::env(RESULTS_DIR)/$name w]
        puts $stream [format "%.3f" $value]
        close $stream
    }
    pass [format "bank cell area %.1f um2, %.1f um2 synthesized, written for the top" $cell_area $synthesized]
}

# Report
if {$failures} {
    puts "check_floorplan: $level FAILED with $failures findings"
    exit 1
}
puts "check_floorplan: $level PASSED"
exit 0
