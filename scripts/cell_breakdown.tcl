# Cells added after placement, per level and kind
#
# Usage: LEVEL=... PLACED_ODB=... FINAL_ODB=... openroad -no_init -exit cell_breakdown.tcl
#
# Counts standard cells as check_slvt.tcl does (taps, fill and decap apart) and sorts them
# by the name each flow step gives its cells. A hold buffer whose net reaches a macro input
# is counted apart, since those are the buffers that a late macro clock would call for.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "CELLS FAIL: $name is not set"
  }
  return $::env($name)
}

proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set leaf [lindex [split $name /] end]
  if {[regexp {^TAPCELL} $master]} { return tap }
  if {[regexp {^TIE(HI|LO)} $master]} { return tie }
  if {[regexp {^hold[0-9]} $leaf]} { return hold }
  # Tree buffers take their names from the nets they drive, so they are known by their input.
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        return clock
      }
    }
  }
  if {[regexp {^(wire|place|rebuffer|split|max_cap|max_length|input|output|load_slew|.*_band_|.*_east_)[0-9_]} $leaf]} {
    return repair
  }
  return logic
}

# What a hold buffer's chain ends on: a macro input, a scan input, another data input
proc hold_end {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return other
    }
    set next ""
    set ends {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      if {[regexp {^hold[0-9]} [lindex [split [$target getName] /] end]]} {
        set next $target
      } elseif {[[$target getMaster] isBlock]} {
        lappend ends macro
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend ends scan
      } else {
        lappend ends data
      }
    }
    foreach end {macro scan data} {
      if {$end in $ends} {
        return $end
      }
    }
    if {$next eq ""} {
      return other
    }
    set inst $next
  }
  return other
}

proc count {file} {
  if {![file readable $file]} {
    error "CELLS FAIL: cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set counts [dict create tap 0 tie 0 hold 0 clock 0 repair 0 logic 0]
  foreach end {macro scan data other} {
    dict set counts "hold to $end" 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set kind [kind $inst]
    dict incr counts $kind
    if {$kind eq "hold"} {
      dict incr counts "hold to [hold_end $inst]"
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

set level [setting LEVEL]
set placed [count [setting PLACED_ODB]]
set final [count [setting FINAL_ODB]]
set total_placed 0
set total_final 0
puts [format "CELLS %-10s %-14s %8s %8s %8s" $level kind placed final added]
foreach kind {logic repair clock hold tie tap} {
  set before [dict get $placed $kind]
  set after [dict get $final $kind]
  incr total_placed $before
  incr total_final $after
  puts [format "CELLS %-10s %-14s %8d %8d %+8d" $level $kind $before $after [expr {$after - $before}]]
}
foreach end {macro scan data other} {
  set key "hold to $end"
  puts [format "CELLS %-10s %-14s %8d %8d %+8d" $level "($key)" [dict get $placed $key] [dict get $final $key] \
    [expr {[dict get $final $key] - [dict get $placed $key]}]]
}
puts [format "CELLS %-10s %-14s %8d %8d %+8d" $level total $total_placed $total_final [expr {$total_final - $total_placed}]]
