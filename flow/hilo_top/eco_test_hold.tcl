# Top ECO: hold in one test mode at one corner
#
# Usage: MODE=shift|capture CORNER=FF|TT ODB=... SPEF=... OUT=folder NAME=... SLICE_ABSTRACT=...
#   openroad -exit eco_test_hold.tcl

# The tree stage and the functional pass repair against the functional SDC, in which the
# chains and the scan ports are held still. Shift mode has hold and removal checks of its
# own (scan_in to the first flop of a top chain, apb_presetn to its synchroniser, the slices'
# scan_out to the ports), and capture mode times the paths between the slices and the top
# on the phase clocks (top_final_5 missed capture hold by 3.1 ps at the fast corner, from
# u_slice4/out_vmid[12] to u_merge, with shift and functional hold met). Both are repaired
# here against their own SDC, at each corner that sign-off judges hold at, in a session of
# its own. With two corners loaded the phase clocks took the slow corner's latency up to
# their gates at the fast corner too (top_final_2). Shift and capture setup have about
# 1.9 ns to spare at the slow corner.
set flow [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set mode $::env(MODE)
if { $mode ni {shift capture} } {
  error "eco_test_hold: MODE is $mode, not shift or capture"
}
set view [dict get {FF fast TT typical} $corner]
source $flow/../common/libraries.tcl
read_kit_corner $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_ABSTRACT)/hilo_slice_$view.lib

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow/../../constraints/hilo_top_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
source $flow/eco_reroute.tcl

set hold_before [sta::worst_slack -min]
puts [format "eco_test_hold: hold %.1f ps in %s at %s before the repair" $hold_before $mode $corner]
# Only a miss starts a repair. A test-mode hold buffer on a port input costs functional setup
# (62 ps on fill_valid in top_final_7's first round, which then missed setup by 19 ps at SS),
# and a repair of a path already met would undo the setup that the functional pass wins back.
if { $hold_before < 0.0 } {
  eco_repair_and_reroute {
    repair_timing -hold -hold_margin 10 -skip_gate_cloning -verbose
  }
}
puts [format "eco_test_hold: hold %.1f ps in %s at %s after the repair, before extraction" [sta::worst_slack -min] $mode $corner]
write_db $::env(OUT)/$::env(NAME).odb
