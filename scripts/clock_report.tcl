# Clock arrival at port registers and macros

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set level $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "clock report: FAIL $text"
}

# Check the inputs
# Each session holds one corner, because with several loaded the arrivals of the corners mix.
if {[llength $corner] != 1} {
    puts "clock report: FAIL one corner a session, not '$corner'"
    exit 1
}
foreach file [list $::env(CLOCK_REPORT_DATABASE) $::env(CLOCK_REPORT_SPEF) $::env(SDC_FILE)] {
    if {![file isfile $file]} {
        puts "clock report: FAIL no file $file"
        exit 1
    }
}

# Time the final layout with its tree and extracted wires
read_db $::env(CLOCK_REPORT_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_REPORT_SPEF)
puts ""
puts "clock report: $level at the $corner corner in mode $mode"

# Arrival at a clock pin, midway between early and late
# A pin behind a clock gate whose enable the mode's constants hold at 0 gets no edge, which the timer
# gives as an infinite arrival. It returns "shut".
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    if {abs($early) > 1e12 || abs($late) > 1e12 || $early != $early || $late != $late} {
        return shut
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

proc is_macro {instance} {
    set master [get_property $instance ref_name]
    if {![info exists ::macro_masters($master)]} {
        set ::macro_masters($master) [[[ord::get_db] findMaster $master] isBlock]
    }
    return $::macro_masters($master)
}

# Clock pin of a register, or nothing for a macro or a cell that drives a clock (a clock gate)
proc register_clock_pin {instance} {
    if {[is_macro $instance]} {
        return ""
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output"} {
            if {[llength [get_property $pin clocks]]} {
                return ""
            }
        } elseif {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    return $clock_pin
}

# Bound of a clock
# Sign-off holds registers at ports on ASAP7 to 5% of the period or 30 ps from the mean, whichever is wider.
# Macros are held to the same bound.
proc bound {period} {
    expr {max(0.05 * $period, 30.0)}
}

# Measure every clock over its registers
puts ""
puts [format "%-8s %9s %9s %9s %9s %9s %9s" clock registers "min ps" "mean ps" "max ps" "skew ps" "bound ps"]
set clock_names {}
set sinks {}
set shut {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[register_clock_pin [get_property $pin instance]] eq ""} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            fail "register clock pin [get_full_name $pin] has no arrival of $name"
            continue
        }
        if {$time eq "shut"} {
            dict incr shut $name
            continue
        }
        lappend times $time
        dict set sinks [get_full_name $pin] 1
    }
    if {![llength $times]} {
        fail "clock $name reaches no register"
        continue
    }
    lassign [statistics $times] count low mean high
    set period [get_property $clock period]
    dict set clock_means $name $mean
    dict set clock_bounds $name [bound $period]
    lappend clock_names $name
    puts [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $count $low $mean $high [expr {$high - $low}] [bound $period]]
    if {[dict exists $shut $name]} {
        puts "clock report: $name: [dict get $shut $name] registers behind clock gates that the constants of mode $mode hold shut, left out"
    }
}

# Keep the mean latency behind each clock port for the level above
# The level is then timed as its views are, without port drivers, so the latency counts from its pin.
if {[info exists ::env(CLOCK_REPORT_INSIDE)]} {
    set channel [open $::env(CLOCK_REPORT_INSIDE) w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name in $clock_names} {
            foreach source [get_property $clock sources] {
                puts $channel [format "%s %.3f" [get_full_name $source] [dict get $clock_means $name]]
            }
        }
    }
    close $channel
}

# Check that the clock nets carry parasitics
# A loaded clock net without them means that the parasitics belong to another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "the parasitic annotation report could not be read"
}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver] || ![llength [get_property $driver clocks]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "clock driver $name has no parasitics or only some"
    }
}

