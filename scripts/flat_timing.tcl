# Flat timing across the hierarchy

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc say {text} {
    puts "flat-timing: $text"
    flush stdout
}

proc fail {text} {
    lappend ::failures $text
    if {$::step eq "session"} {
        say "FAIL $text"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc record {args} {
    puts $::record [join $args \t]
    flush $::record
}

# A path's relation to the bank copies, from its data pins
proc crossing {pins copies} {
    set places {}
    foreach pin $pins {
        set place top
        foreach copy $copies {
            if {[string first $copy/ $pin] == 0} {
                set place $copy
                break
            }
        }
        lappend places $place
    }
    set first [lindex $places 0]
    set last [lindex $places end]
    set inner [lsort -unique [lsearch -all -inline -not -exact $places top]]
    if {![llength $inner]} {
        return top
    }
    if {[llength [lsort -unique $places]] == 1} {
        return "inside $first"
    }
    if {$first eq "top" && $last eq "top"} {
        return "through [join $inner {, }]"
    }
    if {$first eq "top"} {
        return "into $last"
    }
    if {$last eq "top"} {
        return "out of $first"
    }
    return "$first to $last"
}

# Paths of a full report as {slack start end pins}
proc read_paths {text} {
    set paths {}
    set starts 0
    set in_data 0
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            incr starts
            set end ""
            set pins {}
            set in_data 1
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        } elseif {[string match "*data arrival time*" $line]} {
            set in_data 0
        } elseif {$in_data && [regexp {^\s*(?:-?[\d.]+\s+)+[\^v]\s+(\S+)\s+\(} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$end eq "" || ![llength $pins]} {
                error "a path to '$end' has no endpoint or no data pins"
            }
            lappend paths [list $slack $start $end $pins]
        }
    }
    if {$starts != [llength $paths]} {
        error "$starts paths begin but [llength $paths] end in a slack"
    }
    return $paths
}

# Violating endpoints of an end report as {endpoint slack}, the worst of each
proc read_violators {text} {
    set worst {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> end slack status]} {
            if {$status eq "MET"} {
                continue
            }
            if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
                dict set worst $end $slack
            }
        } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
            error "cannot read the line '$line'"
        }
    }
    return $worst
}

proc figure_of {pattern text} {
    if {![regexp -line $pattern $text -> value]} {
        error "no '$pattern' in '[string trim $text]'"
    }
    return $value
}

