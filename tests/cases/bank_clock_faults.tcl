# Bank with a late memory clock and a late port register

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CASE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CASE_SPEF)

# Aim each fault at 100 ps after the mean arrival, well past the 58.8 ps bound of clk
set mean [mean_clock_arrival clk]
set target [expr {$mean + 100.0}]
puts [format "clock faults: mean arrival of clk %.1f ps, faults aimed at %.1f ps" $mean $target]

proc arrival {pin} {
    set pin [get_pins $pin]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Put buffers in front of a clock pin until it arrives after the target
proc delay_clock_pin {pin name} {
    set block [ord::get_db_block]
    lassign [[$block findITerm $pin] getAvgXY] found x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    set count 0
    while {[arrival $pin] < $::target} {
        # Free the clock net, which the flow keeps out of repair as dont_touch
        [[$block findITerm $pin] getNet] setDoNotTouch 0
        if {$count == 16} {
            error "bank clock faults: 16 buffers leave $pin at [arrival $pin] ps"
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location $location \
            -buffer_name fault_${name}_$count -net_name fault_${name}_net_$count
        incr count
    }
    return $count
}

# Delay the clock of the first memory by name
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
if {![llength $memories]} {
    error "bank clock faults: no memory in the bank"
}
set memory [lindex [lsort $memories] 0]/clk
set count [delay_clock_pin $memory memory]
puts [format "clock faults: memory clock pin %s late by %+.1f ps after %d buffers" $memory [expr {[arrival $memory] - $mean}] $count]

# Delay the clock of the register behind req_valid
set register ""
foreach end [find_timing_paths -from [get_ports req_valid] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin eq ""} {
        continue
    }
    set inst [get_property $pin instance]
    if {![get_property $inst is_clock_gate] && ![get_property $inst is_memory]} {
        set register [get_full_name $pin]
        break
    }
}
if {$register eq ""} {
    error "bank clock faults: no register behind req_valid"
}
set count [delay_clock_pin $register register]
puts [format "clock faults: port register %s late by %+.1f ps after %d buffers" $register [expr {[arrival $register] - $mean}] $count]

# Write the bank and its parasitics
# The planted buffers have no wires to extract, so every net is estimated from the placement, which keeps the
# report from failing on nets without parasitics.
write_db $::env(CASE_OUTPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CASE_SPEF_OUTPUT)
