# ECO on the routed database: Vt swap and the level's own changes
#
# Usage: LEVEL=... ODB=routed.odb SPEF=... OUT=folder openroad -exit eco.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set flow [file dirname [file normalize [info script]]]

# Libraries, one corner each
source $flow/libraries.tcl
define_corners slow fast
read_kit_corner SS slow
read_kit_corner FF fast
if { $level == "hilo_slice" } {
  read_liberty -corner slow $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner fast $platform/lib/NLDM/fakeram_256x64.lib
} else {
  read_liberty -corner slow $::env(SLICE_ABSTRACT)/hilo_slice_slow.lib
  read_liberty -corner fast $::env(SLICE_ABSTRACT)/hilo_slice_fast.lib
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

file mkdir $::env(OUT)
set report [open $::env(OUT)/eco_paths.txt w]
proc slack_line { label } {
  set line [format "%-8s setup %7.1f  hold %7.1f  tns %9.1f" $label [sta::worst_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -max]]
  puts $line
  return $line
}
puts $report [slack_line before]

# Vt swap
source $flow/vt_swap.tcl

# Level's own changes
if { [file exists $flow/../$level/eco.tcl] } {
  source $flow/../$level/eco.tcl
}

puts $report [slack_line after]
close $report
utl::redirectFileAppendBegin $::env(OUT)/eco_paths.txt
puts "== worst setup paths"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
puts "== worst hold paths"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
utl::redirectFileEnd

# Outputs
source $flow/eco_outputs.tcl
write_eco_outputs $::env(OUT)/final.odb
