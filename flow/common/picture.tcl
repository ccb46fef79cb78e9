# Outline, macros, blockages, cells and pins of a database, as boxes for picture.py

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box { out kind rect } {
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

puts $out "dbu [$block getDbUnitsPerMicron]"
box $out die [$block getDieArea]
box $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] } {
    box $out macro [$inst getBBox]
  } elseif { [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER} } {
    box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED} } {
    box $out pin [$bterm getBBox]
  }
}
close $out
