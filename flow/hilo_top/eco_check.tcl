# Top ECO: slack of one mode at one corner on a fresh extraction
#
# Usage: MODE=func|shift CORNER=SS|TT|FF ODB=... SPEF=... SLICE_ABSTRACT=... openroad -exit eco_check.tcl
#
# Prints "eco_check: MODE CORNER setup S hold H slew_violations N clock_pin_slew C" (ps), which
# eco.sh reads to decide on another shift round.
set flow [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set view [dict get {SS slow FF fast TT typical} $corner]
source $flow/../common/libraries.tcl
read_kit_corner $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_ABSTRACT)/hilo_slice_$view.lib

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow/../../constraints/hilo_top_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Removal at the reset synchronisers counts as hold.
sta::set_recovery_removal_checks_enabled 1

report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1
report_check_types -max_slew -violators -digits 3
set clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if { $slew != "" && $slew > $clock_slew } {
    set clock_slew $slew
  }
}
puts [format "eco_check: %s %s setup %.1f hold %.1f slew_violations %d clock_pin_slew %.1f" $::env(MODE) $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] $clock_slew]
