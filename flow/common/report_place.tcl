# Placement timing: walker loop and worst paths at the slow corner

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_paths.txt
utl::redirectFileBegin $report

puts "== walker loop: node bank read data to next node address"
set banks {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst ref_name] == "fakeram_256x64" && [string match "*u_node*" [get_full_name $inst]] } {
    lappend banks $inst
  }
}
if { [llength $banks] > 0 } {
  set addresses {}
  foreach bank $banks {
    lappend addresses {*}[get_pins -of_objects $bank -filter "name =~ addr_in*"]
  }
  report_checks -path_delay max -from $banks -to $addresses -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}

puts "== worst paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

utl::redirectFileEnd
