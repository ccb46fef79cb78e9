# Slice column and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]

set grid 2.16
set spine $::env(TOP_SPINE)
set south_band $::env(TOP_SOUTH_BAND)

# Slices south to north by index
set column {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hilo_slice" } {
    continue
  }
  if { ![regexp {^u_slice(\d+)$} [$inst getName] -> index] } {
    error "slice [$inst getName] has no index"
  }
  lappend column [list $index $inst]
}
if { [llength $column] != 8 } {
  error "expected eight slices, found [llength $column]"
}
set column [lsort -integer -index 0 $column]
set slice_height [expr { [[[lindex $column 0 1] getMaster] getHeight] / double($dbu) }]
set pitch [expr { ceil(($slice_height + $::env(TOP_CHANNEL)) / $grid) * $grid }]

# Place the column, all R0
set x [expr { $core_x + $spine }]
foreach entry $column {
  lassign $entry index inst
  set y [expr { $core_y + $south_band + $index * $pitch }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Channels hold no cells
# Only wires cross between slices (credit returns, the east-spine clock branch and status),
# so each channel is a placement blockage as wide as the slices.
for { set index 0 } { $index < 7 } { incr index } {
  set south [[lindex $column $index 1] getBBox]
  set north [[lindex $column [expr { $index + 1 }] 1] getBBox]
  odb::dbBlockage_create $block [$south xMin] [$south yMax] [$south xMax] [$north yMin]
}
