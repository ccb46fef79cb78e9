# Slice macro row and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set site_width 0.054

# Pin channel between facing banks, and keep-out around every macro
set pin_channel 9.9
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Memories in row order
# The head table goes west of the node banks, and the banks follow in index order.
set row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_head\W} $name] } {
    lappend row [list 0 $inst]
  } elseif { [regexp {u_node(\d+)\W} $name -> bank] } {
    lappend row [list [expr { $bank + 1 }] $inst]
  } else {
    error "memory $name is neither the head table nor a node bank"
  }
}
if { [llength $row] != 5 } {
  error "expected five memories, found [llength $row]"
}
set row [lsort -integer -index 0 $row]

# Place the row west to east
# Signal pins sit on the west edge in R0 and on the east edge in MY. The head faces west,
# then each pair of banks faces its own pin channel. Non-pin sides sit two keep-outs apart.
set x [expr { $core_x + $pin_channel }]
foreach entry $row {
  lassign $entry position inst
  set orientation [expr { $position % 2 ? "MY" : "R0" }]
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set x [expr { $core_x + round(($x - $core_x) / $site_width) * $site_width }]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orientation

  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { [$box xMin] - round($halo_x * $dbu) }] [$box yMin] \
    [expr { [$box xMax] + round($halo_x * $dbu) }] [expr { [$box yMax] + round($halo_y * $dbu) }]

  set gap [expr { $orientation == "MY" ? $pin_channel : 2 * $halo_x }]
  set x [expr { $x + $width + $gap }]
}
