# Top ECO: repairs on the routed database, then incremental routing

# Runs the repair script given, places what it added or resized, and reroutes every net
# whose pins were added or moved. The other cells are held in place, so they keep their wires.
set ::eco_reroute_dir [file dirname [file normalize [info script]]]
proc eco_repair_and_reroute { repair } {
  set block [ord::get_db_block]

  # Fillers out
  set filler_masters {}
  foreach inst [$block getInsts] {
    if { [string match FILLER* [[$inst getMaster] getName]] } {
      dict set filler_masters [[$inst getMaster] getName] 1
    }
  }
  remove_fillers

  # Repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  # The channels keep the layers that the global route gave them, so a crossing net
  # rerouted here goes back to M4 or M6.
  source $::eco_reroute_dir/channels.tcl
  global_route -start_incremental
  uplevel #0 $repair

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # Only cells that kept their place and master are held; a moved cell must be legalised.
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
         && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {120 60}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins were added or moved lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to reroute"
  # A reroute can find a crossing whose row is closed on M2 and M4 and only partly open on M6
  # at a slice's edge (one M2 overflow on u_distribute/net11575 in top_final_6's capture pass).
  # The detailed router clears such a spot, and sign-off's DRC judges the result.
  global_route -end_incremental -allow_congestion
  eco_detailed_route $block

  # Fillers back
  filler_placement [dict keys $filler_masters]
  global_connect
}

# Detailed routing, again after a pin without an access point
# The detailed route of top_final_11's first functional pass stopped in its second
# optimization iteration, 18 minutes in, on a pin of a net that the pass had not touched:
#   [ERROR DRT-1231] Pin u_merge/queue_entries\[0\]\[125\]$_DFFE_PP_/SE does not have access point
# The router gives only the message's code to the caller, so its output is captured and
# printed after it. Every signal net on a cell named in such a message loses its wire too, so
# that the router can lay the cell's pins out afresh from the global route's guides, and
# the route runs again, up to three times in all. Any other error, or a third DRT-1231,
# stops the pass.
proc eco_detailed_route { block } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::redirectStringBegin
    set failed [catch { detailed_route -verbose 1 } message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if { $message != "DRT-1231" || $pins == {} || $attempt >= 3 } {
      error "eco: detailed route failed on attempt $attempt: $message"
    }
    set cleared 0
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
      if { $inst == "NULL" } {
        error "eco: no cell for the pin $pin named by the router"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        set wire [$net getWire]
        if { $wire != "NULL" } {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
    puts "eco: detailed route attempt $attempt stopped on [expr { [llength $pins] / 2 }] pins without access, $cleared nets of their cells cleared, routing again"
  }
}
