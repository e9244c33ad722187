# Core clock at half its period

create_clock -name clk -period 588 [get_ports clk]
