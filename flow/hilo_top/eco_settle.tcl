# Top ECO: setup and hold on the rerouted wires
#
# In the repair session the new and moved cells' nets carry no extracted parasitics, so its
# slack reads better than the rerouted database: +7.0 ps in the session against -30.5 ps on
# the extraction that followed (top_final_6, first round), which took two more rounds. The
# rerouted database is therefore extracted as the checks extract it, and the Vt swap runs
# again on that; a swap keeps the cell's footprint and pins, so it needs no new routing. A
# clock buffer added by the repair moves its branch's arrival (the copied core root's split
# took 20 ps off core_clk_west_0's registers and gave -21.2 ps of hold at the slow corner), so
# hold missed on the extraction is repaired and rerouted once more in the same pass.
set settle_dir [file dirname [file normalize [info script]]]
proc eco_settle_extract { name } {
  set odb $::env(OUT)/$name.odb
  set spef $::env(OUT)/$name.spef
  write_db $odb
  exec env ODB=$odb SPEF=$spef openroad -no_init -exit $::settle_dir/../common/extract.tcl \
    > $::env(OUT)/${name}_extract.log 2>@1
  file delete $odb
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts [format "eco: setup %.1f ps and hold %.1f ps on the extraction of %s" [sta::worst_slack -max] \
    [sta::worst_slack -min] $name]
}

# A later pass that settles too names its files by ::eco_settle_name.
if { ![info exists ::eco_settle_name] } {
  set ::eco_settle_name rerouted
}
eco_settle_extract $::eco_settle_name
source $settle_dir/../common/vt_swap.tcl

if { [sta::worst_slack -min] < 0 } {
  eco_repair_and_reroute {
    repair_timing -hold -hold_margin 5 -skip_gate_cloning -verbose
  }
  eco_settle_extract ${::eco_settle_name}_hold
  source $settle_dir/../common/vt_swap.tcl
}
