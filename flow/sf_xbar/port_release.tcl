# the port registers may be legalized and resized from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 958 "port registers: $released cells released"
