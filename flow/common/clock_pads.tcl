# Clock pads: mean arrival of a branch's registers, and delay buffers ahead of its root
#
# Sourced by the tree stage of both levels. A branch is padded in three passes against a
# target that the caller computes, each pass timed after a global route.

proc tree_sinks { net } {
  set sinks {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set output [$inst findITerm Y]
    if { [string match BUF* [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL" } {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc mean_arrival { sinks } {
  set total 0.0
  foreach sink $sinks {
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $sinks] }]
}

proc routed_parasitics { } {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# A pad joins its root's module, so it is named from the root's own name without the module's
# path. With the path the SPEF named the APB pads twice over, and no timer found them.
proc pad_group { root count { pin A } } {
  set base [lindex [split [$root getName] /] end]
  for { set step 0 } { $step < $count } { incr step } {
    set input [$root findITerm $pin]
    set location [$root getLocation]
    insert_buffer -net [get_nets [[$input getNet] getName]] \
      -load_pins [get_pins [$root getName]/$pin] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
      -buffer_name ${base}_pad -net_name ${base}_pad
  }
}

# Pads in three passes
# A pad's delay depends on the root's input slew, so the first pass places only 60% of the
# estimate, and each later pass counts with the delay that the root's own pads gave in the
# pass before. In top_final_3 a single estimate of 22 ps a pad overshot one tree by 35 ps,
# which padding cannot take back. Each root's registers are the buffered tree below its Y, or
# the list given for it in sink_lists. The pads go ahead of the root's pin (A by default).
proc balance { label roots target_proc { sink_lists {} } { pin A } } {
  set pad_delay 22.0
  set measured {}
  set placed {}
  foreach pass {1 2 3} {
    routed_parasitics
    set target [uplevel #0 $target_proc]
    set pads {}
    foreach root $roots index [lsearch -all $roots *] {
      set name [$root getName]
      if { [llength $sink_lists] } {
        set mean [mean_arrival [lindex $sink_lists $index]]
      } else {
        set mean [mean_arrival [tree_sinks [[$root findITerm Y] getNet]]]
      }
      if { [dict exists $placed $name] && [dict get $placed $name] > 0 } {
        set gained [expr { ($mean - [dict get $measured $name]) / [dict get $placed $name] }]
        set delay [expr { max($gained, 5.0) }]
      } else {
        set delay $pad_delay
      }
      set share [expr { $pass == 1 ? 0.6 : 1.0 }]
      set count [expr { max(int(floor($share * ($target - $mean) / $delay + 0.3)), 0) }]
      puts [format "cts: %s pass %d, %s at %.1f ps against %.1f, %.1f ps a pad, %d pads" $label $pass $name \
        $mean $target $delay $count]
      dict set measured $name $mean
      dict set placed $name $count
      lappend pads $root $count
    }

    # Cells can be inserted only against placement parasitics.
    estimate_parasitics -placement
    foreach {root count} $pads {
      pad_group $root $count $pin
    }
  }
}
