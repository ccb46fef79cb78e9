# hilo_slice for the flow: functional mode with scan left free

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Data slew is held a little above the macros' input limit (227 ps) and well under the cells' 320 ps, so repair leaves some room on long nets.
set_max_transition 250 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram_256x64 has only a typical Liberty view, so its delays and checks get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# West and east edges
# Every slice port is registered at the slice edge. The 700 ps outside each port is the top's share of the spine-to-slice and slice-to-merge paths.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set west [get_ports {rst_n probe_valid probe_data[*] fill_valid fill_data[*] out_credit track_enable bist_start}]
set_input_delay {*}$core -max 700 $west
set_input_delay {*}$core -min 0 $west
set_output_delay {*}$core -max 700 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Scan ports
# The flow leaves scan free so that chain paths get their hold repair. Timing them at the functional budget is stricter than shift, where they have 3.5 ns.
set_input_delay {*}$core -max 700 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
