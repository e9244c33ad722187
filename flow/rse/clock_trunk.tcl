# Clock trunk of the top

# Pick the trunk's clock and cells
set ::trunk_clock clk
set ::pad_cell BUFx4f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L

# Find the bank rows
# Banks that abut form one row.
set block [ord::get_db_block]
set die [$block getDieArea]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rse_bank"} {
        set box [$inst getBBox]
        regexp {(\d+)$} [$inst getName] -> index
        lappend banks [list [$box xMin] [$box xMax] [$box yMax] $index [$box yMin]]
    }
}
if {![llength $banks]} {
    error "clock trunk: no rse_bank in the top"
}
set rows {}
foreach bank [lsort -integer -index 0 $banks] {
    lassign $bank low high top index bottom
    if {[llength $rows] && [lindex $rows end 1] == $low} {
        lset rows end 1 $high
        lset rows end 4 $index
    } else {
        lappend rows [list $low $high $top $index $index $bottom]
    }
}

# Cut the strip into regions at the ends of the bank rows
# A region is {name west east}, and a bank row adds the top and bottom edges of its banks.
set regions {}
set edge [$die xMin]
foreach row $rows {
    lassign $row low high top first last bottom
    if {$low > $edge} {
        lappend regions [list [expr {$edge == [$die xMin] ? "west_end" : "column"}] $edge $low]
    }
    lappend regions [list banks_${first}_$last $low $high $top $bottom]
    set edge $high
}
if {$edge < [$die xMax]} {
    lappend regions [list east_end $edge [$die xMax]]
}
set centre_line [expr {([$die yMin] + [$die yMax]) / 2}]
puts "clock trunk: regions [lmap region $regions { lindex $region 0 }]"

# Name the part of the strip that a point lies in
# A bank row is parted into the band north and the band south of its banks.
set ::trunk_regions $regions
set ::centre_line $centre_line
proc region_key {x y} {
    foreach region $::trunk_regions {
        lassign $region name low high top
        if {$x >= $low && ($x < $high || $high == [[[ord::get_db_block] getDieArea] xMax])} {
            if {$top ne ""} {
                return ${name}_[expr {$y >= $::centre_line ? "north" : "south"}]
            }
            return $name
        }
    }
    error "clock trunk: no region at ($x $y)"
}

# Give each clock gate a copy in every region that its registers reach
# The registers of a wide word follow their pins along the strip, so one gate of a spill buffer entry
# reached 250 um and its tree came 190 ps later than the register taps. Each copy takes the registers of
# one region, with the gate's enable and test enable, and stands at their centre.
set copies 0
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set out [output_net $gate]
    set groups {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            dict lappend groups [region_key $x $y] $iterm
        }
    }
    set keys [lsort -command {apply {{a b} {
        upvar groups groups
        expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }}} [dict keys $groups]]
    foreach key $keys {
        set sinks [dict get $groups $key]
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks { lindex [pin_location $iterm] 0 }]] / [llength $sinks])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks { lindex [pin_location $iterm] 1 }]] / [llength $sinks])}]
        if {$key eq [lindex $keys 0]} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$key"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$out getName]_$key"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}
if {$copies} {
    global_connect
}
puts "clock trunk: $copies copies of clock gates, one for each further region that a gate's registers reach"

# Sort the registers into the regions, and the bank clock pins into their rows
# Clock gates are sorted the same way into taps of their own, so that they are clocked a gate and its
# tree ahead of the registers that hang on the register taps.
set clock_net [clock_source_net $::trunk_clock]
set registers {}
set gates {}
set bank_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [pin_location $iterm] x y
        dict lappend bank_pins [string map {_north "" _south ""} [region_key $x $y]] [pin_name $iterm]
        continue
    }
    lassign [pin_location $iterm] x y
    if {[is_clock_gate $inst]} {
        dict lappend gates [region_key $x $y] [pin_name $iterm]
    } else {
        dict lappend registers [region_key $x $y] [pin_name $iterm]
    }
}

# Give each region a tap for its registers, and each bank row one for its banks
# A bank row leaves no room on the centre line, so its taps stand over the middle of the row, just north
# of the banks next to their clock pins, and just south of them for the registers of the south band. One
# register tap for both bands came out 20 ps later routed than estimated, from its wires over the banks.
# The other regions have their taps on the centre line.
set ::clock_taps {}
foreach region $regions {
    lassign $region name low high top bottom
    set x [expr {($low + $high) / 2}]
    set taps [list $name $centre_line registers $name $centre_line gates]
    if {$top ne ""} {
        set north [expr {$top + [dbu 1.5]}]
        set south [expr {$bottom - [dbu 1.5]}]
        set taps [list ${name}_north $north registers ${name}_south $south registers $name $north banks \
            ${name}_north $north gates ${name}_south $south gates]
    }
    foreach {members_of y kind} $taps {
        set members [dict get [dict create registers $registers gates $gates banks $bank_pins] $kind]
        if {![dict exists $members $members_of]} {
            continue
        }
        set pins [dict get $members $members_of]
        set tap ${members_of}_$kind
        set buffer [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list [micron $x] [micron $y]] \
            -buffer_name clk_tap_$tap -net_name clk_tap_$tap]
        dict set ::clock_taps $tap [list $buffer $x $kind]
        puts [format "clock trunk: tap %s at (%.1f %.1f) for %d pins" $tap [micron $x] [micron $y] [llength $pins]]
    }
}

