# Slice clock tree, before the tree builder

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, nearly three times M5's, which is where
# the router takes the trunks.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder gives the macros a tree of their own, clocked well ahead of the flops, so
# their clock pins leave clk here and are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins $pin
  $pin disconnect
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off clk"
