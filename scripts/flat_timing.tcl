# Flat timing of the whole block at one corner and in one mode: the top's netlist
# with the slice's netlist behind each slice instance

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "FLAT_TIMING FAIL: $name is not set"
  }
  return $default
}

set corner [setting CORNER]
set mode [setting MODE]
set top [setting TOP hilo_top]
set netlists [setting NETLISTS]
set sdc_file [setting SDC constraints/${top}_${mode}.sdc]
set out [setting OUT]
set platform [setting FLOW_HOME]/platforms/asap7
file mkdir $out
if {$corner ni {slow fast}} {
  error "FLAT_TIMING FAIL: CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift capture}} {
  error "FLAT_TIMING FAIL: MODE must be func, shift or capture, not $mode"
}

# Libraries
set process [dict get {slow SS fast FF} $corner]
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{RVT,LVT,SLVT}_${process}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_${process}_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_${process}_nldm_220123.lib]
if {[llength $libraries] != 15} {
  error "FLAT_TIMING FAIL: expected 15 Liberty files at $process, found [llength $libraries]"
}
# fakeram_256x64 has only a typical view, which serves both corners with the SDC's derate.
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib

# The clock gates' arcs from CLK to GCLK hold only "when" ENA or SE is high, and OpenSTA then
# passes no rising edge through a gate whose SE the test modes hold at 1, so the registers
# behind every slice clock gate read a wrong arrival in shift and capture. A run-time copy
# of each sequential library without that condition is read instead.
file mkdir $out/liberty
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {$removed == 0} {
      error "FLAT_TIMING FAIL: no clock gate condition found in $library"
    }
    set library $out/liberty/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}

# Netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set slices [get_cells -quiet -filter "ref_name == hilo_slice" *]

# Every leaf must have a Liberty view, physical-only cells aside.
set unknown {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set reference [get_property $cell ref_name]
  if {![dict exists $unknown $reference] && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]
      && ![llength [get_lib_cells -quiet */$reference]]} {
    dict set unknown $reference 1
  }
}
if {[dict size $unknown]} {
  error "FLAT_TIMING FAIL: no Liberty view of [join [dict keys $unknown] {, }]"
}
puts "FLAT_TIMING $top at $corner in $mode: [llength [get_cells -hierarchical *]] instances, [llength $slices] slices"

# Parasitics
# Each slice instance takes the slice's own SPEF under its instance path.
set parasitics "none"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
  if {[llength $slices]} {
    set slice_spef [setting SLICE_SPEF]
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
    append parasitics ", $slice_spef for each slice"
  }
} elseif {[setting ALLOW_NO_SPEF 0] != 1} {
  error "FLAT_TIMING FAIL: no SPEF given; set ALLOW_NO_SPEF=1 to time without wires"
}
puts "FLAT_TIMING parasitics: $parasitics"
# A driver without parasitics is allowed only where nothing loads it (a tree's dummy load,
# an unread input).
if {$parasitics ne "none"} {
  report_parasitic_annotation -report_unannotated > $out/${mode}_${corner}_annotation.rpt
  set handle [open $out/${mode}_${corner}_annotation.rpt]
  set unannotated {}
  foreach line [split [read $handle] "\n"] {
    if {[string match Found* $line]} {
      puts "FLAT_TIMING annotation: $line"
    } elseif {[string trim $line] ne ""} {
      lappend unannotated [string trim $line]
    }
  }
  close $handle
  set loaded {}
  foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "FLAT_TIMING FAIL: unannotated driver $name is not in the netlist"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  puts "FLAT_TIMING annotation: [llength $loaded] of [llength $unannotated] drivers without parasitics have loads"
  if {[llength $loaded]} {
    error "FLAT_TIMING FAIL: loaded drivers without parasitics, such as [join [lrange $loaded 0 4] {, }]"
  }
}

# Constraints
# The SDC places its port budgets against the built tree only when told that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Judging
set failures {}
proc judge {label value limit kind} {
  if {$kind eq "min"} {
    set passed [expr {$value >= $limit}]
  } else {
    set passed [expr {$value <= $limit}]
  }
  puts [format "FLAT_TIMING %-44s %10.1f ps  limit %s %.1f  %s" $label $value [expr {$kind eq "min" ? ">=" : "<="}] $limit \
    [expr {$passed ? "met" : "MISSED"}]]
  if {!$passed} {
    lappend ::failures $label
  }
}

