# Flow stops after global placement
#
# The flow ends here on a constraint that matches nothing, an unconstrained endpoint, a macro
# off its legal orientations or outside the core, or a supply pin left unconnected.

set block [ord::get_db_block]
set failures {}

# Constraints
# The SDC is read once more with its messages captured, so an object that matches nothing
# shows as a warning here.
utl::redirectStringBegin
read_sdc $::env(HILO_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {not found|matches no|no objects|STA-\d+} $line] } {
    lappend failures "sdc: [string trim $line]"
  }
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup [utl::redirectStringEnd]
foreach line [split $setup "\n"] {
  if { [string trim $line] != "" } {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Clocking notes
# Multiple clocks on a register, loops and generated clocks are printed for the SDC's owner
# but do not end the run.
check_setup -multiple_clock -loops -generated_clocks

# Macros
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
}

# Supplies
# Buffers from timing-driven placement join the supplies here, by the grid's own rules.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Standard cells reach the rails only once legalised, so the grid itself is checked for the
# macros and the supply pins here.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend failures "grid [$net getName]: $message"
    }
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FLOW STOP: $failure"
  }
  error "[llength $failures] flow stops after global placement"
}
puts "Flow stops after global placement: none"
