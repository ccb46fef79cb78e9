# Constraints of the skewed two-flop netlist, with a generated clock behind the first buffer
create_clock -name clk -period 1111 [get_ports clk]
create_generated_clock -name scan_ph0 -source [get_ports clk] -divide_by 1 [get_pins b1/Y]
set_input_delay -clock clk 450 [get_ports d]
set_output_delay -clock clk 550 [get_ports q]
