# Swap plain flops for their scan twins
#
# Yosys maps every flop to DFFHQN (DFFHQx4 is dont_use), and each one is turned into SDFH of the
# same drive and Vt here. Chains are stitched later: until then SI shares the D net, so a flop
# keeps its function in both modes and no tie cells are added. Flops named in SCAN_EXCLUDE
# (glob patterns on instance names) and flops without a scan twin stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
# At the top the slices' scan_en pins carry the retimed, test-mode gated enable, so every
# SE pin joins that net. Inside a slice it is the scan_en port.
set enable_net "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hilo_slice" } {
    set enable_net [[$inst findITerm scan_en] getNet]
    break
  }
}
if { $enable_net == "NULL" } {
  set enable_net [[$block findBTerm scan_en] getNet]
}
if { $enable_net == "NULL" } {
  error "scan_en net not found"
}

set exclude_patterns [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "" }]
set swapped 0
set excluded {}
set no_twin {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    if { [string match "DFF*" $master_name] || [string match "ASYNC_DFF*" $master_name] } {
      lappend no_twin "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]

  set skip 0
  foreach pattern $exclude_patterns {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    lappend excluded "$name $master_name"
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    lappend no_twin "$name $master_name"
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set q_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm SI] connect $d_net
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm CLK] connect $clk_net
  if { $q_net != "NULL" } {
    [$scan_inst findITerm QN] connect $q_net
  }
  incr swapped
}

# Record of non-scan flops
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops: $swapped"
puts $report "excluded: [llength $excluded]"
foreach line $excluded {
  puts $report "  excluded $line"
}
puts $report "without scan twin: [llength $no_twin]"
foreach line $no_twin {
  puts $report "  no_twin $line"
}
close $report
puts "Scan swap: $swapped flops, [llength $excluded] excluded, [llength $no_twin] without a scan twin"
