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
source [file dirname [info script]]/eco_reroute.tcl
eco_repair_and_reroute {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  repair_timing -hold -hold_margin 5 -skip_gate_cloning -verbose
}
