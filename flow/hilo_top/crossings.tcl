# Top: repeaters at the channel mouths for the west-to-east crossings, and midpoint repeaters
# on long spine nets
#
# The channels between the slices hold no rows, so a crossing net runs about 165 um of M6
# from one spine to the other with no repeater between. In top_final_6 its end buffers stood
# where the placement estimate had put them, 35 to 50 um north or south of the channel that
# the router then took, and each end's jog to the channel added up to 76 um of M3 and M5 to
# the 165 um of M6: u_distribute/net12625 read 4.3 kohm, 47 fF and 0.352 ns of slew at the
# slow corner in sign-off's extraction, about half of the resistance in the jogs. Here every
# crossing net gets a cell at both mouths of the channel nearest its ends: a buffer that
# drives the crossing alone, or receives it alone, is moved there, and otherwise a buffer
# is inserted there.
#
# The placement estimate gives a long net one lumped load, which hides the slew that builds
# up along the wire, so the spine's long single-sink nets (153 um of M3 on net3276 in
# top_final_6, 0.313 ns) pass repair_design and fail on the extracted parasitics. Each such
# net over its limit on the extraction gets a buffer halfway between its driver and its far
# sinks.
#
# Both procedures only move and insert cells; the caller legalises and reroutes.

set ::hilo_crossing_buffer BUFx12f_ASAP7_75t_R

# Column outline and channel centres, in microns, from the placed slices
proc hilo_column { block } {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "hilo_slice" } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
        [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
    }
  }
  if { [llength $boxes] < 2 } {
    error "hilo_column: [llength $boxes] slices found, at least two expected"
  }
  set boxes [lsort -real -index 0 $boxes]
  set west [lindex $boxes 0 2]
  set east [lindex $boxes 0 3]
  set channels {}
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set west [expr { max($west, [lindex $upper 2]) }]
    set east [expr { min($east, [lindex $upper 3]) }]
    lappend channels [expr { ([lindex $lower 1] + [lindex $upper 0]) / 2.0 }]
  }
  return [list $west $east $channels]
}

# A buffer or inverter that may move: a standard cell, placed, not fixed
proc hilo_movable_repeater { block pin } {
  if { [get_ports -quiet [get_full_name $pin]] != "" } {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if { $inst == "NULL" || [$inst getPlacementStatus] != "PLACED" } {
    return ""
  }
  set master [$inst getMaster]
  if { ![regexp {^(BUF|INV|HB)} [$master getName]] || [$master getType] != "CORE" } {
    return ""
  }
  return $inst
}

proc hilo_place_at { block inst x y } {
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
}

# Side of a point against the column: west, east or inside
proc hilo_side { x west east } {
  if { $x <= $west + 0.5 } {
    return west
  } elseif { $x >= $east - 0.5 } {
    return east
  }
  return inside
}

# Inserts a buffer at x y between the net's driver and the loads given (pins of one net), and
# returns its name. insert_buffer appends a number to the names given and puts the buffer in
# the driver's module.
proc hilo_insert { loads x y { prefix hilo_mouth } } {
  set inst [insert_buffer -load_pins $loads -buffer_cell $::hilo_crossing_buffer \
    -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
  return [get_full_name $inst]
}

# STA object of a database terminal name: an instance pin or a port
proc hilo_sta_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    error "hilo_sta_pin: no pin or port $name"
  }
  return $pin
}

# Terminal of a net in the database: name for STA, location in microns, and whether it drives
proc hilo_terms { block dnet } {
  set dbu [$block getDbUnitsPerMicron]
  set terms {}
  foreach iterm [$dnet getITerms] {
    set box [$iterm getBBox]
    set type [[$iterm getMTerm] getIoType]
    lappend terms [list [$iterm getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] [expr { $type == "OUTPUT" }] \
      [expr { [[$iterm getMTerm] getSigType] == "CLOCK" }]]
  }
  foreach bterm [$dnet getBTerms] {
    set box [$bterm getBBox]
    lappend terms [list [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] [expr { [$bterm getIoType] == "INPUT" }] 0]
  }
  return $terms
}

