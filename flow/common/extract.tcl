# Parasitics of a routed database, with the kit's via resistances
#
# Usage: ODB=... SPEF=... openroad -no_init -exit extract.tcl
#
# The technology LEF carries no cut resistance, so an extraction straight from the database
# leaves every via at zero ohms. The platform's correlated figures (setRC.tcl, in kohm) are set
# on the cut layers first. With vias at zero the top's shift-mode hold at the APB inputs read
# about 25 ps better than with them (top_final_3).

read_db $::env(ODB)

# Cut resistances
set tech [ord::get_db_tech]
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm] } {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" } {
      error "extract: no cut layer $name in the technology"
    }
    $layer setResistance [expr { $kohm * 1000.0 }]
    incr cuts
  }
}
close $rc
if { $cuts < 8 } {
  error "extract: only $cuts cut resistances found in setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
