# Top: the channels between the slices carry the west-to-east wires on M4 and M6
#
# The slices block M1 to M6 and M7 runs north to south, so every wire between the west and
# the east spine crosses in a channel between two slices, about 5 um tall and 162 um long,
# with no rows for a repeater. The global router put 36 of the 54 crossings of top_final_5
# on M2, the first free horizontal layer: at about 46 ohm/um their 166 um runs read 6.9 kohm
# and up to 0.60 ns of slew at sign-off, against 3.5 kohm and 0.37 ns on M4. The plan puts
# them on M4 and M6. With M2 closed and M4 halved in the channels, a trial global route put
# 48 crossings on M4 and 5 on M6, and 3.5 kohm on M4 had still read 0.37 ns at sign-off,
# so M2 and M4 are both closed there and the crossings take M6, which has the least
# resistance of the three (about 12 ohm/um) and some 70 free tracks in each channel.
#
# The channels are found from the placed slices, so the script follows the floorplan.
# Sourced before every global route of the top, incremental ones included.
proc hilo_channel_adjustments { } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "hilo_slice" } {
      set box [$inst getBBox]
      lappend slices [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  if { [llength $slices] < 2 } {
    error "hilo_channel_adjustments: [llength $slices] slices found, at least two expected"
  }
  set slices [lsort -integer -index 0 $slices]
  set count 0
  foreach lower [lrange $slices 0 end-1] upper [lrange $slices 1 end] {
    # One micron inside the column's sides, so that the slices' pins on their west and east
    # edges keep every layer.
    set x0 [expr { (max([lindex $lower 2], [lindex $upper 2])) / double($dbu) + 1.0 }]
    set x1 [expr { (min([lindex $lower 3], [lindex $upper 3])) / double($dbu) - 1.0 }]
    # The slice's abstract leaves the top 0.77 um of its outline free of obstructions, where
    # a first trial of these adjustments still found nine M2 crossings. Taken a micron into
    # the slices, the region still cut a routing cell that straddles the obstruction's edge,
    # and an ECO reroute left one M2 crossing overflowed there, so each channel is taken two
    # microns into both slices, where M2 and M4 are otherwise blocked.
    set y0 [expr { [lindex $lower 1] / double($dbu) - 2.0 }]
    set y1 [expr { [lindex $upper 0] / double($dbu) + 2.0 }]
    if { $y1 <= $y0 + 4.0 || $x1 <= $x0 } {
      error "hilo_channel_adjustments: no channel between slices at y $y0 and $y1"
    }
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M2 -adjustment 1.0
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M4 -adjustment 1.0
    incr count
  }
  puts "hilo_channels: M2 and M4 closed in $count channels"
}
hilo_channel_adjustments