# Crossing nets: a cell at both mouths of the nearest channel
# A crossing net has its driver on one side of the column and a load on the other. Clock
# nets (a load on a clock pin) belong to the trees and are left alone. With report set, the
# nets are listed and nothing changes. Returns the nets that now run from mouth to mouth.
proc hilo_crossing_mouths { { report 0 } } {
  set block [ord::get_db_block]
  lassign [hilo_column $block] west east channels
  # Mouth cells stand outside the column on either side.
  set mouth [dict create west [expr { $west - 3.0 }] east [expr { $east + 1.0 }]]
  set moved 0
  set inserted 0
  set nets 0
  set crossing {}
  set runs {}
  foreach dnet [$block getNets] {
    if { [$dnet getSigType] != "SIGNAL" } {
      continue
    }
    set terms [hilo_terms $block $dnet]
    set drivers [lsearch -all -inline -index 3 $terms 1]
    if { [llength $drivers] != 1 || [lsearch -index 4 $terms 1] >= 0 } {
      continue
    }
    lassign [lindex $drivers 0] driver dx dy
    set near [hilo_side $dx $west $east]
    if { $near == "inside" } {
      continue
    }
    set far [dict get {west east east west} $near]
    set far_loads {}
    set near_loads 0
    set sum_y $dy
    foreach term $terms {
      lassign $term name x y out
      if { $out } {
        continue
      }
      set side [hilo_side $x $west $east]
      if { $side == $far } {
        lappend far_loads $name
        set sum_y [expr { $sum_y + $y }]
      } elseif { $side == $near } {
        incr near_loads
      }
    }
    if { $far_loads != {} } {
      lappend crossing [list $dnet $driver $dx $dy $near $far $far_loads $near_loads $sum_y]
    }
  }
  foreach entry $crossing {
    lassign $entry dnet driver dx dy near far far_loads near_loads sum_y
    incr nets
    # The channel nearest the mean of the driver and the far loads
    set mean [expr { $sum_y / (1 + [llength $far_loads]) }]
    set channel [lindex $channels 0]
    foreach c $channels {
      if { abs($c - $mean) < abs($channel - $mean) } {
        set channel $c
      }
    }
    if { $report } {
      puts [format "hilo_crossings: %s from %s (%.1f, %.1f) %s, %d far loads, %d near, channel %.1f" \
        [$dnet getName] $driver $dx $dy $near [llength $far_loads] $near_loads $channel]
      continue
    }
    # Far mouth: move a lone receiving buffer there, or insert one for all far loads
    set receiver ""
    if { [llength $far_loads] == 1 } {
      set receiver [hilo_movable_repeater $block [hilo_sta_pin [lindex $far_loads 0]]]
    }
    if { $receiver != "" } {
      hilo_place_at $block $receiver [dict get $mouth $far] $channel
      set far_pin [hilo_sta_pin [lindex $far_loads 0]]
      incr moved
    } else {
      set loads {}
      foreach name $far_loads {
        lappend loads [hilo_sta_pin $name]
      }
      set name [hilo_insert $loads [dict get $mouth $far] $channel]
      set far_pin [get_pins $name/A]
      incr inserted
    }
    # Near mouth: move a driving buffer there that drives nothing else, or insert one
    set sender ""
    if { $near_loads == 0 && [get_pins -quiet $driver] != "" } {
      set sender [hilo_movable_repeater $block [get_pins $driver]]
    }
    if { $sender != "" } {
      hilo_place_at $block $sender [dict get $mouth $near] $channel
      incr moved
    } else {
      hilo_insert [list $far_pin] [dict get $mouth $near] $channel
      incr inserted
    }
    lappend runs [get_full_name [get_nets -of_objects $far_pin]]
  }
  puts "hilo_crossings: $nets crossing nets, $moved repeaters moved to a channel mouth, $inserted inserted"
  return $runs
}

