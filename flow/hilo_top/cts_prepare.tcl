# Top clock trunks, before the tree builder

# Clock nets route on M6 and M7 here (MIN_CLK_ROUTING_LAYER), so they are estimated on M7
# rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M7

set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_buffers 0
set ::trunk_nets {}

proc trunk_cell { name } {
  set inst [$::trunk_block findInst $name]
  if { $inst == "NULL" } {
    error "cts_prepare: no cell $name"
  }
  return $inst
}

proc trunk_pin { inst_name pin_name } {
  set iterm [[trunk_cell $inst_name] findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "cts_prepare: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc trunk_move { inst_name x y } {
  set inst [trunk_cell $inst_name]
  $inst setLocation [expr { round($x * $::trunk_dbu) }] [expr { round($y * $::trunk_dbu) }]
  $inst setPlacementStatus PLACED
}

# One buffer in front of the given load pins, on the net that drives them now
proc trunk_buffer { name cell x y loads } {
  set net [[lindex $loads 0] getNet]
  set pins {}
  foreach load $loads {
    if { [$load getNet] != $net } {
      error "cts_prepare: loads of $name are on different nets"
    }
    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out

  # insert_buffer numbers the names it is given, so the new cell is found from its loads.
  set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  if { [[$buffer getMaster] getName] != $cell } {
    error "cts_prepare: $name was not inserted"
  }
  incr ::trunk_buffers
  dict set ::trunk_nets $name [[[lindex $loads 0] getNet] getName]
  return [$buffer findITerm A]
}

# Floorplan landmarks
# Each slice's clk pin is on its west edge. The clock muxes sit just west of it, in the
# last column of the west spine, and the trunks run up and down the spine's middle.
set slice_pin_y {}
foreach slice {0 1 2 3 4 5 6 7} {
  set box [[trunk_pin u_slice$slice clk] getBBox]
  lappend slice_pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu }]
}
set slice_west [expr { [[[trunk_cell u_slice0] getBBox] xMin] / double($::trunk_dbu) }]
set mux_x [expr { $slice_west - 3.0 }]
set trunk_x [expr { $slice_west / 2.0 }]
set root_box [[$::trunk_block findBTerm clk] getBBox]
set root_y [expr { ([$root_box yMin] + [$root_box yMax]) / 2.0 / $::trunk_dbu }]
set south_y [expr { ([lindex $slice_pin_y 0] + [lindex $slice_pin_y 3]) / 2.0 }]
set north_y [expr { ([lindex $slice_pin_y 4] + [lindex $slice_pin_y 7]) / 2.0 }]
set channel_y [expr { ([[[trunk_cell u_slice3] getBBox] yMax] + [[[trunk_cell u_slice4] getBBox] yMin]) \
  / 2.0 / $::trunk_dbu }]
set slice_east [expr { [[[trunk_cell u_slice0] getBBox] xMax] / double($::trunk_dbu) }]
set east_spine_x [expr { $slice_east + 6.0 }]

# Clock muxes at the slice pins
# The test_mode inverter goes with its mux. Left where the placer put it, at mid-column, its
# INVx1 drove the mux input 300 um away at up to 1.08 ns of slew (top_final_3).
foreach slice {0 1 2 3 4 5 6 7} y $slice_pin_y {
  trunk_move "gen_slice_clock\\\[$slice\\\].u_clock_mux/_4_" $mux_x $y
  trunk_move "gen_slice_clock\\\[$slice\\\].u_clock_mux/_3_" [expr { $mux_x - 2.0 }] $y
  trunk_move "gen_slice_clock\\\[$slice\\\].u_clock_mux/_2_" [expr { $mux_x - 4.0 }] $y
}

