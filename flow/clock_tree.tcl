# Clock tree settings of a level

# Estimate clock wires on M5
# The platform counts every clock wire at 51 ohm/um, where M5 has 19. The estimates after the tree came
# out the same with and without this line, because clock nets are priced by the layers they route on.
set_wire_rc -clock -layer M5

# Pick the tree's cells
set ::clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_name {iterm} {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_memory {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_memory]}
}

proc is_clock_gate {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_clock_gate]}
}

proc is_clock_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

# Count only standard-cell flops as registers
# A clock gate is sequential too, but its output drives more clock pins.
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        return 0
    }
    set out [output_net $inst]
    expr {$out eq "NULL" || ![sta::is_clock [sta::find_pin [pin_name [$out getFirstOutput]]]]}
}

proc clock_source_net {clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    [[ord::get_db_block] findBTerm [get_full_name $port]] getNet
}

# Mark every net of a clock's network as clock, and with hold set keep the repair steps off its nets and buffers
# The nets of the trunk, its pads and the memory leaves are not the tree builder's own. As signal nets
# they are timed with signal wires, which put the trunk's far taps about 40 ps late against the routed
# design, and later repair takes them for long wires over the banks and buffers them.
proc mark_clock_network {root hold} {
    set nets 0
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        $net setSigType CLOCK
        $net setDoNotTouch $hold
        incr nets
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_clock_buffer $inst]} {
                $inst setDoNotTouch $hold
                lappend queue [output_net $inst]
            } elseif {[[$inst getMaster] isSequential] && ![is_register $inst]} {
                lappend queue [output_net $inst]
            }
        }
    }
    puts "clock tree: [$root getName] marked with $nets nets[expr {$hold ? ", held" : ""}]"
}

# Take the memories off every clock
# The tree builder would give them a macro tree of their own, clocked well apart from the registers that
# talk to them. They are hung on the register tree once it stands.
set ::clock_memory_pins {}
foreach clock [all_clocks] {
    set net [clock_source_net $clock]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_memory [$iterm getInst]]} {
            dict lappend ::clock_memory_pins [get_name $clock] [pin_name $iterm]
        }
    }
}
dict for {clock pins} $::clock_memory_pins {
    foreach pin $pins {
        [[ord::get_db_block] findITerm $pin] disconnect
        puts "clock tree: $pin taken off $clock"
    }
}

# Lay the level's own trunk
# A trunk script names the nets that the tree builder builds on, and leaves the rest of the trunk alone.
set ::clock_tree_nets {}
set trunk_script $::env(FLOW_DIR)/$::env(DESIGN_NAME)/clock_trunk.tcl
if {[file exists $trunk_script]} {
    source $trunk_script
    mark_clock_network [clock_source_net $::trunk_clock] 0
}

# Add the nets behind the clock gates
# The tree builder builds only the nets that it is given, so each gate of the trunk's regions would
# otherwise drive its few hundred registers without a tree.
if {[llength $::clock_tree_nets]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst]} {
            set net [output_net $inst]
            if {$net ne "NULL"} {
                lappend ::clock_tree_nets [$net getName]
            }
        }
    }
    puts "clock tree: [llength $::clock_tree_nets] nets for the builder, taps and gate outputs"
}

# Hand the tree builder its settings
# The skew limit keeps the builder from trading skew for timing. No root buffer is named, because the
# builder then put one more stage on every path (the bank's latency went from 128 to 150 ps).
set tree_args [list -buf_list $::clock_buffers -max_skew 10]
if {[llength $::clock_tree_nets]} {
    lappend tree_args -clk_nets $::clock_tree_nets
}
set ::env(CTS_ARGS) $tree_args
puts "clock tree: $tree_args"

# Nets of a clock's tree that drive registers, found from its source through buffers
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {[is_register $inst]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Rising clock arrival of a pin at one scene, midway between early and late
proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock tree: no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Hang each memory on a leaf buffer of its own beside the nearest register leaf
# The buffer hangs on the parent of that leaf or one level higher, in the size that brings the memory
# closest to the registers' arrival less the lead below, at the slow corner. The lead gives the 50 ps of
# hold that the memory inputs need from the registers in front of them, out of their setup slack.
set ::memory_clock_lead 25.0
proc attach_memory_clocks {} {
    set block [ord::get_db_block]
    set index 0
    dict for {clock pins} $::clock_memory_pins {
        set leaves [leaf_nets [clock_source_net $clock]]
        if {![llength $leaves]} {
            error "clock tree: no register leaf on $clock for the memories"
        }
        set memories {}
        foreach pin $pins {
            dict lappend memories [[[$block findITerm $pin] getInst] getName] $pin
        }
        dict for {memory memory_pins} $memories {
            set first [$block findITerm [lindex $memory_pins 0]]
            lassign [pin_location $first] x y
            set best ""
            foreach net $leaves {
                lassign [pin_location [$net getFirstOutput]] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net]
                }
            }
            lassign $best distance leaf

            # Measure the registers of that leaf
            set registers {}
            foreach sink [$leaf getITerms] {
                if {[$sink isInputSignal] && [is_register [$sink getInst]]} {
                    lappend registers [get_pins [pin_name $sink]]
                }
            }
            estimate_parasitics -placement
            set target [expr {[tcl::mathop::+ {*}[lmap pin $registers { pin_arrival $pin slow }]] / [llength $registers] - $::memory_clock_lead}]

            # Try the parent and the grandparent net with every buffer size
            set parents {}
            set net $leaf
            foreach level {1 2} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
                lappend parents $net
            }
            foreach pin $memory_pins {
                [$block findITerm $pin] connect [lindex $parents 0]
            }
            set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins $memory_pins \
                -location [list [micron $x] [micron $y]] -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index]
            set input [$buffer findITerm A]
            set memory_pin [get_pins [lindex $memory_pins 0]]
            set choice ""
            foreach parent $parents {
                $input disconnect
                $input connect $parent
                foreach cell $::clock_buffers {
                    $buffer swapMaster [[ord::get_db] findMaster $cell]
                    estimate_parasitics -placement
                    set gap [expr {[pin_arrival $memory_pin slow] - $target}]
                    if {$choice eq "" || abs($gap) < abs([lindex $choice 2])} {
                        set choice [list $parent $cell $gap]
                    }
                }
            }
            lassign $choice parent cell gap
            $input disconnect
            $input connect $parent
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            puts [format "clock tree: %s on %s from %s, beside %s %.1f um away, %+.1f ps from %.1f ps before its registers" \
                $memory_pins $cell [$parent getName] [$leaf getName] [micron $distance] $gap $::memory_clock_lead]
            incr index
        }
    }
    estimate_parasitics -placement
}
