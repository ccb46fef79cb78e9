# ECO outputs: the database, then the DEF and netlist that the GDS and the views are made from

proc write_eco_outputs { database } {
  write_db $database
  source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(OUT)/final.def

  # Taps, fillers and decaps have no function
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $::env(OUT)/final.v -remove_cells $physical
}
