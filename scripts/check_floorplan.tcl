# Floorplan and scan targets of a placed slice or top
#
# Usage: LEVEL=hilo_slice|hilo_top ODB=placed.odb FLOORPLAN=floorplan.odb openroad -no_init -exit check_floorplan.tcl
# Prints one line per check and ends in an error if any fails or cannot run. CONFIG and PACKAGE
# may name other copies of the level's config.mk and of hilo_pkg.

set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set failures 0

proc result { name ok detail } {
  global failures
  puts [format "%-6s %-24s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc load { path } {
  if { ![file exists $path] } {
    error "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns { block value } {
  return [expr { $value / double([$block getDbUnitsPerMicron]) }]
}

# Settings of the level, as make passes them to the flow
proc setting { name } {
  global root level
  set config [expr { [info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/flow/$level/config.mk" }]
  set text [exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] print-$name 2>/dev/null]
  regexp "$name: (\[^\n\]*)" $text -> value
  return [string trim $value]
}

proc package_value { name } {
  global root
  set package [expr { [info exists ::env(PACKAGE)] ? $::env(PACKAGE) : "$root/rtl/hilo_pkg.sv" }]
  set text [exec cat $package]
  if { ![regexp "localparam int $name = (\\d+);" $text -> value] } {
    error "$name not in hilo_pkg"
  }
  return $value
}

set start [load $::env(FLOORPLAN)]
set placed [load $::env(ODB)]

# Utilisation at the start
# Cells and macros of the scan netlist over the core, before any buffering.
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP ENDCAP} } {
    continue
  }
  set area [expr { $area + [microns $start [$master getWidth]] * [microns $start [$master getHeight]] }]
}
set core [$start getCoreArea]
set core_area [expr { [microns $start [$core dx]] * [microns $start [$core dy]] }]
set utilisation [expr { 100.0 * $area / $core_area }]
set target [setting CORE_UTILIZATION]
if { $level == "hilo_slice" } {
  result utilisation [expr { $target == 53 && abs($utilisation - 53.0) <= 1.0 }] \
    [format "%.1f%% of the core at the start, flow setting %s%%, target 53%%" $utilisation $target]
}

# Outline
set die [$placed getDieArea]
set width [microns $placed [$die dx]]
set height [microns $placed [$die dy]]
if { $level == "hilo_slice" } {
  result outline [expr { abs($width / $height - 2.0) <= 0.05 }] [format "%.2f x %.2f um" $width $height]
}

# Macros: orientation, row, keep-outs
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set macros {}
foreach inst [$placed getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set turned {}
set off_row {}
foreach macro $macros {
  if { [$macro getOrient] ni {R0 MY} } {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
result orientation [expr { [llength $macros] > 0 && [llength $turned] == 0 }] \
  "[llength $macros] macros, turned: [expr { [llength $turned] ? [join $turned {, }] : {none} }]"

set core [$placed getCoreArea]
if { $level == "hilo_slice" } {
  foreach macro $macros {
    if { [[$macro getBBox] yMin] != [$core yMin] } {
      lappend off_row [$macro getName]
    }
  }
  result macro_row [expr { [llength $off_row] == 0 }] \
    "macros off the south core edge: [expr { [llength $off_row] ? [join $off_row {, }] : {none} }]"
}

set intruders 0
set example ""
set dbu [$placed getDbUnitsPerMicron]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr { [$box xMin] - round($halo_x * $dbu) }]
  set y1 [expr { [$box yMin] - round($halo_y * $dbu) }]
  set x2 [expr { [$box xMax] + round($halo_x * $dbu) }]
  set y2 [expr { [$box yMax] + round($halo_y * $dbu) }]
  foreach inst [$placed getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2 } {
      incr intruders
      set example "[$inst getName] near [$macro getName]"
    }
  }
}
result keep_out [expr { $intruders == 0 }] \
  "cells within $halo_x x $halo_y um of a macro: $intruders $example"

# Channels
# Slice: the gap between facing banks. Top: the gap between neighbouring slices.
set gaps {}
if { $level == "hilo_slice" } {
  set sorted [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $macros]
  for { set i 0 } { $i < [llength $sorted] - 1 } { incr i } {
    set west [lindex $sorted $i]
    set east [lindex $sorted [expr { $i + 1 }]]
    if { [$west getOrient] == "MY" && [$east getOrient] == "R0" } {
      lappend gaps [microns $placed [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
    }
  }
} else {
  set sorted [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }} } $macros]
  for { set i 0 } { $i < [llength $sorted] - 1 } { incr i } {
    set south [lindex $sorted $i]
    set north [lindex $sorted [expr { $i + 1 }]]
    lappend gaps [microns $placed [expr { [[$north getBBox] yMin] - [[$south getBBox] yMax] }]]
  }
}
set widest [expr { [llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1 }]
set narrowest [expr { [llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : -1 }]
set expected [expr { $level == "hilo_slice" ? 2 : 7 }]
result channels [expr { [llength $gaps] == $expected && $widest <= 10.0 && $narrowest > 0 }] \
  [format "%d channels, %.2f to %.2f um, limit 10 um" [llength $gaps] $narrowest $widest]

# Pin sides
set misplaced {}
set die_x1 [$die xMin]
set die_x2 [$die xMax]
set die_y1 [$die yMin]
foreach bterm [$placed getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if { [$box xMin] == $die_x1 } {
    set side west
  } elseif { [$box xMax] == $die_x2 } {
    set side east
  } elseif { [$box yMin] == $die_y1 } {
    set side south
  } else {
    set side north
  }
  if { $level == "hilo_slice" } {
    set want [expr { [$bterm getIoType] == "INPUT" ? "west" : "east" }]
  } elseif { [regexp {^(cmd_|fill_|clk$|rst_n$)} $name] } {
    set want west
  } elseif { [regexp {^inv_} $name] } {
    set want east
  } else {
    set want south
  }
  if { $side != $want } {
    lappend misplaced "$name $side"
  }
}
result pin_sides [expr { [llength $misplaced] == 0 && [llength [$placed getBTerms]] > 0 }] \
  "[llength [$placed getBTerms]] pins, on the wrong side: [expr { [llength $misplaced] ? [join [lrange $misplaced 0 4] {, }] : {none} }]"

# Routing layers
set top_layer [expr { $level == "hilo_slice" ? "M6" : "M7" }]
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set tech [[$placed getDb] getTech]
set high_level [[$tech findLayer $top_layer] getRoutingLevel]
set pins_above {}
foreach bterm [$placed getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $high_level || [$layer getRoutingLevel] < 2 } {
        if { [$bterm getSigType] ni {POWER GROUND} } {
          lappend pins_above "[$bterm getName] [$layer getName]"
        }
      }
    }
  }
}
result routing_layers [expr { $low == "M2" && $high == $top_layer && [llength $pins_above] == 0 }] \
  "flow $low to $high, target M2 to $top_layer, signal pins off those layers: [llength $pins_above]"

# Scan
set scan 0
set plain {}
set exclude [setting SCAN_EXCLUDE]
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "SDF*" $master] } {
    incr scan
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] } {
    set listed 0
    foreach pattern $exclude {
      if { [string match $pattern [$inst getName]] } {
        set listed 1
      }
    }
    if { !$listed } {
      lappend plain [$inst getName]
    }
  }
}
set chains [package_value [expr { $level == "hilo_slice" ? "SLICE_SCAN_CHAINS" : "TOP_SCAN_CHAINS" }]]
set per_chain [expr { int(ceil(double($scan) / $chains)) }]
result scan_flops [expr { [llength $plain] == 0 && $scan > 0 }] \
  "$scan scan flops, unlisted plain flops: [llength $plain] [lrange $plain 0 2]"
result chain_length [expr { $per_chain <= 400 }] "$scan flops over $chains chains, up to $per_chain a chain, limit 400"

if { $failures > 0 } {
  error "$failures floorplan checks failed"
}
puts "All floorplan checks passed"
