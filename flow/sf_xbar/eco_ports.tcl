# an input that reaches logic without a buffer gets one next to its pin; the flow's port
# buffering passed over scan_in[1]
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  set name input_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set outer [odb::dbNet_create $block ${name}_port]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $outer
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  incr port_buffers
  utl::info FLW 981 "eco: buffer $name on input [$bterm getName]"
}
