# timing, cells and flavours of a stage's database under the mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
unset -nocomplain ::env(SCAN_EN_FREE)
if {[info exists ::env(REPORT_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

foreach {corner side} {slow max fast min slow min} {
  set found [sta::find_scene $corner]
  puts [format "%s %s: worst slack %.1f ps, tns %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock gate enables, which are timed like any register input
set enables {}
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend enables {*}[get_pins -of_objects $inst -filter "direction == input && name == ENA"]
  }
}
if {[llength $enables]} {
  set worst [sta::find_timing_paths -path_delay max -to $enables -group_path_count 1 -corner slow]
  puts [format "clock gate enables: %d, worst setup slack %.1f ps" [llength $enables] \
    [sta::time_sta_ui [[lindex $worst 0] slack]]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3

# scan enable, in the modes that leave it free
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  foreach {corner side} {slow max fast min} {
    set worst [sta::find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1 -corner $corner]
    if {[llength $worst]} {
      puts [format "scan enable %s %s: worst slack %.1f ps at %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [[lindex $worst 0] slack]] [get_full_name [[lindex $worst 0] pin]]]
    } else {
      puts "scan enable $corner: no path, as the mode holds it"
    }
  }
  report_checks -from $scan_enable -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
  report_checks -from $scan_enable -path_delay min -corner fast
}

# cells by kind and flavour
set block [ord::get_db_block]
set counts {}
set areas {}
set total 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macro
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr total
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts "flavour $flavour"
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flop
  } elseif {[string match ICG* $name]} {
    dict incr counts "clock gate"
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } elseif {[string match INV* $name]} {
    dict incr counts inverter
  } else {
    dict incr counts logic
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "\ncells $total"
dict for {kind count} $counts {
  puts [format "  %-12s %6d  %5.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
