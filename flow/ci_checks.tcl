# Checks of a floorplan or a placed level

# Whether a register's clock stops at a clock gate, so that it has no clock in this mode
proc gate_held_shut {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return 0
    }
    set net [$clock_pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set cell [get_lib_cells -quiet */[[$source getMaster] getName]]
        if {![llength $cell]} {
            return 0
        }
        if {[get_property [lindex $cell 0] is_clock_gate]} {
            set gate_pin [sta::find_pin "[$source getName]/CLK"]
            return [expr {[llength [get_property $gate_pin clocks]] > 0 && ![llength [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]]}]
        }
        if {![get_property [lindex $cell 0] is_buffer] && ![get_property [lindex $cell 0] is_inverter]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Whether an untimed endpoint belongs to such a register, or is the scan input fed by one
proc behind_shut_gate {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        return 0
    }
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    if {[gate_held_shut $inst]} {
        return 1
    }
    if {$pin_name ne "SI"} {
        return 0
    }
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            return [gate_held_shut $source]
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placement constraints}} {
    error "ci_checks: unknown stage $stage"
}
set failures 0
proc fail {text} {
    global failures
    puts "ci_checks: FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ci_checks: ok   $text"
}
proc finish {what} {
    global failures
    if {$failures} {
        puts "ci_checks: $::env(DESIGN_NAME) $what FAILED with $failures findings"
        exit 1
    }
    puts "ci_checks: $::env(DESIGN_NAME) $what PASSED"
    exit 0
}

# Check each supply net of the grid, before cells or with them
proc check_grid {options} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            fail "power grid of $net: $message"
        } else {
            pass "grid of $net connected"
        }
    }
}

# Check that the grid holds together before any cell is placed
if {$stage eq "floorplan"} {
    read_db $::env(CHECK_DATABASE)
    check_grid -floorplanning
    finish "floorplan"
}

# Read the constraints of one mode and count queries that match nothing
# Each query command is wrapped while the level's own constraints are read, so that a pattern without a
# match fails here and not only as a warning. Every pattern of a query is tried alone as well, because a
# query of several patterns returns the matches of the others.
if {$stage eq "constraints"} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(CHECK_DATABASE)
    set mode $::env(SIGNOFF_MODE)
    set ::empty_queries {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::ci_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::ci_COMMAND {*}$args]
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    if {$word ne "-quiet"} {
                        lappend options $word
                    }
                } else {
                    lappend patterns {*}$word
                }
            }
            if {![llength $found]} {
                lappend ::empty_queries "COMMAND $args"
            } else {
                foreach pattern $patterns {
                    if {![llength [::ci_COMMAND -quiet {*}$options $pattern]]} {
                        lappend ::empty_queries "COMMAND $options $pattern"
                    }
                }
            }
            return $found
        }]
    }
    puts "ci_checks: reading $::env(SDC_FILE) in mode $mode"
    read_sdc $::env(SDC_FILE)
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::ci_$command ::$command
    }
    foreach query $::empty_queries {
        fail "constraint query matches nothing in mode $mode: $query"
    }
    if {![llength $::empty_queries]} {
        pass "every constraint query matches in mode $mode"
    }

    # Look for unconstrained endpoints
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    # A register behind a clock gate that the mode's constants hold shut has no clock, so its data and scan
    # inputs, and the scan input of the flop after it in a chain, are left untimed. Those are counted apart.
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set untimed {}
    set shut 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp -nocase {unconstrained endpoints} $name]} {
            continue
        }
        if {[behind_shut_gate $name]} {
            incr shut
        } else {
            lappend untimed $name
        }
    }
    if {$shut} {
        puts "ci_checks: info $shut endpoints of registers behind clock gates that the constants of mode $mode hold shut"
    }
    if {[llength $untimed]} {
        fail "unconstrained endpoints in mode $mode:\n[join [lrange $untimed 0 40] \n]"
    } else {
        pass "every endpoint is constrained in mode $mode"
    }
    finish "constraints in mode $mode"
}

# Check that every macro is placed legally
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [expr {[[$block getTech] getManufacturingGrid]}]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set before $failures
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getId] < [$inst getId]} {
            continue
        }
        set that [$other getBBox]
        if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    incr illegal [expr {$failures > $before}]
}
if {!$illegal} {
    pass "[llength $macros] macros fixed, inside the die, on the grid and apart"
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies == 0} {
    pass "every supply pin is connected"
}

# Check that the placed cells reach the grid
check_grid {}
finish "placement"
