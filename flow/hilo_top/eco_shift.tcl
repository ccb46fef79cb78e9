# Top ECO: hold in shift mode at one corner
#
# Usage: CORNER=FF|TT ODB=... SPEF=... OUT=folder NAME=... SLICE_ABSTRACT=... openroad -exit eco_shift.tcl

# The tree stage and the functional pass repair against the functional SDC, in which the
# chains and the scan ports are held still. Shift mode has hold and removal checks of its
# own (scan_in to the first flop of a top chain, apb_presetn to its synchroniser, the slices'
# scan_out to the ports), so they are repaired here against the shift SDC, at each corner
# that sign-off judges hold at, in a session of its own. With two corners loaded the phase
# clocks took the slow corner's latency up to their gates at the fast corner too (top_final_2).
# Shift setup has about 1.9 ns to spare at the slow corner.
set flow [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set view [dict get {FF fast TT typical} $corner]
source $flow/../common/libraries.tcl
read_kit_corner $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_ABSTRACT)/hilo_slice_$view.lib

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow/../../constraints/hilo_top_shift.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
source $flow/eco_reroute.tcl

set hold_before [sta::worst_slack -min]
puts [format "eco_shift: hold %.1f ps in shift at %s before the repair" $hold_before $corner]
if { $hold_before < 10.0 } {
  eco_repair_and_reroute {
    repair_timing -hold -hold_margin 10 -skip_gate_cloning -verbose
  }
}
puts [format "eco_shift: hold %.1f ps in shift at %s after the repair, before extraction" [sta::worst_slack -min] $corner]
write_db $::env(OUT)/$::env(NAME).odb