# Place a trunk node on the centre line, or just north of the banks where a bank row takes the centre line
proc node_y {x} {
    set y $::centre_line
    foreach region $::trunk_regions {
        lassign $region name low high top
        if {$top ne "" && $x >= $low && $x <= $high} {
            set y [expr {$top + [dbu 1.5]}]
        }
    }
    return $y
}

# Insert a chain of nodes from its far end back, the far end driving the given pins
# Each node also drives the taps fed from it, and the chain's first node is returned.
proc insert_chain {name positions fed pins} {
    set next ""
    for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
        set x [lindex $positions $index]
        set loads [expr {$next eq "" ? $pins : [list "[$next getName]/A"]}]
        if {[dict exists $fed $name,$index]} {
            lappend loads {*}[dict get $fed $name,$index]
        }
        if {![llength $loads]} {
            continue
        }
        set next [insert_buffer -buffer_cell $::trunk_cell -load_pins $loads -location [list [micron $x] [micron [node_y $x]]] \
            -buffer_name clk_trunk_${name}_$index -net_name clk_trunk_${name}_$index]
        puts [format "clock trunk: node %s at (%.1f %.1f) drives %s" [$next getName] [micron $x] [micron [node_y $x]] $loads]
    }
    return $next
}

# Space nodes evenly from one point to another, at most one step apart, the start left out
proc node_positions {from to step} {
    set count [expr {max(1, int(ceil(abs(double($to - $from)) / $step)))}]
    set positions {}
    for {set index 1} {$index <= $count} {incr index} {
        lappend positions [expr {$from + ($to - $from) * $index / $count}]
    }
    return $positions
}

# Lay out the trunk
# It runs from the clock pin to a hub midway between the outermost taps, and from the hub in one branch
# west and one east, so that the outermost taps see the same cells and wire behind the hub. Taps are fed
# from the branches only. Nodes stand at most 70 um apart. With longer steps the wire took a larger
# share of the delay, which the pads of the nearer taps, cells alone, match at the slow corner only.
# Shorter steps (45 um) added 25 ps of latency and more hold buffers.
set ::trunk_cell $trunk_cell
set step [dbu 70]
set clock_port [lindex [get_property [get_clocks $::trunk_clock] sources] 0]
lassign [[$block findBTerm [get_full_name $clock_port]] getFirstPinLocation] found pin_x pin_y
set tap_xs [lmap {name tap} $::clock_taps { lindex $tap 1 }]
set west_x [tcl::mathfunc::min {*}$tap_xs]
set east_x [tcl::mathfunc::max {*}$tap_xs]
set hub_x [expr {($west_x + $east_x) / 2}]
set branches [dict create hub [list $hub_x] west [node_positions $hub_x $west_x $step] east [node_positions $hub_x $east_x $step]]

