# Top: far sinks of a leaf clock net moved to a nearer leaf
#
# Sourced by the tree stage after the tree builder, ahead of the latency balance.
#
# The tree builder clusters the top's registers into leaves of up to 14, and a leaf can take
# registers from two places. In top_final_10 the leaf clknet_leaf_70_core_clk_west_1_out10791
# had its BUFx16f at (11, 291) um, ten u_cmd_decode flops 40 um north of it and four
# u_distribute/queue_entries[0] flops 85 um south: the south flops' clock pins read 79.4 ps
# at the typical corner on the placement estimate and 87.2 ps on the routed extraction,
# against the 60 ps that sign-off allows at that corner. Every other leaf read 30 ps or less.
# The clock-pin slew of such a net is mostly wire, so it changes little with the corner
# (89.8 ps slow, 87.2 typical, 87.0 fast on that extraction), and it is judged here at the
# slow corner on a global route.
#
# A leaf with a register clock pin over the threshold has its sinks split at the widest gap
# along the longer side of their box, and the group whose centre lies farther from the leaf
# buffer is taken off it. Each of those sinks joins the nearest other leaf of the same clocks
# within reach that has room, so that it takes that leaf's latency. A first version gave the
# far group a clock buffer of its own at its centre and moved the leaf buffer to the near
# group: the slew was met (94.0 ps down to 42.3 ps on a global route), but the far flops came
# 70 ps later than the tree's mean at the slow corner, after 115 um of wire into their buffer,
# which would have added that much to the skew. That buffer is kept only for sinks that find
# no leaf within reach. The leaf is read again after each round.

set ::hilo_leaf_buffer BUFx16f_ASAP7_75t_SL
# A leaf that takes a sink keeps at most this many; the tree builder gave most leaves 14.
set ::hilo_leaf_room 16
# Farthest leaf buffer, in microns, that a sink may join
set ::hilo_leaf_reach 30.0

