# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)

proc ::scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc ::scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc ::scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [::scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Tell whether a flop's clock comes through a clock gate
proc ::scan_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [::scan_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc ::scan_output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc ::scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Read the segment lengths of hardened blocks
set segment_length {}
if {[info exists ::env(SCAN_SEGMENTS)]} {
    foreach {master file} $::env(SCAN_SEGMENTS) {
        set length 0
        set stream [open $file]
        foreach line [split [read $stream] \n] {
            if {[regexp {^chain\s+\d+\s+(\d+)} $line -> count]} {
                incr length $count
            }
        }
        close $stream
        dict set segment_length $master $length
    }
}

# Collect the scan flops and the blocks with a segment of their own
# Spare flops stay off the chains, with their inputs tied low for a later metal change.
set items {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[string match SDF* $name]} {
        set clock [::scan_clock_root [$inst findITerm CLK]]
        lappend items [list flop $inst 1 $clock {*}[::scan_centre $inst]]
    } elseif {[$master isBlock] && [$inst findITerm scan_in] ne "NULL"} {
        if {![dict exists $segment_length $name]} {
            error "scan stitch: no segment length for [$inst getName] ($name)"
        }
        set clock [::scan_clock_root [$inst findITerm clk]]
        lappend items [list segment $inst [dict get $segment_length $name] $clock {*}[::scan_centre $inst]]
    }
}
if {![llength $items]} {
    error "scan stitch: no scan flops found"
}

# Name the chain ports
proc ::scan_port {direction index} {
    if {$::env(SCAN_CHAINS) == 1} {
        return scan_$direction
    }
    return "scan_$direction\[$index\]"
}
set first_input [$block findBTerm [::scan_port in 0]]
if {$first_input eq "NULL"} {
    error "scan stitch: no port [::scan_port in 0]"
}

# Order by a serpentine through lanes of eight rows, starting at the edge nearer the first scan input
set core [$block getCoreArea]
set core_bottom [$core yMin]
set lane_height [expr {2.16 * $dbu}]
set lanes [expr {int(ceil(([$core yMax] - $core_bottom) / $lane_height))}]
set input_box [$first_input getBBox]
set from_top [expr {([$input_box yMin] + [$input_box yMax]) / 2.0 > ([$core yMin] + [$core yMax]) / 2.0}]
set east_first [expr {([$input_box xMin] + [$input_box xMax]) / 2.0 < ([$core xMin] + [$core xMax]) / 2.0}]
set keyed {}
foreach item $items {
    lassign $item kind inst weight clock x y
    set lane [expr {min($lanes - 1, int(($y - $core_bottom) / $lane_height))}]
    if {$from_top} {
        set lane [expr {$lanes - 1 - $lane}]
    }
    set forward [expr {($lane % 2 == 0) == $east_first}]
    lappend keyed [list $lane [expr {$forward ? $x : -$x}] $item]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

# Take the smaller clock domains first, so that a chain changes clock at most once
set domains {}
foreach item $ordered {
    dict incr domains [lindex $item 3] [lindex $item 2]
}
set domain_order [lmap entry [lsort -integer -index 1 [lmap {clock count} $domains { list $clock $count }]] { lindex $entry 0 }]
set grouped {}
foreach clock $domain_order {
    foreach item $ordered {
        if {[lindex $item 3] eq $clock} {
            lappend grouped $item
        }
    }
}

# Share the flops out so that every chain holds the same count
# A block's segment cannot be split. It goes to the chain whose share of the order it falls in, or to the
# nearest chain with room, and that chain takes fewer flops.
set total 0
foreach item $grouped {
    incr total [lindex $item 2]
}
set share [expr {double($total) / $chain_count}]
set budget {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend budget [expr {round(($index + 1) * $share) - round($index * $share)}]
}
set position 0
set owner {}
foreach item $grouped {
    set weight [lindex $item 2]
    if {[lindex $item 0] eq "segment"} {
        set wanted [expr {min($chain_count - 1, int(($position + $weight / 2.0) / $share))}]
        set best -1
        for {set step 0} {$step < $chain_count && $best < 0} {incr step} {
            foreach index [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
                if {$best < 0 && $index >= 0 && $index < $chain_count && [lindex $budget $index] >= $weight} {
                    set best $index
                }
            }
        }
        if {$best < 0} {
            error "scan stitch: no chain has room for the segment of [[lindex $item 1] getName]"
        }
        lset budget $best [expr {[lindex $budget $best] - $weight}]
        dict lappend owner $best $item
    }
    incr position $weight
}
set chains {}
set index 0
set order 0
set members {}
foreach item $grouped {
    if {[lindex $item 0] ne "flop"} {
        continue
    }
    while {$index < $chain_count - 1 && [lindex $budget $index] <= 0} {
        incr index
    }
    dict lappend members $index $item
    lset budget $index [expr {[lindex $budget $index] - 1}]
}

# Put each segment among its chain's flops in the place of the order where it stands
set rank {}
set order 0
foreach item $grouped {
    dict set rank [lindex $item 1] [incr order]
}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain {}
    if {[dict exists $members $index]} {
        set chain [dict get $members $index]
    }
    if {[dict exists $owner $index]} {
        set chain [concat $chain [dict get $owner $index]]
    }
    set ranked [lmap item $chain { list [dict get $rank [lindex $item 1]] $item }]
    lappend chains [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
}

# Put a flop of the free clock at each end of a chain
# The first and last flops of a chain are port registers of the scan ports, and a flop behind a clock gate
# can be clocked 70 ps from the mean of the port registers, past their skew bound. Each gated end trades
# places with the nearest flop of the same clock that no gate drives.
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        set item [lindex $chain $end]
        if {[lindex $item 0] ne "flop" || ![::scan_gated [lindex $item 1]]} {
            continue
        }
        for {set other [expr {$end + $step}]} {$other >= 0 && $other <= $last} {incr other $step} {
            set candidate [lindex $chain $other]
            if {[lindex $candidate 0] eq "flop" && [lindex $candidate 3] eq [lindex $item 3] &&
                ![::scan_gated [lindex $candidate 1]]} {
                lset chain $end $candidate
                lset chain $other $item
                incr moved
                break
            }
        }
    }
    lset chains $index $chain
}
puts "scan stitch: $moved chain ends moved to flops of the free clock"

