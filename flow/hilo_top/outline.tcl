# Top outline from the slice size, then the scan swap

source $::env(HILO_FLOW)/common/scan_swap.tcl

set db [ord::get_db]
set slice [$db findMaster hilo_slice]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr { [$slice getWidth] / double($dbu) }]
set slice_height [expr { [$slice getHeight] / double($dbu) }]

# Column sizes
# Slice origins sit on a 2.16 um grid, the common multiple of the row height and the M4
# track pitch, so the slices' pins land on the top's tracks. That rounds each channel up
# by up to 2.16 um.
set grid 2.16
set spine $::env(TOP_SPINE)
set south_band $::env(TOP_SOUTH_BAND)
set north_band $::env(TOP_NORTH_BAND)
set pitch [expr { ceil(($slice_height + $::env(TOP_CHANNEL)) / $grid) * $grid }]
set margin $::env(CORE_MARGIN)

set core_width [expr { 2 * $spine + ceil($slice_width / $grid) * $grid }]
set core_height [expr { $south_band + 7 * $pitch + $slice_height + $north_band }]
set core_height [expr { ceil($core_height / $grid) * $grid }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]"
puts [format "Top outline %.2f x %.2f um, slice pitch %.2f um" $die_width $die_height $pitch]
