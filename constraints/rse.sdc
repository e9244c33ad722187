# Register stack engine constraints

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
    error "rse.sdc: unknown mode $mode"
}

# Core and APB clocks
set core_period 1176
set apb_period 10000
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock crossings
if {$mode ne "shift"} {
    # clk and pclk are asynchronous outside scan. Every crossing passes rse_sync or is data held under a
    # synchronized request or acknowledge, so the data only has to settle within one core period.
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
    # Hold has no meaning between asynchronous clocks
    # The layout flow keeps these hold checks, because scan shift runs both clocks together and its hold
    # has to be repaired on the same paths.
    if {!$test_controls_free} {
        set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
        set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    }
}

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
# The hand-off timing views are written without the drivers, because the model would count the clock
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

# The checkpoint register file has only a typical view, so it gets 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set apb_ref [at_mean_arrival pclk]

# Working-file port, north edge
set wf_inputs [get_ports wf_* -filter "direction == input"]
set wf_outputs [get_ports wf_* -filter "direction == output"]
set_input_delay {*}$core_ref -max 470 $wf_inputs
set_input_delay {*}$core_ref -min 0 $wf_inputs
set_output_delay {*}$core_ref -max 470 $wf_outputs
set_output_delay {*}$core_ref -min 0 $wf_outputs

# L2 channel, south edge
set l2_inputs [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core_ref -max 590 $l2_inputs
set_input_delay {*}$core_ref -min 0 $l2_inputs
set_output_delay {*}$core_ref -max 590 $l2_outputs
set_output_delay {*}$core_ref -min 0 $l2_outputs

# Branch/frame port from the front end, west edge
set br_inputs [get_ports br_*]
set_input_delay {*}$core_ref -max 640 $br_inputs
set_input_delay {*}$core_ref -min 0 $br_inputs

# West-edge status outputs travel as far as the branch port
set status_outputs [get_ports {rse_ready mbist_done mbist_fail}]
set_output_delay {*}$core_ref -max 640 $status_outputs
set_output_delay {*}$core_ref -min 0 $status_outputs

# APB on pclk
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_ref -max 4500 $apb_inputs
set_input_delay {*}$apb_ref -min 0 $apb_inputs
set_output_delay {*}$apb_ref -max 4500 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs

# Resets
# The layout flow times the resets as shift does, so that repair also sees their hold into the synchronizers.
if {$mode eq "shift" || $test_controls_free} {
    # The tester drives both resets in step with the scan clocks
    set_input_delay {*}$core_ref -max [expr {$core_period / 4}] [get_ports rst_n]
    set_input_delay {*}$core_ref -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_ref -max [expr {$apb_period / 4}] [get_ports presetn]
    set_input_delay {*}$apb_ref -min 0 [get_ports presetn]
} else {
    # rst_n and presetn are asynchronous and only reach the first stage of their reset synchronizers, which
    # must see a change within one period of their own clock. The zero input delay only anchors that bound.
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock pclk [get_ports presetn]
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
    set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
    # Hold has no meaning for an asynchronous input
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# Scan and test controls
set test_outside [expr {$core_period / 4}]
set test_inputs [get_ports {test_mode scan_en mbist_en scan_in*}]
set_input_delay {*}$core_ref -max $test_outside $test_inputs
set_input_delay {*}$core_ref -min 0 $test_inputs
set_output_delay {*}$core_ref -max $test_outside [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0 [get_ports scan_out*]
