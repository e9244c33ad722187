# Store bank constraints

# Select the mode
# The layout flow names no mode. It then times the functional clocks with the test controls free, so that
# repair also sees the scan and BIST paths, and sign-off holds each mode's controls by case analysis.
set mode func
set test_controls_free 1
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
    set test_controls_free 0
}
if {$mode ni {func bist shift}} {
    error "rse_bank.sdc: unknown mode $mode"
}

# Core clock
set period 1176
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# In every sign-off mode the test controls are either held by case analysis or timed at the 10 ns shift
# period. The layout flow, which has one mode, checks only their hold, so that repair does not chase
# at-speed paths from controls that stay static while the clock runs at speed.
if {$test_controls_free} {
    set_false_path -setup -from [get_ports {test_mode scan_en mbist_en}]
}
if {!$test_controls_free} {
    switch $mode {
        func {
            # Functional mode holds every test control low
            set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]
        }
        bist {
            # Memory BIST runs at speed with the collars on their BIST side and scan off
            set_case_analysis 1 [get_ports mbist_en]
            # Scan stays off during memory BIST
            set_case_analysis 0 [get_ports {test_mode scan_en}]
        }
        shift {
            # Scan shift holds test mode and scan enable high, with the collars bypassing the macros
            set_case_analysis 1 [get_ports {test_mode scan_en}]
        }
    }
}

# Port drivers and loads
# The bank's timing views are written without the drivers, because the model would count the clock
# driver into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clock_ref [at_mean_arrival clk]

# Request and BIST broadcast, E1 to E2
# The top needs about 665 ps from its E1 register to the farthest bank. 750 ps outside leaves the top 85 ps of
# margin and the bank 391 ps (less setup) from pin to request register.
set broadcast_outside 750
set broadcast_inputs [get_ports {rst_n req_valid req_write req_row* req_data* req_poison bist_valid bist_write bist_row* bist_data bist_check}]
set_input_delay {*}$clock_ref -max $broadcast_outside $broadcast_inputs
set_input_delay {*}$clock_ref -min 0 $broadcast_inputs

# Read data and BIST result, E4 to E5
# The rotation and about 170 um of wire at the top take about 750 ps. The bank keeps 391 ps for its read
# register, the parity check beside it and the way to the pin.
set read_outside 750
set read_outputs [get_ports {rd_data* rd_parity_error bist_fail*}]
set_output_delay {*}$clock_ref -max $read_outside $read_outputs
set_output_delay {*}$clock_ref -min 0 $read_outputs

# Scan and test controls
set test_outside [expr {$period / 4}]
set test_inputs [get_ports {test_mode scan_en mbist_en scan_in}]
set_input_delay {*}$clock_ref -max $test_outside $test_inputs
set_input_delay {*}$clock_ref -min 0 $test_inputs
set_output_delay {*}$clock_ref -max $test_outside [get_ports scan_out]
set_output_delay {*}$clock_ref -min 0 [get_ports scan_out]
