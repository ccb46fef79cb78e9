# Slice pin sides: inputs west, outputs east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr { [[$block getDieArea] dy] / double($dbu) }]

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if { [get_property $port direction] == "input" } {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

# The clock pin faces the top's clock trunk in the west spine, at mid-height.
set clock_low [expr { 0.45 * $die_height }]
set clock_high [expr { 0.55 * $die_height }]
set_io_pin_constraint -pin_names clk -region left:$clock_low-$clock_high
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $inputs clk] -region left:*
set_io_pin_constraint -pin_names $outputs -region right:*
