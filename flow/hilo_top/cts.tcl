# Top clock trees, after the tree builder

set block [ord::get_db_block]

# Clock buffers in SLVT
# The core tree spans both spines, and its LVT stages took 70 to 110 ps each over that height.
set swapped 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] && ![string match *delaybuf_* [$inst getName]] } {
    continue
  }
  if { [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL faster] } {
    replace_cell [get_cells [$inst getName]] $faster
    incr swapped
  }
}
puts "cts: $swapped clock buffers in SLVT"

# Copied roots
# The tree builder can copy a core tree's root buffer for a few outlying registers, and the
# copy's net gets no tree, since it is not on the tree builder's list. In top_final_2 six
# registers in the south band, 90 to 170 um east of the west spine, were clocked so at 293 ps
# against 437 ps for the rest. Moved to the nearest leaf they were 195 ps late, so each copy
# stays where the tree builder put it and is padded below like a tree root.
set copies {}
foreach inst [$block getInsts] {
  if { [regexp {^clone_[0-9]+_core_clk_} [$inst getName]] } {
    lappend copies $inst
  }
}
puts "cts: [llength $copies] copied core roots"

# Latency balance
# The trunks bring every slice pin to the same arrival, and a slice adds its own tree. Each
# core tree and the APB phase path are padded with buffers until their registers' mean
# arrival at the slow corner meets the slices' mean. Arrivals are read after a global
# route, since the placement estimate put the long trunk runs about 70 ps late.
set slice_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *hilo_slice_slow.lib]
set lib_text [read [set lib_file [open $slice_lib]]]
close $lib_file
set slice_tree {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
  if { ![regexp $pattern $lib_text -> value] } {
    error "cts: no ${kind}_clock_tree_path in $slice_lib"
  }
  lappend slice_tree $value
}
set slice_tree_mean [expr { ([lindex $slice_tree 0] + [lindex $slice_tree 1]) / 2.0 }]

proc trunk_root { prefix } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "(^|/)${prefix}\[0-9\]+\$" [$inst getName]] } {
      return $inst
    }
  }
  error "cts: no trunk buffer $prefix"
}

source $::env(HILO_FLOW)/common/clock_pads.tcl

proc group_root { group } {
  set net [$::cts_block findNet [dict get $::trunk_nets core_clk_$group]]
  if { $net == "NULL" } {
    error "cts: no root net for core group $group"
  }
  return [[$net getFirstOutput] getInst]
}

# The flow's own constraints are still loaded here, with the functional clocks and the
# phases together.
set_propagated_clock [all_clocks]
set ::cts_block $block
set ::slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hilo_slice" } {
    lappend ::slice_pins [$inst findITerm clk]
  }
}
set ::slice_tree_mean $slice_tree_mean
set core_roots {}
foreach group $::core_groups {
  lappend core_roots [group_root $group]
}

# Leaves with far sinks, ahead of the balance, which then counts their new buffers
# 45 ps at the slow corner on a global route is three quarters of sign-off's 60 ps at the
# typical corner: the one leaf over it in top_final_10 read 94.0 ps here and 87.2 ps typical
# on the routed extraction.
source $::env(HILO_FLOW)/hilo_top/leaf_split.tcl
set ::leaf_split_left [hilo_leaf_split 45.0]

# Functional clocks: the core trees against the slices
set_case_analysis 0 [get_ports test_mode]
balance func [concat $core_roots $copies] { expr { [mean_arrival $::slice_pins] + $::slice_tree_mean } }

# Test mode: the APB registers and the core trees against slices 0 and 1 on phase 0
# The core trees are padded on the phase 0 leg of the core clock mux, ahead of the pads
# above, which both modes share.
set_case_analysis 1 [get_ports test_mode]
set ::phase0_pins [list [[$block findInst u_slice0] findITerm clk] [[$block findInst u_slice1] findITerm clk]]
set phase0_target { expr { [mean_arrival $::phase0_pins] + $::slice_tree_mean } }
set apb_net [[[$block findInst u_apb_clock_mux/_4_] findITerm Y] getNet]
balance apb [list [trunk_root phase0_apb_foot]] $phase0_target [list [tree_sinks $apb_net]]

# The pads go in front of the mux's phase input, and they are counted on all the core registers.
set core_sinks {}
foreach root [concat $core_roots $copies] {
  lappend core_sinks {*}[tree_sinks [[$root findITerm Y] getNet]]
}
balance phase0_core [list [$block findInst u_core_clock_mux/_3_]] $phase0_target [list $core_sinks]
unset_case_analysis [get_ports test_mode]

# Constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(HILO_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_timing_helper -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# New clock and hold buffers join the supplies.
global_connect

# Reports
utl::redirectFileBegin $::env(REPORTS_DIR)/cts_paths.txt

puts "== clock arrival at the slice clock pins"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hilo_slice" } {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  puts [format "%-12s min %6.1f  max %6.1f" [$inst getName] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}

puts "== register clock pin slew, slow corner, placement estimate"
hilo_leaf_slews 45.0
puts "leaves over 45 ps on the global route after the split: [llength $::leaf_split_left] $::leaf_split_left"

puts "== clock latency at the top's register clock pins"
foreach clock {clk apb_pclk scan_ph0} {
  report_clock_latency -clock $clock -digits 1
}

puts "== worst setup paths"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

puts "== worst hold paths"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

puts "== slack"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

utl::redirectFileEnd
