# Module constraints for the ECO's cell count

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]

# Port budgets
# A module's ports sit inside the top, so half the period is given to the logic outside it.
set_input_delay 588 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 588 -clock clk [all_outputs]
