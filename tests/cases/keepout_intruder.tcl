# a crossbar database with one cell moved into the sensor keep-out, which check_floorplan must refuse
# openroad -no_init -exit tests/cases/keepout_intruder.tcl with INTRUDER_FROM and INTRUDER_TO
read_db $::env(INTRUDER_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  puts "no keep-out blockage in $::env(INTRUDER_FROM)"
  exit 1
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    break
  }
}
set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$inst setLocation $x $y
puts "moved [$inst getName] to [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
write_db $::env(INTRUDER_TO)