# Core clock mux and the test clock unit at the clk pin
# The phase gates sit at mid-height beside clk's root, so the test_clk trunk is shared by
# all four phases and each phase trunk then follows clk's path to its slices.
trunk_move u_core_clock_mux/_4_ [expr { $trunk_x + 3.0 }] $root_y
trunk_move u_core_clock_mux/_3_ [expr { $trunk_x + 1.0 }] [expr { $root_y - 1.0 }]
trunk_move u_core_clock_mux/_2_ [expr { $trunk_x + 1.0 }] [expr { $root_y + 1.0 }]
set gate_y [expr { $root_y - 12.0 }]
foreach phase {0 1 2 3} {
  trunk_move u_test_clock/u_phase${phase}_gate [expr { $trunk_x - 4.0 }] [expr { $gate_y - 1.0 * $phase }]
}
set test_clock_flops {}
foreach load [[$::trunk_block findNet test_clk] getITerms] {
  set inst [$load getInst]
  if { [$load isInputSignal] && ![string match ICG* [[$inst getMaster] getName]] } {
    lappend test_clock_flops $inst
  }
}
set offset 0
foreach inst $test_clock_flops {
  trunk_move [$inst getName] [expr { $trunk_x + 2.0 }] [expr { $gate_y - 1.0 * $offset }]
  incr offset
}

# A phase gate drives only its trunk's first buffer, beside it, so an SLVT ICGx2 does.
foreach phase {0 1 2 3} {
  [trunk_cell u_test_clock/u_phase${phase}_gate] swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
}

