# extracted parasitics without the nets that an ECO step changed: spef_without copies the SPEF
# SOURCE to TARGET, leaving out the D_NET sections of the nets named in the dict NAMES (names
# compared without escapes), so that those nets keep the estimate made before the copy is read
# and every other net keeps its extracted wires. A net whose pins changed would otherwise be timed
# on wires that miss its new pins (STA-1651)
proc spef_without {source target names} {
  set wanted [dict create]
  foreach name [dict keys $names] {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set ids [dict create]
  set skip 0
  set left 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^\*([0-9]+) (\S+)$} $line match index name]} {
      dict set ids *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line match ref]} {
      set name [expr {[dict exists $ids $ref] ? [dict get $ids $ref] : [string map {\\ {}} $ref]}]
      if {[dict exists $wanted $name]} {
        set skip 1
        incr left
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $left
}

# nets of the block whose pins differ from the dict BEFORE (net name to its sorted pin list, as
# pin_key in the ECO script gives it); new nets are not in the source's SPEF and are left aside
proc nets_with_new_pins {block before} {
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [pin_key $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# after an ECO step that edits the database outside the repair: the step's global routes are
# finished, every net is estimated again, and the extracted parasitics of the level's source are
# read back for the nets whose pins are unchanged (left out for the others, which keep their
# global route's estimate); the incremental global route is then opened again. NAME names the
# filtered copy in the objects folder. The repair otherwise refuses to start on the nets that the
# step left without parasitics (EST-0104), and a net whose pins changed would be timed on its old
# wires (STA-1651)
proc read_back_parasitics {block before name} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set changed_nets [nets_with_new_pins $block $before]
  set spef $::env(OBJECTS_DIR)/$name.spef
  set left_out [spef_without $::env(ECO_SOURCE)/6_final.spef $spef $changed_nets]
  utl::info FLW 987 "eco: [dict size $changed_nets] nets with new pins timed on their global routes, $left_out left out of the extracted parasitics"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  global_route -start_incremental
}