# One mode at one corner, in the timer
proc time_session {} {
    set mode [setting FLAT_MODE]
    set corner [setting FLAT_CORNER]
    set out [setting FLAT_OUT]
    set top [setting FLAT_TOP rse]
    set block [setting FLAT_BLOCK rse_bank]
    file mkdir $out
    set ::record [open $out/figures.tsv w]
    record session $mode $corner
    say "$mode at $corner"

    # Check the inputs
    set inputs [list \
        "top netlist" [setting FLAT_TOP_NETLIST] \
        "bank netlist" [setting FLAT_BANK_NETLIST] \
        "top parasitics" [setting FLAT_TOP_SPEF] \
        "bank parasitics" [setting FLAT_BANK_SPEF] \
        "constraints" [setting FLAT_SDC] \
        "bank constraints" [setting FLAT_BANK_SDC]]
    set libraries {}
    foreach library [setting FLAT_LIBRARIES] {
        if {$library ni $libraries} {
            lappend libraries $library
            lappend inputs Liberty $library
        }
    }
    if {[setting FLAT_SDC_OVERRIDE] ne ""} {
        lappend inputs "constraint override" [setting FLAT_SDC_OVERRIDE]
    }
    if {![llength $libraries]} {
        fail "input: no Liberty is named for $corner"
    }
    foreach {what path} $inputs {
        if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
            fail "input: $what [expr {$path eq "" ? "is not named" : "$path is missing or empty"}]"
        }
    }
    if {[llength $::failures]} {
        return
    }

    # Read one corner's libraries
    say "reading [llength $libraries] Liberty files for $corner"
    define_corners $corner
    foreach library $libraries {
        if {[catch {read_liberty $library} message]} {
            fail "input: Liberty $library can't be read: $message"
            return
        }
    }

    # Link the top with the bank's netlist
    say "linking $top"
    if {[catch {
        read_verilog [setting FLAT_BANK_NETLIST]
        read_verilog [setting FLAT_TOP_NETLIST]
        link_design $top
    } message]} {
        fail "link: $message"
        return
    }
    set copies {}
    set unlinked {}
    set known {}
    foreach cell [get_cells -hierarchical *] {
        set reference [get_property $cell ref_name]
        if {[get_property $cell is_hierarchical]} {
            if {$reference eq $block} {
                lappend copies [get_full_name $cell]
            }
            continue
        }
        if {![dict exists $known $reference]} {
            dict set known $reference [llength [get_lib_cells -quiet */$reference]]
        }
        if {![dict get $known $reference]} {
            lappend unlinked "[get_full_name $cell] ($reference)"
        }
    }
    set copies [lsort -dictionary $copies]
    if {[llength $unlinked]} {
        fail "link: [llength $unlinked] instances have neither Liberty nor netlist: [join [lrange $unlinked 0 9] {, }]"
    }
    if {![llength $copies]} {
        fail "link: $top holds no copy of $block"
    }
    if {[llength $::failures]} {
        return
    }
    record copies {*}$copies
    say "[llength $copies] copies of $block: [join $copies { }]"

    # Read the parasitics of each bank copy and of the top
    if {[catch {
        foreach copy $copies {
            read_spef -path $copy [setting FLAT_BANK_SPEF]
        }
        read_spef [setting FLAT_TOP_SPEF]
    } message]} {
        fail "parasitics: $message"
        return
    }

    # Count the drivers without parasitics
    # A driver whose net has no load (an adder's unused carry, for example) has no wire to extract, so it is
    # counted apart and does not fail the check.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set section ""
    set expected {}
    set drivers {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set expected $section $count
            dict set drivers $section {}
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
            dict lappend drivers $section $pin
        } elseif {[string trim $line] ne ""} {
            fail "parasitics: cannot read the annotation report line '$line'"
            return
        }
    }
    if {[dict size $expected] != 2} {
        fail "parasitics: the annotation report gives no counts"
        return
    }
    set loaded {}
    set dangling 0
    dict for {section count} $expected {
        if {[llength [dict get $drivers $section]] != $count} {
            fail "parasitics: the annotation report lists [llength [dict get $drivers $section]] of $count $section drivers"
            return
        }
        foreach pin [dict get $drivers $section] {
            set driver [get_pins -quiet $pin]
            if {![llength $driver]} {
                lappend loaded "$pin ($section, not found)"
                continue
            }
            set net [get_nets -quiet -of_objects $driver]
            if {![llength $net]} {
                incr dangling
                continue
            }
            with_output_to_variable text { report_net [get_full_name $net] }
            if {![regexp -line {^\s*Number of loads: (\d+)} $text -> loads]} {
                fail "parasitics: cannot count the loads of [get_full_name $net]"
                return
            }
            if {$loads == 0} {
                incr dangling
            } else {
                lappend loaded "$pin ($section)"
            }
        }
    }
    set limit [setting FLAT_UNANNOTATED_LIMIT 0]
    record annotation [llength $loaded] $dangling
    set channel [open $out/unannotated.txt w]
    puts $channel [join $loaded \n]
    close $channel
    say "[llength $loaded] loaded nets lack parasitics (at most $limit allowed); $dangling drivers have no load"
    if {[llength $loaded] > $limit} {
        fail "parasitics: [llength $loaded] loaded nets lack parasitics, more than $limit: [join [lrange $loaded 0 9] {, }]"
        return
    }

    # Read the constraints with the clock tree built
    say "reading [setting FLAT_SDC] in mode $mode"
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    if {[catch {uplevel #0 [list source [setting FLAT_SDC]]} message]} {
        fail "constraints: $message"
        return
    }

    # Take the bank's derates of its own cells
    # The top's constraints derate only the macros that the top instances. The bank's SRAM has only a typical
    # view too, so its 10% comes from the bank's constraints, line by line.
    set derates 0
    foreach line [split [read_file [setting FLAT_BANK_SDC]] \n] {
        if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line]} {
            if {[catch {uplevel #0 $line} message]} {
                fail "constraints: the bank's '$line' fails: $message"
                return
            }
            incr derates
        }
    }
    say "$derates cell derates taken from the bank's constraints"

    # Apply an override, such as a test's tighter clock
    if {[setting FLAT_SDC_OVERRIDE] ne ""} {
        say "override [setting FLAT_SDC_OVERRIDE]"
        if {[catch {uplevel #0 [list source [setting FLAT_SDC_OVERRIDE]]} message]} {
            fail "constraints: override: $message"
            return
        }
    }

    # Propagate every clock
    set_propagated_clock [all_clocks]
    if {![llength [all_clocks]]} {
        fail "constraints: no clock is defined"
        return
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        if {![get_property $clock is_propagated]} {
            fail "constraints: clock $name is not propagated"
        }
        record clock $name $period
        say "clock $name period $period"
    }
    if {[info exists ::core_ref] && [llength $::core_ref] == 4} {
        say "port delays of clk count from [get_full_name [lindex $::core_ref 3]]"
        record reference clk [get_full_name [lindex $::core_ref 3]]
    }

    # Time each check of this corner
    set boundary [get_pins -of_objects [get_cells $copies]]
    set checks {max setup min hold}
    if {$corner ne "SS"} {
        set checks {min hold}
    }
    set count [setting FLAT_PATHS 5]
    foreach {side check} $checks {
        set label $check/$mode/$corner
        say "timing $label"
        if {[catch {
            with_output_to_variable text { report_worst_slack -$side -digits 2 }
            set worst [figure_of "^worst slack $side (\\S+)$" $text]
            with_output_to_variable text { report_tns -$side -digits 2 }
            set total [figure_of "^tns $side (\\S+)$" $text]
            with_output_to_variable text {
                report_checks -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 2
            }
            set violators [read_violators $text]
            set sum 0.0
            foreach slack [dict values $violators] {
                set sum [expr {$sum + $slack}]
            }
            if {abs($sum - $total) > 0.01 * [dict size $violators] + 0.1} {
                error "the violating endpoints add up to $sum, but the total is $total"
            }
            with_output_to_variable text {
                report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format full -digits 2
            }
            set channel [open $out/$check.rpt w]
            puts $channel $text
            set paths [lrange [lsort -real -index 0 [read_paths $text]] 0 $count-1]

            # Add the worst paths through the banks' pins, which the top's own run times by the bank's Liberty
            with_output_to_variable text {
                report_checks -path_delay $side -through $boundary -group_path_count $count -endpoint_path_count 1 \
                    -sort_by_slack -format full -digits 2
            }
            puts $channel $text
            close $channel
            set across [lrange [lsort -real -index 0 [read_paths $text]] 0 $count-1]
        } message]} {
            fail "report: $label: $message"
            continue
        }
        record figure $label $worst $total [dict size $violators]
        foreach kind {path across} list [list $paths $across] {
            foreach path $list {
                lassign $path slack start end pins
                record $kind $label $slack $start $end [crossing $pins $copies]
            }
        }
        say [format "%s worst %.2f, TNS %.2f, %d violating endpoints" $label $worst $total [dict size $violators]]
    }

    # Time the branch/frame inputs on their own
    # Their paths must keep a margin that does not depend on where the front end is placed.
    if {$corner eq "SS"} {
        if {[catch {
            with_output_to_variable text {
                report_checks -path_delay max -from [get_ports br_*] -group_path_count 1 -format full -digits 2
            }
            set paths [read_paths $text]
            if {![llength $paths]} {
                error "no path starts at a br_* input"
            }
            lassign [lindex [lsort -real -index 0 $paths] 0] slack start end
        } message]} {
            fail "report: branch port in $mode: $message"
        } else {
            record branch $mode $slack $start $end
            say [format "branch port in %s worst %.2f from %s to %s" $mode $slack $start $end]
        }
    }
}

# The top's own final report of the flow
proc read_flow_report {report log metrics} {
    set figures {}
    foreach {what path} [list report $report log $log metrics $metrics] {
        if {![file isfile $path]} {
            error "the top's final $what $path is missing"
        }
    }

    # Split the report into its sections
    set sections {}
    set title ""
    set lines [split [read_file $report] \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[string match "=====*" $line] && [regexp {^finish (.*)$} [lindex $lines $index+1] -> title]} {
            incr index 2
            dict set sections $title {}
            continue
        }
        if {$title ne ""} {
            dict append sections $title $line\n
        }
    }
    foreach {key title pattern} {
        setup_tns report_tns {^tns max (\S+)$}
        setup_worst report_worst_slack {^worst slack max (\S+)$}
        setup_count setup_violation_count {^setup violation count (\d+)$}
        hold_count hold_violation_count {^hold violation count (\d+)$}
    } {
        if {![dict exists $sections $title]} {
            error "$report has no section '$title'"
        }
        dict set figures $key [figure_of $pattern [dict get $sections $title]]
    }
    foreach {check title} {setup "report_checks -path_delay max" hold "report_checks -path_delay min"} {
        if {![dict exists $sections $title]} {
            error "$report has no section '$title'"
        }
        set text [dict get $sections $title]
        set paths [read_paths $text]
        set corners [regexp -all -inline -line {^Corner: (\S+)$} $text]
        if {![llength $paths] || [llength $corners] != 2 * [llength $paths]} {
            error "$report holds [llength $paths] paths and [expr {[llength $corners] / 2}] corners under '$title'"
        }

        # Keep the worst of the path groups
        set worst 0
        for {set index 1} {$index < [llength $paths]} {incr index} {
            if {[lindex $paths $index 0] < [lindex $paths $worst 0]} {
                set worst $index
            }
        }
        lassign [lindex $paths $worst] slack start end
        dict set figures ${check}_path [list $slack $start $end [lindex $corners [expr {2 * $worst + 1}]]]
    }

    # Take hold's total from the metrics of the same step
    package require json
    set values [json::json2dict [read_file $metrics]]
    foreach {key name} {hold_tns finish__timing__hold__tns hold_worst finish__timing__hold__ws} {
        if {![dict exists $values $name]} {
            error "$metrics has no $name"
        }
        dict set figures $key [dict get $values $name]
    }

    # Check how the step ended and what it timed
    set text [read_file $log]
    if {[regexp -line {^(Error|\[ERROR).*$} $text line]} {
        error "the top's final report ended in an error: $line"
    }
    if {[regexp -line {^read \S+/6_final\.spef} $text]} {
        dict set figures parasitics "extracted parasitics"
    } elseif {[string match "*global route-based estimates*" $text]} {
        dict set figures parasitics "parasitics estimated from global routing"
    } else {
        error "$log tells neither of extraction nor of estimates"
    }
    return $figures
}

# Sign-off's run of the top
proc read_signoff_report {path} {
    package require json
    set report [json::json2dict [read_file $path]]
    if {![dict exists $report checks slack items]} {
        return {}
    }
    set figures {}
    foreach item [dict get $report checks slack items] {
        set name [dict get $item name]
        if {![regexp {^(output_)?(setup|hold)/([^/]+)/([^/]+)$} $name -> port check mode corner]} {
            continue
        }
        set label $check/$mode/$corner
        set text [dict get $item text]
        if {[dict get $item status] eq "error"} {
            lappend ::signoff_errors "$name: $text"
            continue
        }
        if {![regexp {^(-?[\d.e+-]+) ns \(at least 0\)} $text -> worst]} {
            error "$path: cannot read '$name': $text"
        }
        set misses 0
        set total 0.0
        if {[regexp {; (\d+) of \d+ endpoints miss, by (-?[\d.e+-]+) ns in all} $text -> misses total]} {
            set total [expr {-$total}]
        }
        if {![dict exists $figures $label]} {
            dict set figures $label [list 1e30 0.0 0]
        }
        lassign [dict get $figures $label] best sum count
        dict set figures $label [list [expr {min($best, $worst * 1000)}] [expr {$sum + $total * 1000}] [expr {$count + $misses}]]
    }
    return $figures
}

proc cell {value {format %.2f}} {
    if {$value eq ""} {
        return -
    }
    format $format $value
}

# Compare the sessions with the top's own figures and judge them
proc summarize {} {
    set build [setting FLAT_BUILD]
    set rows {}
    set crossings {}
    set references {}
    set branches {}

    # Gather the sessions
    foreach mode [setting FLAT_MODES] {
        foreach corner [setting FLAT_CORNERS] {
            set folder $build/${mode}_$corner
            if {![file isfile $folder/figures.tsv]} {
                fail "$mode/$corner: the session left no figures (see $folder/session.log)"
                continue
            }
            set done 0
            foreach line [split [read_file $folder/figures.tsv] \n] {
                set fields [split $line \t]
                switch -- [lindex $fields 0] {
                    figure {
                        lassign $fields - label worst total count
                        dict set rows $label flat [list $worst $total $count]
                        if {$worst < 0} {
                            fail [format "%s: worst slack %.2f ps, TNS %.2f ps, %d violating endpoints" $label $worst $total $count]
                        }
                    }
                    path -
                    across {
                        lassign $fields kind label slack start end relation
                        dict lappend crossings $label $kind [list $slack $start $end $relation]
                    }
                    branch {
                        lassign $fields - branch_mode slack start end
                        dict set branches $branch_mode [list $slack $start $end]
                        if {$slack < [setting FLAT_BRANCH_MARGIN 60]} {
                            fail [format "branch port in %s: %.2f ps from %s to %s, less than %s ps" $branch_mode $slack \
                                $start $end [setting FLAT_BRANCH_MARGIN 60]]
                        }
                    }
                    reference {
                        lassign $fields - clock pin
                        lappend references [format "  %-9s %-5s %s" $mode/$corner $clock $pin]
                    }
                    fail {
                        fail "$mode/$corner: [lindex $fields 1]"
                    }
                    done {
                        set done 1
                    }
                }
            }
            if {!$done} {
                fail "$mode/$corner: the session did not finish (see $folder/session.log)"
            }
        }
    }

    # Read the flow's final report of the top, which times func with both corners loaded
    set flow {}
    if {[catch {read_flow_report [setting FLAT_TOP_REPORT] [setting FLAT_TOP_LOG] [setting FLAT_TOP_METRICS]} message]} {
        fail "top report: $message"
    } else {
        set flow $message
        foreach corner [setting FLAT_CORNERS] {
            if {$corner eq "SS"} {
                dict set rows setup/func/SS flow [list [dict get $flow setup_worst] [dict get $flow setup_tns] [dict get $flow setup_count]]
            }
            dict set rows hold/func/$corner flow [list [dict get $flow hold_worst] [dict get $flow hold_tns] [dict get $flow hold_count]]
        }
    }

    # Read sign-off's run of the top, where there is one
    set signoff [setting FLAT_SIGNOFF_REPORT]
    set signoff_state "not run ($signoff is missing)"
    if {$signoff eq ""} {
        set signoff_state "no report named"
    } elseif {[file isfile $signoff]} {
        if {[catch {read_signoff_report $signoff} message]} {
            fail "sign-off report: $message"
            set signoff_state "unreadable"
        } elseif {![dict size $message]} {
            set signoff_state "no timing in $signoff"
        } else {
            set signoff_state $signoff
            set netlist [setting FLAT_TOP_NETLIST]
            if {[file isfile $netlist] && [file mtime $signoff] < [file mtime $netlist]} {
                append signoff_state " (older than the top's netlist)"
            }
            dict for {label figures} $message {
                if {[dict exists $rows $label]} {
                    dict set rows $label signoff $figures
                }
            }
        }
    }

    # Print the table
    set lines {}
    lappend lines "Flat timing of [setting FLAT_TOP rse] with its copies of [setting FLAT_BLOCK rse_bank], in ps"
    lappend lines ""
    lappend lines [format "%-17s | %10s %12s %6s | %10s %12s %6s | %10s %12s %6s" \
        check "flat WNS" TNS ends "flow WNS" TNS ends "sign-off" TNS ends]
    foreach mode [setting FLAT_MODES] {
        foreach label [list setup/$mode/SS hold/$mode/SS hold/$mode/FF] {
            if {![dict exists $rows $label]} {
                continue
            }
            set line [format "%-17s" $label]
            foreach source {flat flow signoff} {
                lassign {"" "" ""} worst total count
                if {[dict exists $rows $label $source]} {
                    lassign [dict get $rows $label $source] worst total count
                }
                append line [format " | %10s %12s %6s" [cell $worst] [cell $total] [cell $count %d]]
            }
            lappend lines $line
        }
    }
    lappend lines ""
    lappend lines "WNS is the worst slack, also where it is positive. The flow's report times func only, with the slow and"
    lappend lines "fast corner in one session, so its hold figures stand in both hold rows of func."
    if {[dict size $flow]} {
        lappend lines "The flow's figures rest on [dict get $flow parasitics]."
    }
    lappend lines "Top netlist: [setting FLAT_TOP_NETLIST]."
    lappend lines "Sign-off: $signoff_state."
    foreach mode [setting FLAT_MODES] {
        if {[dict exists $branches $mode]} {
            lassign [dict get $branches $mode] slack start end
            lappend lines [format "Branch port in %s at SS: worst %.2f ps (at least %s), from %s to %s." $mode $slack \
                [setting FLAT_BRANCH_MARGIN 60] $start $end]
        } elseif {"SS" in [setting FLAT_CORNERS]} {
            fail "branch port in $mode: no figure"
        }
    }
    foreach text $::signoff_errors {
        lappend lines "Sign-off could not time $text"
    }
    if {[llength $references]} {
        lappend lines "Port delays count from the register nearest the mean clock arrival, the banks' registers among them:"
        lappend lines {*}$references
    }

    # Print the worst paths with their relation to the banks
    foreach label [dict keys $rows] {
        if {![dict exists $crossings $label]} {
            continue
        }
        lassign [split $label /] check mode corner
        foreach {kind title} {path "worst flat paths" across "worst paths through a bank's pins"} {
            lappend lines ""
            lappend lines "$label, $title"
            foreach {other path} [dict get $crossings $label] {
                if {$other ne $kind} {
                    continue
                }
                lassign $path slack start end relation
                set mark [expr {$relation eq "top" || [string match "inside *" $relation] ? "" : "  crosses"}]
                lappend lines [format "  %10.2f  %s -> %s  \[%s\]%s" $slack $start $end $relation $mark]
            }
            if {$kind eq "path" && $mode eq "func" && [dict size $flow]} {
                lassign [dict get $flow ${check}_path] slack start end flow_corner
                lappend lines [format "  %10.2f  %s -> %s  (the flow's worst, at %s)" $slack $start $end $flow_corner]
            }
        }
    }

    # Give the verdict
    lappend lines ""
    foreach text $::failures {
        lappend lines "FAIL $text"
    }
    if {[llength $::failures]} {
        lappend lines "flat-timing: FAIL ([llength $::failures])"
    } else {
        lappend lines "flat-timing: PASS"
    }
    set channel [open $build/summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

set failures {}
set signoff_errors {}
set step [setting FLAT_STEP session]
if {$step eq "summary"} {
    summarize
} else {
    if {[catch time_session message]} {
        fail "session: $message"
    }
    if {[info exists ::record]} {
        foreach text $::failures {
            record fail $text
        }
        record done
        close $::record
    }
}
exit [expr {[llength $::failures] > 0}]
