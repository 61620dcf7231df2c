source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database without its fillers
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
remove_fillers

# sign-off constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# extracted parasitics at each corner; a net that the repair changes is estimated
# from its global route instead
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# flavours of one cell share their layout, so a swap of flavour keeps the wires
proc layout_key {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set layout_before [dict create]
foreach inst [$block getInsts] {
  dict set layout_before [$inst getName] [layout_key $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [pin_key $net]
}

# repair on the extracted wires
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# only new and resized cells are legalized; every other cell keeps its place
set status_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $layout_before $name] && [dict get $layout_before $name] eq [layout_key $inst]} {
    dict set status_before $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# nets whose pins changed or moved are routed again, and so are the nets with a
# marker left in the source's route; every other wire stays
set marked {}
set report $::env(ECO_SOURCE)/reports/5_route_drc.rpt
if {[file exists $report]} {
  set stream [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    lappend marked $name
  }
  close $stream
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_key $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $layout_before $inst_name] || [dict get $layout_before $inst_name] ne [layout_key $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed || $name in $marked} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 970 "eco: [llength $touched] nets to route again"

# the incremental route ends with an overflow or two where new nets cross full tiles
# (one on M3 in the bank), and it stops on them without -allow_congestion (GRT-0116)
set resistance_aware [expr {$::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
global_route -end_incremental -allow_congestion -verbose {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