# Feed each tap from the nearest branch node
# A bank tap goes one node nearer the hub. Its wire spans the whole row and the banks add their own
# latency, so fed from the nearest node it was the latest tap by 25 ps and set every tap's pads. Taps of
# their own for each bank came out as late.
set fed {}
dict for {name tap} $::clock_taps {
    lassign $tap buffer x kind
    set best ""
    dict for {branch positions} $branches {
        set index 0
        foreach position $positions {
            set distance [expr {abs($position - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $branch $index]
            }
            incr index
        }
    }
    lassign $best distance branch index
    if {$kind eq "banks" && $branch ne "hub"} {
        incr index -1
        if {$index < 0} {
            set branch hub
            set index 0
        }
    }
    dict lappend fed $branch,$index "[$buffer getName]/A"
}

# Insert the branches, the hub and the run from the clock pin to the hub
set hub_loads {}
foreach branch {west east} {
    set first [insert_chain $branch [dict get $branches $branch] $fed {}]
    if {$first ne ""} {
        lappend hub_loads "[$first getName]/A"
    }
}
set hub [insert_chain hub [list $hub_x] $fed $hub_loads]
set root_x [expr {$pin_x + [dbu 2]}]
insert_chain feed [concat [list $root_x] [lrange [node_positions $root_x $hub_x $step] 0 end-1]] {} [list "[$hub getName]/A"]

# Build trees below the register and gate taps and for the other clocks
dict for {name tap} $::clock_taps {
    lassign $tap buffer x kind
    if {$kind in {registers gates}} {
        lappend ::clock_tree_nets [[output_net $buffer] getName]
    }
}
foreach clock [all_clocks] {
    if {[get_name $clock] ne $::trunk_clock} {
        lappend ::clock_tree_nets [[clock_source_net $clock] getName]
    }
}

# Latency inside a bank at one scene, from its timing view
# The view's longest clock tree path, at the slew on the bank's pin, stands for the bank's registers,
# which lie within 10 ps of each other. Its shortest path is that of the SRAMs, which lead their
# registers on purpose.
proc block_latency {iterm scene} {
    set master [[$iterm getInst] getMaster]
    set pin_name [[$iterm getMTerm] getName]
    set key [$master getName],$scene
    if {![info exists ::block_views($key)]} {
        set ::block_views($key) ""
        foreach file $::env([string toupper $scene]_LIB_FILES) {
            if {[file extension $file] ne ".lib"} {
                continue
            }
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {[regexp "cell\\s*\\(\"?[$master getName]\"?\\)" $text]} {
                set ::block_views($key) $text
                break
            }
        }
    }
    set text $::block_views($key)
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "clock trunk: no $scene view of [$master getName] with a pin $pin_name"
    }
    set group [string range $text $start [expr {$start + 4000}]]
    if {![regexp "timing_type : max_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $group -> template table] ||
        ![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "clock trunk: no max_clock_tree_path table at [$master getName]/$pin_name"
    }

    # Interpolate the table at the pin's slew
    set slew [get_property [get_pins [pin_name $iterm]] slew_max_rise]
    set points [split $index ,]
    set values [split $table ,]
    for {set at 1} {$at < [llength $points]} {incr at} {
        if {$slew <= [lindex $points $at]} {
            set low [lindex $points [expr {$at - 1}]]
            set share [expr {max(0.0, ($slew - $low) / ([lindex $points $at] - $low))}]
            set from [lindex $values [expr {$at - 1}]]
            return [expr {$from + $share * ([lindex $values $at] - $from)}]
        }
    }
    lindex $values end
}

# Mean clock arrival below a net at one scene, from a sample of at most 100 sinks
# The sinks are found through buffers and clock gates. A bank counts with its own latency added, so that it stands for its registers. Memories follow the
# registers that they hang beside and are left out.
proc sink_mean {net scene} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {[[$inst getMaster] isBlock] && ![is_memory $inst] || [is_register $inst]} {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $sinks]} {
        error "clock trunk: no sink below [$net getName]"
    }
    set step [expr {max(1, [llength $sinks] / 100)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set iterm [lindex $sinks $index]
        set time [pin_arrival [get_pins [pin_name $iterm]] $scene]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set time [expr {$time + [block_latency $iterm $scene]}]
        }
        set total [expr {$total + $time}]
        incr count
    }
    expr {$total / $count}
}

# Add delay in front of a tap until its sinks reach the target
# Buffers go one at a time right before the tap, and stop before the next one would overshoot.
proc pad_tap {name net_of target scene} {
    set start [sink_mean [{*}$net_of] $scene]
    set mean $start
    set step 20.0
    set count 0
    while {$target - $mean > $step / 2} {
        set net [{*}$net_of]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
            insert_buffer -buffer_cell $::pad_cell -net [$net getName] -location [list [micron $x] [micron $y]] \
                -buffer_name clk_pad_$name -net_name clk_pad_$name
        } else {
            lassign [pin_location $driver] x y
            set tap [$driver getInst]
            insert_buffer -buffer_cell $::pad_cell -load_pins [list "[$tap getName]/A"] \
                -location [list [micron $x] [micron $y]] -buffer_name clk_pad_$name -net_name clk_pad_$name
        }
        incr count
        estimate_parasitics -placement
        set later [sink_mean [{*}$net_of] $scene]
        set step [expr {max($later - $mean, 1.0)}]
        set mean $later
    }
    puts [format "clock trunk: %s from %.1f to %.1f ps with %d %s" $name $start $mean $count $::pad_cell]
}

# Bring every tap to the latest one at the slow corner
# The bank taps count with the banks' own latency, so that the banks reach their registers when the top's
# registers are clocked. pclk is brought to the same time too, since scan shift times the two clocks together.
proc balance_taps {} {
    set scene slow
    estimate_parasitics -placement
    set means {}
    dict for {name tap} $::clock_taps {
        dict set means $name [sink_mean [output_net [lindex $tap 0]] $scene]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock trunk: tap means at %s: %s, target %.1f ps" $scene \
        [join [dict values [dict map {name mean} $means { format "%s %.1f" $name $mean }]] ", "] $target]
    dict for {name tap} $::clock_taps {
        pad_tap $name [list output_net [lindex $tap 0]] $target $scene
    }
    foreach clock [all_clocks] {
        set clock [get_name $clock]
        if {$clock ne $::trunk_clock} {
            pad_tap $clock [list clock_source_net $clock] $target $scene
        }
    }
}