# Repeaters every half slice pitch on the long runs
proc trunk_run { name cell from_x from_y to_x to_y loads } {
  set steps [expr { int(ceil(abs($to_y - $from_y) / 95.0)) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set fraction [expr { double($step) / $steps }]
    trunk_buffer ${name}_$step $cell [expr { $from_x + $fraction * ($to_x - $from_x) }] \
      [expr { $from_y + $fraction * ($to_y - $from_y) }] $loads
  }
}

# clk trunk
# A two-level tree from the pin, so every slice pin sits the same distance away: a buffer
# at the middle of each half of the column, then one between the two slices of each pair.
set clk_loads {}
foreach slice {0 1 2 3 4 5 6 7} {
  lappend clk_loads [trunk_pin "gen_slice_clock\\\[$slice\\\].u_clock_mux/_4_" A1]
}
lappend clk_loads [trunk_pin u_core_clock_mux/_4_ A1]
trunk_buffer clk_trunk_root BUFx16f_ASAP7_75t_SL 2.0 $root_y $clk_loads
set half_loads [list [lrange $clk_loads 0 3] [lrange $clk_loads 4 7]]
foreach half {south north} loads $half_loads y [list $south_y $north_y] first {0 4} {
  set half_input [trunk_buffer clk_trunk_$half BUFx16f_ASAP7_75t_SL $trunk_x $y $loads]
  trunk_run clk_trunk_${half}_run BUFx16f_ASAP7_75t_SL $trunk_x $root_y $trunk_x $y [list $half_input]
  foreach pair {0 1} {
    set low [expr { $first + 2 * $pair }]
    set pair_y [expr { ([lindex $slice_pin_y $low] + [lindex $slice_pin_y [expr { $low + 1 }]]) / 2.0 }]
    trunk_buffer clk_trunk_pair[expr { $low / 2 }] BUFx12f_ASAP7_75t_SL [expr { $trunk_x + 4.0 }] $pair_y \
      [lrange $loads [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]]
  }
}

# Phase trunks
# Phase k clocks slices 2k and 2k+1. Each follows the clk trunk's path to its pair, so the
# four phases reach the slice pins together in capture mode.
foreach phase {0 1 2 3} {
  set loads {}
  foreach slice [list [expr { 2 * $phase }] [expr { 2 * $phase + 1 }]] {
    lappend loads [trunk_pin "gen_slice_clock\\\[$slice\\\].u_clock_mux/_3_" A]
  }
  set half_y [expr { $phase < 2 ? $south_y : $north_y }]
  set pair_y [expr { ([lindex $slice_pin_y [expr { 2 * $phase }]] + [lindex $slice_pin_y [expr { 2 * $phase + 1 }]]) / 2.0 }]
  set half_input [trunk_buffer phase${phase}_trunk_half BUFx16f_ASAP7_75t_SL [expr { $trunk_x - 1.0 }] $half_y $loads]
  trunk_buffer phase${phase}_trunk_pair BUFx12f_ASAP7_75t_SL [expr { $trunk_x + 3.0 }] $pair_y $loads
  trunk_run phase${phase}_trunk_run BUFx16f_ASAP7_75t_SL [expr { $trunk_x - 1.0 }] $gate_y \
    [expr { $trunk_x - 1.0 }] $half_y [list $half_input]
}

# APB clock mux
# It sits by the APB registers in the band below the slices, where phase 0 reaches it
# from the gates.
set apb_mux_box [[trunk_cell u_apb_clock_mux/_4_] getBBox]
set apb_x [expr { [$apb_mux_box xMin] / double($::trunk_dbu) }]
set apb_y [expr { [$apb_mux_box yMin] / double($::trunk_dbu) }]
trunk_move u_apb_clock_mux/_3_ [expr { $apb_x - 2.0 }] $apb_y
trunk_move u_apb_clock_mux/_2_ [expr { $apb_x - 2.0 }] [expr { $apb_y + 1.0 }]
set apb_input [trunk_buffer phase0_apb_foot BUFx12f_ASAP7_75t_SL [expr { $apb_x - 4.0 }] $apb_y \
  [list [trunk_pin u_apb_clock_mux/_3_ A]]]
trunk_run phase0_apb_run BUFx16f_ASAP7_75t_SL [expr { $trunk_x - 2.0 }] $gate_y $apb_x $apb_y [list $apb_input]

# Phase roots, one at each gate, ahead of everything that the phase drives
foreach phase {0 1 2 3} {
  set loads {}
  foreach load [[[trunk_pin u_test_clock/u_phase${phase}_gate GCLK] getNet] getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  trunk_buffer phase${phase}_trunk_root BUFx16f_ASAP7_75t_SL [expr { $trunk_x - 2.0 }] \
    [expr { $gate_y - 1.0 * $phase }] $loads
}

# test_clk trunk
# From the pin at the south-west corner up the west spine to the test clock unit
set test_loads {}
foreach load [[$::trunk_block findNet test_clk] getITerms] {
  if { [$load isInputSignal] } {
    lappend test_loads $load
  }
}
set test_box [[$::trunk_block findBTerm test_clk] getBBox]
set test_x [expr { [$test_box xMin] / double($::trunk_dbu) }]
set test_unit_input [trunk_buffer test_clk_trunk_unit BUFx16f_ASAP7_75t_SL $trunk_x [expr { $gate_y - 6.0 }] $test_loads]
set test_pin_input [trunk_buffer test_clk_trunk_pin BUFx16f_ASAP7_75t_SL $test_x 3.0 [list $test_unit_input]]
trunk_run test_clk_trunk_run BUFx16f_ASAP7_75t_SL $test_x 3.0 $trunk_x [expr { $gate_y - 6.0 }] [list $test_unit_input]

# Core tree split
# The core flops lie in both spines. The east spine gets its own trees, fed through the
# channel between u_slice3 and u_slice4, so no clock wire crosses a slice. Each spine is cut
# into trees of about two slices' height, since a tree over half the column spread its
# registers over 100 ps (top_final_3), and the pads after the tree stage then balance the
# trees against each other.
set core_net [[trunk_pin u_core_clock_mux/_4_ Y] getNet]
set east_edge [expr { ($slice_east - 2.0) * $::trunk_dbu }]
set band_top [expr { [[[trunk_cell u_slice0] getBBox] yMin] }]
set west_cuts {}
foreach slice {2 4 6} {
  lappend west_cuts [expr { [[[trunk_cell u_slice$slice] getBBox] yMin] }]
}
set channel_dbu [expr { $channel_y * $::trunk_dbu }]

# The east spine south of u_slice2 holds only a few core flops (the u_ctrl request
# synchroniser and a credit register in top_final_6), which the tree builder hung on one
# leaf with flops 150 um away, to 122 ps of clock pin slew at the typical corner. They get
# a tree of their own.
set east_cut [[[trunk_cell u_slice2] getBBox] yMin]
set ::core_groups {west_0 west_1 west_2 west_3 east_0 east_south east_north}
set groups [dict create]
foreach group $::core_groups {
  dict set groups $group {}
}
foreach load [$core_net getITerms] {
  if { ![$load isInputSignal] } {
    continue
  }
  lassign [[$load getInst] getLocation] x y
  if { $x > $east_edge && $y > $band_top } {
    if { $y >= $channel_dbu } {
      dict lappend groups east_north $load
    } elseif { $y >= $east_cut } {
      dict lappend groups east_south $load
    } else {
      dict lappend groups east_0 $load
    }
  } else {
    set band 0
    foreach cut $west_cuts {
      if { $y >= $cut } {
        incr band
      }
    }
    dict lappend groups west_$band $load
  }
}
proc middle_y { loads } {
  set total 0
  foreach load $loads {
    set total [expr { $total + [lindex [[$load getInst] getLocation] 1] }]
  }
  return [expr { $total / double([llength $loads]) / $::trunk_dbu }]
}
set all_core [concat {*}[dict values $groups]]
trunk_buffer core_clk_root BUFx16f_ASAP7_75t_SL [expr { $trunk_x + 5.0 }] $root_y $all_core
foreach group {west_0 west_1 west_2 west_3} {
  set loads [dict get $groups $group]
  set group_y [middle_y $loads]
  set group_input [trunk_buffer core_clk_$group BUFx16f_ASAP7_75t_SL [expr { $trunk_x + 7.0 }] $group_y $loads]
  trunk_run core_clk_${group}_run BUFx16f_ASAP7_75t_SL [expr { $trunk_x + 6.0 }] $root_y \
    [expr { $trunk_x + 6.0 }] $group_y [list $group_input]
}
dict for {group loads} $groups {
  if { [llength $loads] == 0 } {
    set groups [dict remove $groups $group]
    set ::core_groups [lsearch -all -inline -not -exact $::core_groups $group]
  }
}
set east_groups [lsearch -all -inline -glob $::core_groups east_*]
set east_loads [concat {*}[lmap group $east_groups { dict get $groups $group }]]
trunk_buffer core_clk_channel BUFx16f_ASAP7_75t_SL [expr { $slice_west - 1.0 }] $channel_y $east_loads
trunk_buffer core_clk_east BUFx16f_ASAP7_75t_SL $east_spine_x $channel_y $east_loads
foreach group $east_groups {
  set loads [dict get $groups $group]
  set group_y [middle_y $loads]
  set group_input [trunk_buffer core_clk_$group BUFx16f_ASAP7_75t_SL [expr { $east_spine_x + 1.0 }] $group_y $loads]
  trunk_run core_clk_${group}_run BUFx16f_ASAP7_75t_SL [expr { $east_spine_x + 1.0 }] $channel_y \
    [expr { $east_spine_x + 1.0 }] $group_y [list $group_input]
}
dict for {group loads} $groups {
  puts "cts_prepare: [llength $loads] core clock sinks in $group"
}
puts "cts_prepare: $::trunk_buffers trunk buffers"

# Static nets along the column
# Nets that the functional mode holds constant (test_mode and what it drives alone) get no
# repair from the flow, whose repair constraints hold test_mode low, and in top_final_3
# they ran the height of the column from one buffer. Each one that spans more than 150 um
# gets a chain of repeaters in the spine, one at each slice band, and every band's sinks hang
# on the repeater of their band. Sinks east of the slices get a repeater of their own in
# the east spine.
set_case_analysis 0 [get_ports test_mode]
set band_y [concat [expr { $band_top / double($::trunk_dbu) - 15.0 }] $slice_pin_y \
  [expr { [[[trunk_cell u_slice7] getBBox] yMax] / double($::trunk_dbu) + 2.0 }]]
set static_nets {}
foreach net [$::trunk_block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  if { [llength $loads] < 2 } {
    continue
  }
  set load_pin [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
  if { [sta::pin_sim_logic_value $load_pin] ni {0 1} } {
    continue
  }
  set low {}
  set high {}
  foreach load $loads {
    set y [lindex [$load getAvgXY] 2]
    if { $low == {} || $y < $low } { set low $y }
    if { $high == {} || $y > $high } { set high $y }
  }
  set span [expr { ($high - $low) / double($::trunk_dbu) }]
  if { $span > 150.0 } {
    puts [format "cts_prepare: static net %s, %d sinks over %.0f um" [$net getName] [llength $loads] $span]
    lappend static_nets $net
  }
}

proc nearest_band { y bands } {
  set best 0
  foreach band_center $bands index [lsearch -all $bands *] {
    if { abs($y - $band_center) < abs($y - [lindex $bands $best]) } {
      set best $index
    }
  }
  return $best
}

set chain_buffers 0
foreach net $static_nets {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set driver_y [expr { [lindex [[$driver getInst] getLocation] 1] / double($::trunk_dbu) }]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_y [expr { [$box yMin] / double($::trunk_dbu) }]
  }
  set home [nearest_band $driver_y $band_y]
  set sinks {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    lassign [$load getAvgXY] found x y
    set side [expr { $x > $east_edge ? "east" : "west" }]
    dict lappend sinks [nearest_band [expr { $y / double($::trunk_dbu) }] $band_y] $side $load
  }

  # From the far end of each direction back to the driver's band, with a repeater in every
  # band between
  set bands [lsort -integer [dict keys $sinks]]
  set north {}
  for { set band [lindex $bands end] } { $band > $home } { incr band -1 } {
    lappend north $band
  }
  set south {}
  for { set band [lindex $bands 0] } { $band < $home } { incr band } {
    lappend south $band
  }
  regsub -all {[^A-Za-z0-9_]} $name _ label
  foreach direction [list $north $south] {
    set next {}
    foreach band $direction {
      set y [lindex $band_y $band]
      set west_loads $next
      set east_loads {}
      if { [dict exists $sinks $band] } {
        foreach {side load} [dict get $sinks $band] {
          if { $side == "east" } { lappend east_loads $load } else { lappend west_loads $load }
        }
      }
      if { [llength $east_loads] } {
        lappend west_loads [trunk_buffer ${label}_east_$band BUFx4_ASAP7_75t_R $east_spine_x $y $east_loads]
        incr chain_buffers
      }
      set next [list [trunk_buffer ${label}_band_$band BUFx4_ASAP7_75t_R [expr { $mux_x - 6.0 }] $y $west_loads]]
      incr chain_buffers
    }
  }
}
puts "cts_prepare: [llength $static_nets] static nets over 150 um, $chain_buffers repeaters"
unset_case_analysis [get_ports test_mode]

# Tree builder
# Only the leaf nets get trees. The trunks above are left as built.
set tree_nets [list apb_clk]
foreach group [dict keys $groups] {
  lappend tree_nets [dict get $::trunk_nets core_clk_$group]
}
foreach name $tree_nets {
  if { [$::trunk_block findNet $name] == "NULL" } {
    error "cts_prepare: no net $name for the tree builder"
  }
}
# The spines are 26 um wide, so the builder's default clusters of 20 come out as tall strips:
# in top_final_5 a leaf buffer drove 20 clock pins over 44 um of spine and 51 um of wire,
# and 9 of those pins read 65.7 ps of clock slew at the typical corner against 60 ps.
# Clusters of 14 keep the leaves shorter. A 30 um diameter instead (top_final_6) left the
# outlying flops of the east spine on one 165 um leaf.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 14 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]

global_connect
