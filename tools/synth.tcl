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
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)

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

# Write the netlist and the reference for the proof
write_netlist $out/$top.v
write_reference $out/reference/$top.v

# Write the equivalence job, run from the level's build folder
set clocks [lmap clock [all_clocks] { get_name $clock }]
set libraries [lmap lib $::env(LIB_FILES) { format "'%s'" $lib }]
set job [open $out/equivalence.yaml w]
puts $job "input_paths:"
puts $job "  - \['synth/reference/$top.v', 'synth/reference/$top.v.boxes'\]"
puts $job "  - \['synth/$top.v', 'synth/reference/$top.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
if {[info exists ::env(EQUIVALENCE_RESETS)]} {
    puts $job "reset: \{[join [lmap port $::env(EQUIVALENCE_RESETS) { format "%s: 0" $port }] {, }]\}"
    puts $job "reset_cycles: 4"
}
puts $job "hints: \['synth/stages'\]"
puts $job "threads: $::env(NUM_CORES)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'synth/equivalence.json'"
puts $job "log_file: 'synth/equivalence.log'"
close $job