# Collect the registers on port paths
# Clock ports and ports that case analysis holds start no path. As in sign-off, ends bounded by
# set_max_delay (the asynchronous resets) are left out, and only the registers of the mean count, which
# leaves out latches. Paths that end at a macro are covered by the macro table.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
        continue
    }
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne "" && [dict exists $sinks [get_full_name $pin]]} {
        dict set port_registers [get_full_name $pin] $pin
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[dict exists $sinks [get_full_name $pin]]} {
        dict set port_registers [get_full_name $pin] $pin
    }
}
if {![dict size $port_registers]} {
    fail "no register on a port path"
}

# Hold each port register to its clock's mean
puts ""
puts [format "%-8s %9s %9s %9s %9s %9s  %s" clock "port regs" "min ps" "max ps" "worst ps" "bound ps" result]
set port_groups {}
dict for {label pin} $port_registers {
    dict lappend port_groups [get_name [lindex [get_property $pin clocks] 0]] $label
}
foreach name $clock_names {
    if {![dict exists $port_groups $name]} {
        continue
    }
    set mean [dict get $clock_means $name]
    set bound [dict get $clock_bounds $name]
    set times {}
    set worst 0.0
    set misses {}
    foreach label [dict get $port_groups $name] {
        set time [arrival [dict get $port_registers $label]]
        if {$time eq "" || $time eq "shut"} {
            fail "port register $label has no arrival of $name"
            continue
        }
        lappend times $time
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $bound} {
            lappend misses [list $label $time $offset [expr {abs($offset)}]]
        }
    }
    if {![llength $times]} {
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set result [expr {[llength $misses] ? "FAIL" : "PASS"}]
    puts [format "%-8s %9d %9.1f %9.1f %+9.1f %9.1f  %s" $name [llength $times] $low $high $worst $bound $result]
    foreach miss [lrange [lsort -real -decreasing -index 3 $misses] 0 19] {
        lassign $miss label time offset
        fail [format "port register %s of %s at %.1f ps, %+.1f ps from the mean" $label $name $time $offset]
    }
    if {[llength $misses] > 20} {
        fail "[expr {[llength $misses] - 20}] more port registers of $name beyond [format %.1f $bound] ps"
    }
}
foreach name [dict keys $port_groups] {
    if {$name ni $clock_names} {
        fail "port registers of $name, a clock without a mean arrival"
    }
}

# Clock latency inside a macro, from its view's min and max clock tree path tables
# The result is {min max} in ps at the given input slew, or nothing for a view without the tables.
proc view_latency {instance pin_name slew} {
    set file [get_property [get_property $instance liberty_cell] filename]
    if {![info exists ::view_text($file)]} {
        set channel [open $file]
        set ::view_text($file) [read $channel]
        close $channel
    }
    set text $::view_text($file)
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "no time unit of 1ps or 1ns in $file"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
        error "no pin $pin_name in $file"
    }

    # Cut out the pin's group
    set depth 0
    set end [string length $text]
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    set end $index
                    break
                }
            }
        }
    }
    set group [string range $text $start $end]

    set latency {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $group -> template table]} {
            return {}
        }
        set pattern [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            error "no template $template in $file"
        }
        set points [lmap value [split $index ,] { expr {$value * $scale} }]
        set values [lmap value [split $table ,] { expr {$value * $scale} }]
        lappend latency [interpolate $points $values $slew]
    }
    return $latency
}

# Linear interpolation in a table, held flat beyond its ends
proc interpolate {points values at} {
    if {$at <= [lindex $points 0]} {
        return [lindex $values 0]
    }
    for {set index 1} {$index < [llength $points]} {incr index} {
        set high [lindex $points $index]
        if {$at <= $high} {
            set low [lindex $points [expr {$index - 1}]]
            set from [lindex $values [expr {$index - 1}]]
            set share [expr {($at - $low) / ($high - $low)}]
            return [expr {$from + $share * ([lindex $values $index] - $from)}]
        }
    }
    return [lindex $values end]
}

