# Synthesis of one level with gatesyn

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out/reference

# Set threads
set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Bar cells without a scan twin and those the layout keeps for itself
set_dont_use $::env(DONT_USE_CELLS)

# Keep register names and polarity for the equivalence proof and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# Read the design
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options [list -top $top -unit_per_file]

# Keep the named modules apart, for an area breakdown by module
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)

# Write the reference for the proof
# It reads the sources again, so it is written here, next to the read of the design, and not at the end.
write_reference -findings $out/reference/findings.txt $out/reference/$top.v

# Let an x of the RTL match any value where the reference has one
# A read past the end of an array gives x in the RTL and any value in the netlist. With golden_x free the
# proof has to show that no such read is ever reached, which ran out of its budget on the top.
set golden_x free
set stream [open $out/reference/findings.txt]
foreach finding [split [read $stream] \n] {
    if {[regexp {^(\S+)} $finding -> kind] && $kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "synthesis: the reference has $finding"
    }
}
close $stream

# Read constraints in the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -effort high -stages $out/stages

# Report
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Write the netlist
write_netlist $out/$top.v

# Write the equivalence jobs, run from the level's build folder
# The synthesized netlist is proved against the RTL. The placed netlist is then proved against the
# synthesized one, both written from the layout database without scan outputs or tap cells, with the scan
# enable held low.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set libraries [lmap lib $::env(LIB_FILES) { format "'%s'" $lib }]
proc write_job {name golden candidate options} {
    global top out clocks libraries
    set job [open $out/$name.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['$golden', 'synth/reference/$top.v.boxes'\]"
    puts $job "  - \['$candidate', 'synth/reference/$top.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[[join $libraries {, }]\]"
    puts $job "mode: replace"
    puts $job "clock: \[[join $clocks {, }]\]"
    if {[llength $clocks] > 1} {
        puts $job "control_rule: off"
    }
    if {[info exists ::env(EQUIVALENCE_RESETS)]} {
        puts $job "reset: \{[join [lmap port $::env(EQUIVALENCE_RESETS) { format "%s: 0" $port }] {, }]\}"
        puts $job "reset_cycles: 4"
    }
    foreach line $options {
        puts $job $line
    }
    puts $job "threads: $::env(NUM_CORES)"
    puts $job "budget_wall_s: 600"
    puts $job "report_json: 'synth/$name.json'"
    puts $job "log_file: 'synth/$name.log'"
    close $job
}
write_job equivalence synth/reference/$top.v synth/$top.v \
    [list "golden_x: $golden_x" "coarse_cells: true" "hints: \['synth/stages'\]"]
write_job placed_equivalence placed/synthesized.v placed/$top.v [list "constants: {scan_en: 0}"]
