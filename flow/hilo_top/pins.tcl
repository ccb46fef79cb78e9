# Top pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr { [[$block getDieArea] dy] / double($dbu) }]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return $names
}

# Clock and reset enter mid-height on the west edge, where the clock trunk splits north
# and south. Invalidations leave mid-height on the east edge, beside the merge.
set middle_low [expr { 0.47 * $die_height }]
set middle_high [expr { 0.53 * $die_height }]
set_io_pin_constraint -pin_names {clk rst_n} -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names [concat [port_names cmd_*] [port_names fill_*]] -region left:*
set east_low [expr { 0.35 * $die_height }]
set east_high [expr { 0.65 * $die_height }]
set_io_pin_constraint -pin_names [port_names inv_*] -region right:$east_low-$east_high

# APB takes the west half of the south edge, so the register file and the core side of its
# crossing sit in the band below the slices, on the core clock's south-west tree.
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
set_io_pin_constraint -pin_names [port_names apb_*] -region bottom:0-[expr { 0.5 * $die_width }]
set_io_pin_constraint -pin_names {test_clk} -region bottom:0-[expr { 0.1 * $die_width }]
set south [concat test_mode [port_names scan_*]]
set_io_pin_constraint -pin_names $south -region bottom:*