# Mean latency behind the clock pin of a hardened level, as that level's own report measured it
# The level's view moves it to the slew at the pin: its tables give the latency at zero slew, where the level
# was measured, and at the slew here. A mean outside the view's range means that view and layout differ.
proc inside_latency {instance pin slew} {
    set cell [get_property $instance ref_name]
    set file $::env(CLOCK_REPORT_BLOCKS)/$cell/inside_${::corner}_${::mode}.txt
    set view [get_property [get_property $instance liberty_cell] filename]
    if {![file isfile $file]} {
        error "no file $file: report $cell first"
    }
    if {[file mtime $file] < [file mtime $view]} {
        error "$file is older than the view $view: report $cell again"
    }
    set channel [open $file]
    set figures [read $channel]
    close $channel
    set pin_name [get_name $pin]
    set mean ""
    foreach line [split $figures \n] {
        if {[lindex $line 0] eq $pin_name} {
            set mean [lindex $line 1]
        }
    }
    if {$mean eq ""} {
        error "no latency behind $cell/$pin_name in $file"
    }
    set at_pin [view_latency $instance $pin_name $slew]
    set ideal [view_latency $instance $pin_name 0.0]
    if {![llength $at_pin]} {
        error "the view of $cell has no clock tree path tables for $pin_name"
    }
    lassign $ideal early late
    if {$mean < $early || $mean > $late} {
        error [format "the mean latency %.1f ps behind %s/%s lies outside its view's range of %.1f to %.1f ps" \
            $mean $cell $pin_name $early $late]
    }
    expr {$mean + ([tcl::mathop::+ {*}$at_pin] - [tcl::mathop::+ {*}$ideal]) / 2.0}
}

# Hold each macro clock pin to its clock's mean
# A hardened level adds the latency behind its pin. Memories are timed at their pin.
puts ""
puts [format "%-46s %-17s %-5s %8s %9s %8s %9s %8s  %s" "macro clock pin" cell clock "pin ps" "inside ps" \
    "total ps" "offset ps" "bound ps" result]
set macro_pins 0
set misses {}
foreach instance [get_cells *] {
    if {![is_macro $instance]} {
        continue
    }
    set cell [get_property $instance ref_name]
    set is_memory [get_property $instance is_memory]
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        incr macro_pins
        set label [get_full_name $pin]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "macro clock pin $label has [llength $clocks] clocks"
            continue
        }
        set name [get_name [lindex $clocks 0]]
        set time [arrival $pin]
        if {$time in {"" shut} || $name ni $clock_names} {
            fail "macro clock pin $label has no arrival of $name or $name has no mean"
            continue
        }
        set inside 0.0
        set inside_text "-"
        if {!$is_memory} {
            if {[catch {inside_latency $instance $pin [get_property $pin slew_max_rise]} inside]} {
                fail "macro clock pin $label: $inside"
                continue
            }
            set inside_text [format %.1f $inside]
        }
        set total [expr {$time + $inside}]
        set offset [expr {$total - [dict get $clock_means $name]}]
        set bound [dict get $clock_bounds $name]
        set result [expr {abs($offset) > $bound ? "FAIL" : "PASS"}]
        puts [format "%-46s %-17s %-5s %8.1f %9s %8.1f %+9.1f %8.1f  %s" $label $cell $name $time $inside_text \
            $total $offset $bound $result]
        if {$result eq "FAIL"} {
            lappend misses [format "macro clock pin %s of %s at %.1f ps, %+.1f ps from the mean" $label $name $total $offset]
        }
    }
}
foreach miss $misses {
    fail $miss
}
if {!$macro_pins} {
    fail "no macro clock pin in $level"
}

# End with the verdict
puts ""
puts "clock report: [dict size $port_registers] port registers, $macro_pins macro clock pins"
if {[llength $failures]} {
    puts "clock report: $level $corner $mode FAIL, [llength $failures] findings"
    exit 1
}
puts "clock report: $level $corner $mode PASS"