# Sorted clock names at a pin, as the timer propagates them
proc hilo_pin_clocks { pin } {
  return [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
}

# Leaf nets: clock nets driven by a buffer with at least one register or clock gate clock pin
# (CLK) among their loads. Each is {net x y count clocks} with its driver's location in dbu.
proc hilo_leaves { } {
  set leaves {}
  foreach dnet [[ord::get_db_block] getNets] {
    if { [$dnet getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set count 0
    set first ""
    foreach iterm [$dnet getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        incr count
        if { $first == "" } {
          set first $iterm
        }
      }
    }
    if { $driver == "" || $count == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set clocks [hilo_pin_clocks [get_pins [[$first getInst] getName]/CLK]]
    lappend leaves [list $dnet $x $y $count $clocks]
  }
  return $leaves
}

# Clock nets that drive a register or clock gate clock pin (CLK) over threshold_ps, with
# the worst figure of each, on the parasitics in force.
proc hilo_leaf_slews { threshold_ps } {
  set worst [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value == "" } {
        error "hilo_leaf_slews: no $property on [get_full_name $pin]"
      }
      # In seconds, whatever the time unit
      set value [expr { [sta::time_ui_sta $value] * 1e12 }]
      if { $value > $slew } {
        set slew $value
      }
    }
    set name [get_full_name $net]
    if { ![dict exists $worst $name] || [dict get $worst $name] < $slew } {
      dict set worst $name $slew
    }
  }
  set over [dict create]
  set top 0.0
  dict for {name slew} $worst {
    if { $slew > $top } {
      set top $slew
    }
    if { $slew > $threshold_ps } {
      dict set over $name $slew
    }
  }
  puts [format "leaf_split: worst register clock pin slew %.1f ps, %d nets over %.1f ps" $top \
    [dict size $over] $threshold_ps]
  return $over
}

# Splits one leaf net; returns 1 if any sink was moved.
proc hilo_leaf_split_net { net_name } {
  set block [ord::get_db_block]
  set dnet [$block findNet $net_name]
  if { $dnet == "NULL" } {
    error "hilo_leaf_split: no net $net_name"
  }
  set driver ""
  set sinks {}
  foreach iterm [$dnet getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      error "hilo_leaf_split: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if { [$iterm isOutputSignal] } {
      set driver [list $x $y]
      set driver_inst [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks [list $iterm $x $y]
    }
  }
  if { $driver == "" || [llength $sinks] < 2 } {
    puts "leaf_split: $net_name has [llength $sinks] sinks and [expr { $driver == "" ? "no" : "one" }] driver, left alone"
    return 0
  }
  set xs [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -real [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $sinks]
  set gap -1
  set cut 0
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set step [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $step > $gap } {
      set gap $step
      set cut $i
    }
  }
  set groups [list [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]]
  set far {}
  set far_distance -1
  set near {}
  foreach group $groups {
    set cx 0.0
    set cy 0.0
    foreach sink $group {
      set cx [expr { $cx + [lindex $sink 1] / double([llength $group]) }]
      set cy [expr { $cy + [lindex $sink 2] / double([llength $group]) }]
    }
    set distance [expr { abs($cx - [lindex $driver 0]) + abs($cy - [lindex $driver 1]) }]
    if { $distance > $far_distance } {
      if { $far != {} } {
        set near $far
      }
      set far_distance $distance
      set far [list $group $cx $cy]
    } else {
      set near [list $group $cx $cy]
    }
  }
  lassign $far group cx cy
  set dbu [$block getDbUnitsPerMicron]

  # Each far sink to the nearest other leaf of its clocks within reach that has room
  set leaves [hilo_leaves]
  set left {}
  set moved 0
  foreach sink $group {
    lassign $sink iterm sx sy
    set inst [$iterm getInst]
    set clocks [hilo_pin_clocks [get_pins [$inst getName]/CLK]]
    set best ""
    set best_distance [expr { $::hilo_leaf_reach * $dbu }]
    foreach leaf $leaves index [lsearch -all $leaves *] {
      lassign $leaf lnet lx ly count lclocks
      if { [$lnet getName] == $net_name || $count >= $::hilo_leaf_room || $lclocks != $clocks } {
        continue
      }
      set distance [expr { abs($lx - $sx) + abs($ly - $sy) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
    }
    if { $best == "" } {
      lappend left $sink
      continue
    }
    set lnet [lindex $leaves $best 0]
    $iterm disconnect
    $iterm connect $lnet
    lset leaves $best 3 [expr { [lindex $leaves $best 3] + 1 }]
    incr moved
    puts [format "leaf_split: %s/CLK from %s to %s, %.1f um from its buffer" [$inst getName] $net_name \
      [$lnet getName] [expr { $best_distance / double($dbu) }]]
  }
  puts [format "leaf_split: %s, %d of %d sinks split off (gap %.1f um, group centre %.1f um from the leaf buffer), %d moved to nearer leaves, %d without one" \
    $net_name [llength $group] [llength $sinks] [expr { $gap / double($dbu) }] [expr { $far_distance / double($dbu) }] \
    $moved [llength $left]]
  if { $left == {} } {
    return 1
  }

  # Sinks with no leaf in reach: a clock buffer of their own at their centre
  set cx 0.0
  set cy 0.0
  set pins {}
  foreach sink $left {
    set cx [expr { $cx + [lindex $sink 1] / double([llength $left]) }]
    set cy [expr { $cy + [lindex $sink 2] / double([llength $left]) }]
    set iterm [lindex $sink 0]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set inst [insert_buffer -load_pins $pins -buffer_cell $::hilo_leaf_buffer \
    -location [list [expr { $cx / $dbu }] [expr { $cy / $dbu }]] \
    -buffer_name hilo_leaf_split -net_name hilo_leaf_split_net]
  set new [$block findInst [get_full_name $inst]]
  foreach iterm [$new getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getNet] setSigType CLOCK
    }
  }
  puts [format "leaf_split: %d sinks with no leaf within %.0f um to %s at (%.1f, %.1f) um" [llength $left] \
    $::hilo_leaf_reach [$new getName] [expr { $cx / $dbu }] [expr { $cy / $dbu }]]

  # The driver stays where the tree builder put it. At 3431843 it moved to the centre of the
  # sinks it kept, which in top_final_11 took the copied core root clone_1_core_clk_west_010789
  # about 38 um east along the south band to its one remaining register: its input, fed from
  # the west spine, then read 416.6 ps at the slow corner on the ECO's extraction against the
  # 250 ps limit. Sinks still over the threshold next to an unmoved driver are split in the
  # next round.
  return 1
}

# Up to three rounds, each read on a global route; the changes go in against the placement
# estimate, which insert_buffer needs. Returns the nets still over the threshold.
proc hilo_leaf_split { threshold_ps { rounds 3 } } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    routed_parasitics
    set over [hilo_leaf_slews $threshold_ps]
    if { [dict size $over] == 0 } {
      return {}
    }
    estimate_parasitics -placement
    set split 0
    dict for {name slew} $over {
      puts [format "leaf_split: round %d, %s at %.1f ps" $round $name $slew]
      incr split [hilo_leaf_split_net $name]
    }
    if { $split == 0 } {
      break
    }
  }
  routed_parasitics
  set over [hilo_leaf_slews $threshold_ps]
  dict for {name slew} $over {
    puts [format "leaf_split: %s still at %.1f ps after %d rounds" $name $slew $rounds]
  }
  return [dict keys $over]
}
