# Equivalence job for two netlists of one level

# Arguments are paths from the working folder of eqcheck
lassign $argv stem golden candidate level
set synthesis_job $level/synth/equivalence.yaml

# Take top, libraries, clocks and threads from the level's own synthesis job
set stream [open $synthesis_job]
set kept {}
foreach line [split [read $stream] \n] {
    if {[regexp {^(verilog_design[12]_top|liberty_files|clock|control_rule|threads):} $line]} {
        lappend kept $line
    }
    regexp {'(synth/reference/[^']*\.boxes)'} $line -> boxes
}
close $stream
if {![info exists boxes]} {
    puts stderr "netlist_job: no black-box file named in $synthesis_job"
    exit 1
}

# Pair the registers one to one and take a library clock gate for the enable of its flip-flops
# The netlists come from the same synthesis script with register names kept, so a flip-flop behind a clock
# gate pairs by name with its twin that has an enable multiplexer, and the proof needs no reset and no
# search over states. Neither netlist holds an x, so golden_x stays at its default.
set job [open $stem.yaml w]
puts $job "input_paths:"
puts $job "  - \['$golden', '$level/$boxes'\]"
puts $job "  - \['$candidate', '$level/$boxes'\]"
foreach line $kept {
    puts $job $line
}
puts $job "registers: paired"
puts $job "clock_gates: as_enables"
puts $job "constants: {scan_en: 0}"
puts $job "budget_wall_s: 600"
puts $job "report_json: '$stem.json'"
puts $job "log_file: '$stem.log'"
close $job
