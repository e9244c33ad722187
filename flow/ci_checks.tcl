# Checks of a floorplan or a globally placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures 0
proc fail {text} {
    global failures
    puts "ci_checks: FAIL $text"
    incr failures
}

# Check that the grid holds together before any cell is placed
if {$::env(CHECK_STAGE) eq "floorplan"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            fail "power grid of $net: $message"
        } else {
            puts "ci_checks: ok   grid of $net connected"
        }
    }
    if {$failures} {
        exit 1
    }
    exit 0
}

# Count queries in the constraints that match nothing
# Each query command is wrapped while the level's own constraints are read, so that a pattern without a
# match fails here and not only as a warning.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::ci_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
puts "ci_checks: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::ci_$command ::$command
}
foreach query $::empty_queries {
    fail "constraint query matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Look for unconstrained endpoints
set report [with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }]
if {[regexp -nocase {unconstrained} $text]} {
    fail "unconstrained endpoints:\n[string range $text 0 2000]"
} else {
    puts "ci_checks: ok   every endpoint is constrained"
}

# Check that every macro is placed legally
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set grid [expr {[[$block getTech] getManufacturingGrid]}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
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
}
puts "ci_checks: checked [llength $macros] macros"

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
    puts "ci_checks: ok   every supply pin is connected"
}

# Report
if {$failures} {
    puts "ci_checks: $::env(DESIGN_NAME) FAILED with $failures findings"
    exit 1
}
puts "ci_checks: $::env(DESIGN_NAME) PASSED"
