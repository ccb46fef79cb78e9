# Top ECO: net names, slew and hold against the extracted parasitics

set eco_block [ord::get_db_block]

# Net names
# The tree stage gave its pad buffers and their nets names from one counter, so a net can
# carry the name of a cell, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$eco_block getNets] {
  if { [$eco_block findInst [$net getName]] != "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed away from cell names"

# Slew and hold
# The tree stage repairs against placement parasitics. After extraction the top's worst
# hold moved by 5 to 45 ps, and the static test_mode nets out to the clock muxes at the
# slice pins reached 1 ns of slew (top_final_2), so both are repaired here and the new
# cells are routed incrementally. repair_design buffers nothing once a SPEF is read, so
# slew is repaired against the placement estimate and hold against the routed top's SPEF.
#
# The placement estimate misses the long runs between the spines, which cross the slices
# on M7 with no rows for a repeater, so repair_design left 32 pins up to 549 ps at the
# slow corner (top_final_4). The drivers of the pins still over their limit on the
# extracted parasitics are taken to a stronger size first. Setup is then repaired by sizing
# alone, since new buffers would have no parasitics.
proc eco_stronger { master } {
  set sizes {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx12f BUFx8 BUFx12f
    BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8}
  if { [regexp {^([A-Z]+x[0-9p]+f?)_(ASAP7_75t_\w+)$} $master -> size vt] && [dict exists $sizes $size] } {
    return [dict get $sizes $size]_$vt
  }
  return ""
}
source [file dirname [info script]]/crossings.tcl
set long_net_loads [hilo_long_net_loads]
set weak_drivers {}
foreach pin [vt_slew_violators] {
  set object [get_pins -quiet $pin]
  set net [expr { $object == "" ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects $object] }]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set stronger [eco_stronger [get_property $cell ref_name]]
    if { $stronger != "" } {
      dict set weak_drivers [get_full_name $cell] $stronger
    }
  }
}
puts "eco: [dict size $weak_drivers] drivers of pins over their slew limit to a stronger size"

source [file dirname [info script]]/eco_reroute.tcl
eco_repair_and_reroute {
  dict for {cell master} $::weak_drivers {
    replace_cell [get_cells $cell] $master
  }
  # The placement estimate sees a crossing as one straight wire, and repair_design put a
  # buffer halfway along each of the 52 of top_final_6, over the column, from where
  # legalisation took it to a spine up to 50 um off the channel. The mouth-to-mouth runs
  # are therefore kept out of repair_design, and their slew is judged on the extraction.
  set crossing_runs [hilo_crossing_mouths]
  set_dont_touch [get_nets $crossing_runs]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_touch [get_nets $crossing_runs]
  hilo_split_long_nets $::long_net_loads
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
  repair_timing -hold -hold_margin 5 -skip_gate_cloning -verbose
}

source [file dirname [info script]]/eco_settle.tcl
