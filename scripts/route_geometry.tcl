# openroad -exit scripts/route_geometry.tcl with GEOMETRY_DB and GEOMETRY_OUT set: the routed length of every
# net in GEOMETRY_OUT.nets, and every placed instance's orientation and box in um in GEOMETRY_OUT.cells
read_db $::env(GEOMETRY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

suppress_message GRT 240
report_wire_length -net [get_nets *] -detailed_route -file $::env(GEOMETRY_OUT).nets

set file [open $::env(GEOMETRY_OUT).cells w]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isFiller]} {
    continue
  }
  set box [$instance getBBox]
  puts $file [list [$instance getName] [$instance getOrient] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
close $file
