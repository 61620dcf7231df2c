# after the last route session of an ECO round: via keep-outs that a step of the round left in
# the database as obstructions on cut layers are taken off, so that the final database, its
# views and sign-off hold none of them; any other obstruction is an error
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "eco: an obstruction on [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}] is left in the routed database"
  }
  odb::dbObstruction_destroy $obstruction
  incr removed
}
utl::info FLW 996 "eco: $removed via keep-outs taken off"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