# Long nets near their slew limit: a buffer halfway along
# Candidates are the loads at least min_length microns from their driver, on the driver's
# side of the column, that read a slew over the threshold on the extracted parasitics before
# any change, crossings aside: 0.2 ns, 50 ps inside the SDC's 250 ps, since a net that reads 0.24 ns in the
# ECO session can read over the limit in sign-off's extraction. A signal net qualifies with
# one load only. A clock net may have more, and a buffer or gate that it feeds 360 um away
# (a copied core root in the south band, 0.36 ns on the routed database of 56f79cd) gets a
# clock buffer halfway; register clock pins are left to the tree.
set ::hilo_clock_repeater BUFx16f_ASAP7_75t_SL
proc hilo_long_net_loads { { threshold 0.200 } { min_length 60.0 } } {
  set block [ord::get_db_block]
  lassign [hilo_column $block] west east channels
  set loads {}
  foreach dnet [$block getNets] {
    set type [$dnet getSigType]
    if { $type ni {SIGNAL CLOCK} } {
      continue
    }
    set terms [hilo_terms $block $dnet]
    set drivers [lsearch -all -inline -index 3 $terms 1]
    set others [lsearch -all -inline -index 3 $terms 0]
    if { [llength $drivers] != 1 || $others == {} } {
      continue
    }
    if { $type == "SIGNAL" && [lsearch -index 4 $terms 1] >= 0 } {
      continue
    }
    lassign [lindex $drivers 0] driver dx dy
    foreach other $others {
      lassign $other load lx ly out clock_pin
      set sides [lsort [list [hilo_side $dx $west $east] [hilo_side $lx $west $east]]]
      if { $clock_pin || $sides == {east west} } {
        continue
      }
      if { abs($dx - $lx) + abs($dy - $ly) < $min_length } {
        continue
      }
      set pin [hilo_sta_pin $load]
      set slew 0.0
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if { $value == "" } {
          error "hilo_long_net_loads: no $property on $load"
        }
        # In seconds, whatever the SDC's time unit
        set value [sta::time_ui_sta $value]
        if { $value > $slew } {
          set slew $value
        }
      }
      set slew [expr { $slew * 1e9 }]
      if { $slew > $threshold } {
        lappend loads $load
        puts [format "hilo_long_nets: %s %s, %.0f um, %.3f ns at %s" [string tolower $type] [$dnet getName] \
          [expr { abs($dx - $lx) + abs($dy - $ly) }] $slew $load]
      }
    }
  }
  puts "hilo_long_nets: [llength $loads] long nets over [format %.3f $threshold] ns"
  return $loads
}

# Inserts a buffer halfway between each net's driver and the loads given on it, which it
# then drives. A signal net's far loads share one buffer (top_final_8's test_mode branch to
# three test clock flops 140 um north of their logic read 0.263 ns with its driver already
# sized up), and a clock load gets one of its own.
proc hilo_split_long_nets { loads } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach load $loads {
    set iterm [$block findITerm $load]
    set dnet [expr { $iterm != "NULL" ? [$iterm getNet] : [[$block findBTerm $load] getNet] }]
    if { [$dnet getSigType] == "CLOCK" } {
      dict lappend groups "$load clock" $load
    } else {
      dict lappend groups [$dnet getName] $load
    }
  }
  set split 0
  dict for {key group} $groups {
    set first [lindex $group 0]
    set iterm [$block findITerm $first]
    set dnet [expr { $iterm != "NULL" ? [$iterm getNet] : [[$block findBTerm $first] getNet] }]
    set type [$dnet getSigType]
    set terms [hilo_terms $block $dnet]
    set drivers [lsearch -all -inline -index 3 $terms 1]
    set points {}
    foreach load $group {
      set index [lsearch -exact -index 0 $terms $load]
      if { $index >= 0 } {
        lappend points [lrange [lindex $terms $index] 1 2]
      }
    }
    if { [llength $drivers] != 1 || [llength $points] != [llength $group] } {
      puts "hilo_split_long_nets: [$dnet getName] changed since its slew was read, left alone"
      continue
    }
    lassign [lindex $drivers 0] driver dx dy
    set lx 0.0
    set ly 0.0
    foreach point $points {
      set lx [expr { $lx + [lindex $point 0] / [llength $points] }]
      set ly [expr { $ly + [lindex $point 1] / [llength $points] }]
    }
    set x [expr { ($dx + $lx) / 2.0 }]
    set y [expr { ($dy + $ly) / 2.0 }]
    set pins {}
    foreach load $group {
      lappend pins [hilo_sta_pin $load]
    }
    if { $type == "CLOCK" } {
      set inst [insert_buffer -load_pins $pins -buffer_cell $::hilo_clock_repeater \
        -location [list $x $y] -buffer_name hilo_clock_split -net_name hilo_clock_split_net]
      set new [$block findInst [get_full_name $inst]]
      foreach iterm [$new getITerms] {
        if { [$iterm isOutputSignal] } {
          [$iterm getNet] setSigType CLOCK
        }
      }
    } else {
      hilo_insert $pins $x $y hilo_split
    }
    incr split
  }
  puts "hilo_split_long_nets: $split nets split"
  return $split
}