# Free the chain outputs from what the RTL left on them
for {set index 0} {$index < $chain_count} {incr index} {
    set output [$block findBTerm [::scan_port out $index]]
    if {$output eq "NULL"} {
        error "scan stitch: no port [::scan_port out $index]"
    }
    if {[$output getNet] ne "NULL"} {
        $output disconnect
    }
}

# Stitch each chain, with a lockup latch where the clock changes
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
set report {}
set functional_inputs {}
for {set index 0} {$index < $chain_count} {incr index} {
    set input [$block findBTerm [::scan_port in $index]]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_input_$index]
        $input connect $previous
    }
    set previous_clock ""
    set previous_clock_net ""
    set count 0
    set names {}
    foreach item [lindex $chains $index] {
        lassign $item kind inst weight clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            set latch_net [odb::dbNet_create $block scan_lockup_net_$latches]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock_net
            [$latch findITerm Q] connect $latch_net
            set previous $latch_net
            lappend names [$latch getName]
            incr latches
        }
        if {$kind eq "flop"} {
            ::scan_connect [$inst findITerm SI] $previous
            set previous [::scan_output_net [$inst findITerm QN] scan_net_[$inst getId]]
            set previous_clock_net [[$inst findITerm CLK] getNet]
        } else {
            set functional [[$inst findITerm scan_in] getNet]
            if {$functional ne "NULL"} {
                lappend functional_inputs [list [$inst getName] scan_in [$functional getName]]
            }
            ::scan_connect [$inst findITerm scan_in] $previous
            set out [$inst findITerm scan_out]
            if {[$out getNet] ne "NULL"} {
                $out disconnect
            }
            set previous [::scan_output_net $out scan_net_[$inst getId]]
            set previous_clock_net [[$inst findITerm clk] getNet]
        }
        set previous_clock $clock
        incr count $weight
        lappend names [$inst getName]
    }
    [$block findBTerm [::scan_port out $index]] connect $previous
    lappend report [list $index $count $names]
}

# Join the supply pins of the lockup latches
global_connect

# Remove buffers and tie cells that drive nothing now
# The spare buffer and tie cells drive nothing by design and stay.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}

# Write the chains for the checks and the level above
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $report {
    lassign $chain index count names
    puts $stream "chain $index $count [join $names { }]"
    puts "scan stitch: chain $index holds $count flops"
}
close $stream

# Write the nets that the block scan inputs had before stitching, for the equivalence proof
set stream [open $::env(RESULTS_DIR)/scan_block_inputs.txt w]
foreach entry $functional_inputs {
    puts $stream $entry
}
close $stream
puts "scan stitch: $chain_count chains, $total flops, $latches lockup latches, $removed cells removed, $spares spare cells left out"
