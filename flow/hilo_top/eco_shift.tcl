# Top ECO, first pass: hold in shift mode
#
# Usage: ODB=routed.odb SPEF=... OUT=folder SLICE_ABSTRACT=... openroad -exit eco_shift.tcl

# The tree stage and the functional pass repair against the functional SDC, in which the
# chains and the scan ports are held still. Shift mode has hold and removal checks of its
# own (scan_in to the first flop of a top chain, apb_presetn to its synchroniser, the slices'
# scan_out to the ports), so they are repaired here against the shift SDC.
# Only the fast corner is loaded. With both, the phase clocks took the slow corner's latency
# up to their gates at the fast corner too, and this pass left hold at the APB inputs 15 ps
# short (top_final_2). Shift setup has about 1.9 ns to spare at the slow corner.
set flow [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow/../common/libraries.tcl
read_kit_corner FF
read_liberty $::env(SLICE_ABSTRACT)/hilo_slice_fast.lib

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $flow/../../constraints/hilo_top_shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $flow/eco_reroute.tcl

file mkdir $::env(OUT)
set hold_before [sta::worst_slack -min]
puts [format "eco_shift: hold %.1f ps in shift before the repair" $hold_before]
if { $hold_before < 10.0 } {
  eco_repair_and_reroute {
    repair_timing -hold -hold_margin 10 -skip_gate_cloning -verbose
  }
}
puts [format "eco_shift: hold %.1f ps in shift after the repair, before extraction" [sta::worst_slack -min]]
write_db $::env(OUT)/shift.odb
