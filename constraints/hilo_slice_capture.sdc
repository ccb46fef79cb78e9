# hilo_slice, scan capture mode

# Scan phase of this slice
# A slice runs on one 200 MHz phase, a 625 ps high pulse of the test clock.
create_clock -name clk -period 5000 -waveform {0 625} [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Capture
# The enable stays low for the whole capture mode.
set_case_analysis 0 [get_ports scan_en]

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

# Ports against the phase
# A chain port of the slice is wired straight to a top scan port, which already leaves 2.5 ns outside the block, so the slice leaves 3.5 ns outside.
source /opt/signoff/sdc.tcl
set phase [at_mean_arrival clk]
set inputs [get_ports {rst_n probe_valid probe_data[*] fill_valid fill_data[*] out_credit track_enable bist_start scan_in[*]}]
set_input_delay {*}$phase -max 3500 $inputs
set_input_delay {*}$phase -min 0 $inputs
set_output_delay {*}$phase -max 3500 [all_outputs]
set_output_delay {*}$phase -min 0 [all_outputs]
