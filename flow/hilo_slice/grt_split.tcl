# Slice after global route: long nets split before detailed routing, then the route report
#
# The flow repairs slew with a 20% margin, but repair_design left the scan enable's
# distribution close to the limit on the global-route parasitics of slice_final_8: 68 load
# pins over 200 ps on four nets, up to 246 ps at the fast corner on net4465, which a BUFx16f
# drives to 43 loads with 37 ps at its own output. The slew there builds up along the wire,
# not at the driver, and on the extraction 11 pins ended over 250 ps at FF (up to 0.268 ns).
# A routed slice cannot take a buffer afterwards: a detailed route started again on
# slice_final_8's routed database, even with nothing changed, stopped on a pin without an
# access point (DRT-1231 on a forwarding-buffer flop's SE). So here, with detailed routing
# still to come, each net with a load pin over the margin gets a buffer halfway between its
# driver and the centroid of those pins, and the buffer drives them; the driver keeps its
# nearer loads. A net fed through an input that is itself over the margin waits for the next
# round, since its slew may come from upstream. The buffers are legalised and their nets
# routed again incrementally. In a trial on slice_final_8's global-route database, routed
# again, it split two nets (23 and 28 loads) and left no load pin over 200 ps; three drivers
# in u_mem_arb stay between 200 and 250 ps at their outputs, since only loads are split here.
# Sourced as the slice's POST_GLOBAL_ROUTE_TCL, with the flow's SDC and both corners loaded.

set split_buffer BUFx12f_ASAP7_75t_SL

# The SDC's slew limit and the flow's margin
set sdc_text [read [set channel [open $::env(HILO_SDC)]]]
close $channel
if { ![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> slew_limit] } {
  error "grt_split: no design slew limit in $::env(HILO_SDC)"
}
if { ![info exists ::env(SLEW_MARGIN)] || ![string is double -strict $::env(SLEW_MARGIN)] } {
  error "grt_split: SLEW_MARGIN is not set"
}
set slew_target [expr { $slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0) }]

# Pins over a slew limit, on the present parasitics, from the violator report; the SDC's
# limit is set back after the count. The flow sources this file inside a procedure, so the
# limit is handed over as an argument, not read from a global.
proc split_slew_pins { limit sdc_limit } {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $sdc_limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match "*VIOLATED*" $line] } {
      error "grt_split: unparsed slew line: $line"
    }
  }
  return $pins
}

proc split_pin_point { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    error "grt_split: no database pin for [get_full_name $pin]"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Nets to split: load pins over the margin, by net, without the nets fed through an input
# that is itself over the margin
proc split_groups { target sdc_limit } {
  set over [split_slew_pins $target $sdc_limit]
  set over_names [dict create]
  foreach name $over {
    dict set over_names $name 1
  }
  set groups [dict create]
  foreach name $over {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      puts "grt_split: port $name over [format %.0f $target] ps, left alone"
      continue
    }
    if { [get_property $pin direction] != "input" } {
      puts "grt_split: driver $name over [format %.0f $target] ps, left alone"
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      puts "grt_split: [get_full_name $net] has [llength $drivers] drivers, left alone"
      continue
    }
    set upstream 0
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"] {
      if { [dict exists $over_names [get_full_name $input]] } {
        set upstream 1
      }
    }
    if { !$upstream } {
      dict lappend groups [get_full_name $net] $pin
    }
  }
  puts "grt_split: [llength $over] pins over [format %.0f $target] ps, [dict size $groups] nets to split"
  return $groups
}

# The resizer places an inserted buffer through the legaliser, whose grid the stage has
# set up only if it legalised before; a fresh one crashed in insert_buffer (SIGFPE in
# pointOffMacro). The placement is legal here, so this moves nothing.
detailed_placement

# A net downstream of a split one is judged again in the next round.
estimate_parasitics -global_routing
for { set round 1 } { $round <= 3 } { incr round } {
  set groups [split_groups $slew_target $slew_limit]
  if { [dict size $groups] == 0 } {
    break
  }
  global_route -start_incremental
  dict for {net loads} $groups {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    lassign [split_pin_point $driver] dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [split_pin_point $load] x y
      set lx [expr { $lx + $x / [llength $loads] }]
      set ly [expr { $ly + $y / [llength $loads] }]
    }
    set x [expr { ($dx + $lx) / 2.0 }]
    set y [expr { ($dy + $ly) / 2.0 }]
    set inst [insert_buffer -load_pins $loads -buffer_cell $split_buffer \
      -location [list $x $y] -buffer_name slew_split -net_name slew_split_net]
    puts [format "grt_split: round %d, %s split at %.1f %.1f um, %d loads to %s" $round $net $x $y \
      [llength $loads] [get_full_name $inst]]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "grt_split: [llength [split_slew_pins $slew_target $slew_limit]] pins over [format %.0f $slew_target] ps,\
  [llength [split_slew_pins $slew_limit $slew_limit]] over [format %.0f $slew_limit] ps"

source [file dirname [file normalize [info script]]]/../common/report_route.tcl