proc worst_path {label delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "FLAT_TIMING $label: no path found"
    lappend ::failures "$label missing"
    return ""
  }
  set path [lindex $paths 0]
  puts "FLAT_TIMING $label from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  return [get_property $path slack]
}

# Setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set slack [worst_path "worst $check path" $delay]
if {$slack ne ""} {
  judge "$check worst slack" $slack 0 min
  puts [format "FLAT_TIMING %s total negative slack %.1f ps" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
report_checks -path_delay $delay -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/${mode}_${corner}_paths.rpt

# Across the slice boundary
# Into a slice means through a slice input pin, out of a slice through an output pin.
# At a single level the level's own ports stand in for the boundary.
if {[llength $slices]} {
  set into [get_pins -of_objects $slices -filter "direction == input"]
  set from [get_pins -of_objects $slices -filter "direction == output"]
  set into_label "into a slice"
  set from_label "out of a slice"
  set into_args [list -through $into]
  set from_args [list -through $from]
} else {
  set into_label "from the inputs"
  set from_label "to the outputs"
  set into_args [list -from [all_inputs -no_clocks]]
  set from_args [list -to [all_outputs]]
}
foreach label [list $into_label $from_label] arguments [list $into_args $from_args] {
  set slack [worst_path "$check $label" $delay {*}$arguments]
  if {$slack ne ""} {
    judge "$check slack $label" $slack 0 min
    report_checks -path_delay $delay {*}$arguments -group_path_count 5 -digits 1 \
      > "$out/${mode}_${corner}_[string map {" " _} $label].rpt"
  }
}

# Clock insertion and skew
# OpenSTA's latency report gives, for each clock, the earliest and latest arrival of
# its rising edge at a register clock pin, source latency included. For a generated clock
# the network latency already runs from the master clock's port, and the report adds the
# path up to the generator as source latency once more (scan_ph0 at 835 ps for 632 ps in
# top_final_2), so that source latency is taken off again. The skew across the hierarchy
# is the spread over the clocks that reach the slices.
set insertion_limit [setting INSERTION_PS [dict get {func 600 shift 700 capture 700} $mode]]
set skew_limit [setting SKEW_PS 100]
set skew_clocks [get_clocks -quiet scan_ph*]
if {![llength $skew_clocks]} {
  set skew_clocks [get_clocks clk]
}
set skew_names {}
foreach clock $skew_clocks {
  lappend skew_names [get_full_name $clock]
}

set earliest {}
set latest {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set report_file $out/${mode}_${corner}_latency_$name.rpt
  report_clock_latency -clocks $clock -digits 2 > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  if {![regexp {rise -> rise\n(?:.*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> low high]} {
    puts "FLAT_TIMING $name reaches no register clock pin"
    if {$name in $skew_names} {
      lappend failures "latency of $name missing"
    }
    continue
  }
  if {[get_property $clock is_generated]} {
    if {![regexp {rise -> rise\n(?:.*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) source latency\n} $text -> source_low source_high]} {
      lappend failures "source latency of $name missing"
      continue
    }
    set low [expr {$low - $source_low}]
    set high [expr {$high - $source_high}]
  }
  judge "insertion delay of $name" $high $insertion_limit max
  set rise_part [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
  set registers [regexp -all -inline {network latency (\S+)} $rise_part]
  if {[llength $registers] >= 4} {
    puts "FLAT_TIMING $name earliest [lindex $registers 1], latest [lindex $registers 3]"
  }
  if {$name in $skew_names} {
    lappend earliest $low
    lappend latest $high
  }
}
report_clock_skew -setup -digits 1 > $out/${mode}_${corner}_skew.rpt

# Skew across the hierarchy
# The skew is the spread of one edge's arrivals over every register of the clocks that
# reach the slices, each arrival taken in the same analysis: the late arrivals (late derate,
# the Liberty's larger pin capacitances) and the early ones each give a spread, and the
# larger is judged. Taking the earliest register's early arrival against the latest one's
# late arrival counts the 5% derates and the min-max capacitance range as skew (139.0 ps on
# top_final_6, 96.1 ps late against late); those are already in every setup and hold check,
# so that figure is reported beside the judged one, not judged.
# A path's arrival counts from time zero, so each clock's rising edge (1,250 ps apart between
# the phases in shift) is taken off, as report_clock_properties gives it.
proc clock_rise_times {} {
  set file $::out/${::mode}_${::corner}_clocks.rpt
  report_clock_properties > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name period rise fall]} {
      dict set times $name $rise
    }
  }
  return $times
}

proc register_arrivals {clock_names} {
  sta::worst_slack_cmd max
  set rise_times [clock_rise_times]
  foreach name $clock_names {
    if {![dict exists $rise_times $name]} {
      error "FLAT_TIMING FAIL: no waveform of $name in report_clock_properties"
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    set names {}
    foreach clock $clocks {
      lappend names [get_full_name $clock]
    }
    set clock_name ""
    foreach name $names {
      if {$name in $clock_names} {
        set clock_name $name
      }
    }
    if {$clock_name eq ""} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set values {}
    foreach side {min max} {
      set best ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "* $clock_name ^ *" " [$path tag] "]} {
          continue
        }
        set time [expr {[sta::time_sta_ui [$path arrival]] - [dict get $rise_times $clock_name]}]
        if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
          set best $time
        }
      }
      $paths finish
      if {$best eq ""} {
        error "FLAT_TIMING FAIL: no $side arrival of $clock_name at [get_full_name $pin]"
      }
      lappend values $best
    }
    lappend arrivals [list [get_full_name $pin] {*}$values]
  }
  if {![llength $arrivals]} {
    error "FLAT_TIMING FAIL: no register of [join $clock_names {, }] found"
  }
  return $arrivals
}

