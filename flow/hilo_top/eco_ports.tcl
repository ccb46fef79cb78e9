# Top ECO: stream input setup against the whole block's clock reference, and the outputs
#
# Usage: ODB=... SPEF=... OUT=folder NAME=... SLICE_ABSTRACT=... [PORT_ALLOWANCE=ps]
#   openroad -exit eco_ports.tcl
#
# The stream inputs' budgets count from the register nearest the mean clock arrival. In this
# session, as in sign-off of this level, that mean is taken over the top's own registers, the
# slices being known by their views. Over the whole block, with the registers inside the
# slices counted, it lies later: 398.2 ps against 390.7 ps at the slow corner on top_final_9,
# where flat timing missed setup by 1.0 ps from fill_valid to u_distribute/fill_ready while
# the top alone met it by 6.5 ps. The shift pass puts its hold cells on that port after the
# functional pass has sized the path, and the Vt pass cannot take their cost back once every
# cell of the path is SLVT. This pass therefore times the stream inputs PORT_ALLOWANCE later
# than the SDC does (15 ps, twice the difference measured), resizes cells on the paths that
# then miss, reroutes them, and settles setup and hold on the extraction as the functional
# pass does. Output budgets gain what the inputs lose, and are left as the SDC sets them.
set flow [file dirname [file normalize [info script]]]
source $flow/../common/libraries.tcl
define_corners slow fast
read_kit_corner SS slow
read_kit_corner FF fast
read_liberty -corner slow $::env(SLICE_ABSTRACT)/hilo_slice_slow.lib
read_liberty -corner fast $::env(SLICE_ABSTRACT)/hilo_slice_fast.lib

read_db $::env(ODB)
set ::clock_tree_built 1
set sdc_file $flow/../../constraints/hilo_top_func.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# The stream inputs and their budget, as the functional SDC sets them
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
if { ![info exists ::stream_inputs] || [llength $::stream_inputs] == 0
     || ![regexp {set_input_delay \{\*\}\$core -max ([0-9.]+) \$stream_inputs} $sdc_text -> budget] } {
  error "eco_ports: the functional SDC no longer sets the stream inputs' budget as this pass reads it"
}
set allowance [expr { [info exists ::env(PORT_ALLOWANCE)] ? $::env(PORT_ALLOWANCE) : 15.0 }]

proc eco_ports_worst { } {
  set paths [find_timing_paths -from $::stream_inputs -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "eco_ports: no timed path from the stream inputs"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
set plain [eco_ports_worst]
set_input_delay {*}[at_mean_arrival clk] -max [expr { $budget + $allowance }] -add_delay $::stream_inputs
set tight [eco_ports_worst]
puts [format "eco_ports: stream inputs' setup %.1f ps on the SDC's %.0f ps budget, %.1f ps at %.0f ps more; block setup %.1f ps, hold %.1f ps" \
  $plain $budget $tight $allowance [sta::worst_slack -max] [sta::worst_slack -min]]

if { $tight < 0 } {
  source $flow/eco_reroute.tcl
  # The resizer needs wire values for its buffer checks; every net keeps its extracted parasitics.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  eco_repair_and_reroute {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
  }
  # Settle on the extraction of the rerouted wires, as the functional pass does
  set ::eco_settle_name $::env(NAME)_rerouted
  source $flow/eco_settle.tcl
  puts [format "eco_ports: stream inputs' setup %.1f ps at %.0f ps more after the repair; block setup %.1f ps, hold %.1f ps" \
    [eco_ports_worst] $allowance [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Outputs
source $flow/../common/eco_outputs.tcl
write_eco_outputs $::env(OUT)/$::env(NAME).odb
