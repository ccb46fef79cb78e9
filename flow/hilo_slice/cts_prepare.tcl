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

# Clock gates sized by their sinks
# Synthesis leaves every gate at ICGx1, whose output slew on a 137-sink branch added about
# 50 ps to the gated flops. The tree builder balances the free registers against the slowest
# gate, so the larger gates shorten the whole tree. They are SLVT like the tree's buffers,
# which took the tree stage's estimate from 271.4 to 256.0 ps in a trial.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICGx1_* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$load getIoType] == "INPUT" } {
      incr sinks
    }
  }
  if { $sinks <= 4 } {
    continue
  }
  set size [expr { $sinks <= 24 ? "x3" : ($sinks <= 64 ? "x4" : "x5") }]
  $inst swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
  incr resized
}
puts "cts_prepare: $resized clock gates resized"