# Spread of one column (1 early, 2 late): value, earliest register and latest register
proc spread {arrivals column} {
  set sorted [lsort -real -index $column $arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [list [expr {[lindex $last $column] - [lindex $first $column]}] [lindex $first 0] [lindex $last 0] \
    [lindex $first $column] [lindex $last $column]]
}

if {[llength $latest]} {
  set arrivals [register_arrivals $skew_names]
  # The path arrivals and the latency report must agree on the latest register.
  set path_latest [lindex [spread $arrivals 2] 4]
  set report_latest [tcl::mathfunc::max {*}$latest]
  if {abs($path_latest - $report_latest) > 0.5} {
    lappend failures "latest arrival [format %.1f $path_latest] ps against [format %.1f $report_latest] ps in the latency report"
  }
  set judged ""
  foreach column {2 1} kind {late early} {
    lassign [spread $arrivals $column] value first last
    puts [format "FLAT_TIMING %s arrivals over %d registers: spread %.1f ps from %s to %s" $kind [llength $arrivals] \
      $value $first $last]
    if {$judged eq "" || $value > $judged} {
      set judged $value
    }
  }
  judge "clock skew over $skew_names" $judged $skew_limit max
  set mixed [expr {[lindex [spread $arrivals 2] 4] - [lindex [spread $arrivals 1] 3]}]
  puts [format "FLAT_TIMING earliest early arrival against latest late arrival %.1f ps (not judged)" $mixed]

  # The same spreads without derates, not judged
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set nominal [register_arrivals $skew_names]
  puts [format "FLAT_TIMING clock spread over %s without derates %.1f ps late, %.1f ps early (not judged)" $skew_names \
    [lindex [spread $nominal 2] 0] [lindex [spread $nominal 1] 0]]
}

# Insertion and skew are judged at the slow corner, where their budgets stand, and
# only reported at the fast one.
if {$corner eq "fast"} {
  set failures [lsearch -all -inline -not -regexp $failures {^(insertion delay|clock skew)}]
}
if {[llength $failures]} {
  puts "FLAT_TIMING FAIL $mode $corner: [join $failures {, }]"
  exit 1
}
puts "FLAT_TIMING PASS $mode $corner"
