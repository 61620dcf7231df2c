read_db $::env(SCAN_SHIFT_ODB)

# physical-only cells carry no logic
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan netlist: [$block getName], $dropped fill, tap and decap cells dropped"

write_verilog $::env(SCAN_SHIFT_NETLIST)
