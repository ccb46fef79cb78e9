# Top ECO: functional setup by Vt alone, and the round's outputs
#
# Usage: ODB=... SPEF=... OUT=folder NAME=... SLICE_ABSTRACT=... openroad -exit eco_vt.tcl
set flow [file dirname [file normalize [info script]]]
source $flow/../common/libraries.tcl
define_corners slow fast
read_kit_corner SS slow
read_kit_corner FF fast
read_liberty -corner slow $::env(SLICE_ABSTRACT)/hilo_slice_slow.lib
read_liberty -corner fast $::env(SLICE_ABSTRACT)/hilo_slice_fast.lib

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $flow/../../constraints/hilo_top_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

source $flow/../common/vt_swap.tcl

# Outputs
source $flow/../common/eco_outputs.tcl
write_eco_outputs $::env(OUT)/$::env(NAME).odb
