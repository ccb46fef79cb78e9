# Abstract of a level: LEF and one Liberty view per session
#
# Usage: CORNER_NAME=slow|typical|fast ODB=... SDC=... OUT=... [SPEF=...] [BLOCK_VIEWS=folder]
#   openroad -exit abstract.tcl
# One corner is loaded a session, because with several loaded every view gets the slow
# clock-to-output and the level above would read hold from the wrong corner. A top names
# the folder of its slice views in BLOCK_VIEWS.

set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $::env(CORNER_NAME)]

source [file dirname [file normalize [info script]]]/libraries.tcl
read_kit_corner $process
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if { [info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) != "" } {
  read_liberty $::env(BLOCK_VIEWS)/hilo_slice_$::env(CORNER_NAME).lib
}
read_db $::env(ODB)
set level [[ord::get_db_block] getName]

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc, which makes hold at the
# level above look better than flat timing, so the SDC is read with that command muted.
rename set_driving_cell set_driving_cell_muted
proc set_driving_cell { args } { }
read_sdc $::env(SDC)
rename set_driving_cell ""
rename set_driving_cell_muted set_driving_cell

if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Propagated clocks and the clock pin's slew
# Without set_propagated_clock the mode SDC leaves the clocks ideal, and write_timing_model
# then leaves the level's own clock insertion out of every arc: the slice's clock-to-output
# arcs came out about 180 ps short at the slow corner and its hold constraints as much too
# small, so the level above read setup out of a slice and hold into one that much too well
# (flat timing of top_final_7: setup -91.0 ps out of a slice where the top alone read +109).
# The arcs are scalars at one clock slew, so each view is written at the slew that the level
# above delivers to the clock pin: the top's clock mux drives each slice's clk at 96 to 99 ps
# slow, 67 to 69 ps typical and 51 to 53 ps fast on top_final_7, under these figures.
set clock_slew [dict get {slow 100 typical 70 fast 55} $::env(CORNER_NAME)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if { [llength $port] } {
      lappend clock_ports $port
    }
  }
}
if { [llength $clock_ports] == 0 } {
  error "abstract: no clock has a port as its source"
}
set_propagated_clock [all_clocks]
set_input_transition $clock_slew $clock_ports
puts "abstract: clocks propagated, [llength $clock_ports] clock ports at $clock_slew ps"

file mkdir $::env(OUT)
write_timing_model -library_name ${level}_$::env(CORNER_NAME) $::env(OUT)/${level}_$::env(CORNER_NAME).lib
if { $::env(CORNER_NAME) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef
}
