# hilo_top, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# Test clock
# test_clk is stopped in functional mode. We still define it, so the phase counter and the scan_en retiming register stay clocked, and with test_mode low their outputs reach no core or APB register.
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 37.5 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Test inputs held
# test_mode low selects clk or apb_pclk at every clock mux, closes the phase gates and holds every scan enable and scan output low. The scan inputs are unused.
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]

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

# fakeram_256x64 has only a typical Liberty view. At this level it sits inside the slices and is timed through their views, so the 10% derate applies only where a flat netlist holds the macro itself.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
  set_timing_derate -late -cell_check 1.10 $typical_only
}

# Command, fill and invalidation streams
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set stream_inputs [get_ports {cmd_valid cmd_data[*] fill_valid fill_data[*] inv_ready}]
set stream_outputs [get_ports {cmd_ready fill_ready inv_valid inv_kind[*] inv_lane_valid[*] inv_entry[*] inv_vmid[*]}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 550 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# APB
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Frame marker
# test_mode low holds the frame marker clear, so scan_frame does not move in this mode. It gets the budget of the other core outputs only to keep the port constrained.
set marker [at_mean_arrival clk]
set_output_delay {*}$marker -max 550 [get_ports scan_frame]
set_output_delay {*}$marker -min 0 [get_ports scan_frame]

# Resets
# Both resets assert asynchronously and are released through a synchroniser in each clock, so we bound only the spread of the assertion, to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# An asynchronous assertion has no launching edge for a hold check.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Between apb_pclk and clk
# Requests, acknowledges and status cross only through synchronisers, and data held behind a handshake is sampled at least two receiving cycles after its request. One core period keeps the held data ahead of its request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The same bound holds for status and acknowledges going back.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
