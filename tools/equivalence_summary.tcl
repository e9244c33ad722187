# Summary of one eqcheck report

package require json

lassign $argv label report status

# Read the report
if {![file exists $report]} {
    puts "$label: not proved, eqcheck exited $status and wrote no report"
    exit [expr {$status == 0 ? 1 : $status}]
}
set stream [open $report]
set result [json::json2dict [read $stream]]
close $stream

# Look up a key path, with a default
proc field {dict path {default -}} {
    if {[dict exists $dict {*}$path]} {
        return [dict get $dict {*}$path]
    }
    return $default
}

# Verdict
set verdict [field $result verdict]
set seconds [format %.0f [field $result {resources wall_s} 0]]
if {$status == 0 && $verdict eq "EQUIVALENT"} {
    puts "$label: proved (exit 0) in $seconds s, [field $result claim]"
} else {
    puts "$label: not proved (exit $status, $verdict) after $seconds s, [field $result why]"
}

# Registers and points
set paired [field $result {registers paired}]
if {$paired ne "-"} {
    lassign [field $result {registers unpaired} {- -}] golden_alone candidate_alone
    lassign [field $result opened_count {0 0}] golden_gates candidate_gates
    puts "$label: $paired registers paired, [field $result {registers renamed_count} 0] of them under another cell name,\
        unpaired $golden_alone in the golden and $candidate_alone in the candidate,\
        clock gates taken as enables $golden_gates and $candidate_gates"
}
set compared [field $result {comparison compare_points_compared} 0]
set comparable [field $result {comparison compare_points_comparable} 0]
puts "$label: $compared of $comparable points compared, [field $result {comparison differences_found} 0] differences"

# Differences
foreach difference [lrange [field $result {comparison differences} {}] 0 7] {
    puts "$label: differs at golden [field $difference golden] and candidate [field $difference candidate]\
        after [field $difference frames 0] frames"
}

# What a run without a proof left open
# Clock gates without partner are counted apart, since every gated group of the candidate has one.
if {[dict exists $result diagnosis]} {
    set gates 0
    set registers {}
    foreach register [field $result {diagnosis unmatched} {}] {
        if {[string match gate* [field $register cause]]} {
            incr gates
        } else {
            lappend registers $register
        }
    }
    puts "$label: [field $result {diagnosis undecided} 0] points undecided, [field $result {diagnosis failing_found} 0]\
        that differ with registers paired by name, [llength $registers] registers and $gates clock gates without partner"
    foreach register [lrange $registers 0 7] {
        puts "$label: no partner for [field $register design] [field $register register] ([field $register cause])"
    }
    foreach suspect [field $result {diagnosis suspects} {}] {
        puts "$label: suspect [field $suspect cell] ([field $suspect type]) at net [field $suspect net]"
    }
}

exit [expr {$status == 0 && $verdict eq "EQUIVALENT" ? 0 : ($status == 0 ? 1 : $status)}]
