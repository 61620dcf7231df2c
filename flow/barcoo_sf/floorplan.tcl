set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sensor keep-out: no top cell and no top wire on M1 to M6
lassign $::env(KEEPOUT_CENTRE) centre_x centre_y
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set kx1 [expr {round(($::env(DIE_WIDTH) * $centre_x - $keepout_width / 2.0) * $dbu)}]
set ky1 [expr {round(($::env(DIE_HEIGHT) * $centre_y - $keepout_height / 2.0) * $dbu)}]
set kx2 [expr {$kx1 + round($keepout_width * $dbu)}]
set ky2 [expr {$ky1 + round($keepout_height * $dbu)}]
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $kx1 $ky1 $kx2 $ky2
}

# pin plan: ports 0 and 1 on the west edge and ports 2 and 3 on the east edge, in the band between
# the bank rows; interrupt, clock, reset and scan in the channel between the lower banks
proc port_pins {port} {
  set names {}
  foreach pattern [list req${port}_valid req${port}_flit* req${port}_credit rsp${port}_valid rsp${port}_flit* rsp${port}_credit] {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

lassign $::env(BANK_SIZE) bank_width bank_height
set band_low [expr {$bank_height + 1.0}]
set band_high [expr {$::env(DIE_HEIGHT) - $bank_height - 1.0}]
set band_middle [expr {($band_low + $band_high) / 2.0}]

set_io_pin_constraint -pin_names [port_pins 0] -region left:[expr {$band_middle + 0.5}]-$band_high -group -order
set_io_pin_constraint -pin_names [port_pins 1] -region left:$band_low-[expr {$band_middle - 0.5}] -group -order
set_io_pin_constraint -pin_names [port_pins 2] -region right:[expr {$band_middle + 0.5}]-$band_high -group -order
set_io_pin_constraint -pin_names [port_pins 3] -region right:$band_low-[expr {$band_middle - 0.5}] -group -order

set channel_west [expr {$bank_width + 1.0}]
set channel_east [expr {[lindex $::env(BANK_PLACES) 13] - 1.0}]
set south [concat err_irq clk rst_n scan_en [lsort -dictionary [lmap port [get_ports {scan_in* scan_out*}] {get_name $port}]]]
set_io_pin_constraint -pin_names $south -region bottom:$channel_west-$channel_east -group -order

place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance $::env(PORT_PIN_TRACKS) -min_distance_in_tracks

# the core is the die, so the rails of the first and last rows lie on the die's edge, half outside
# it, where the grid can't reach them: run top-route-3's VSS rail at y = 0 in the channel between
# the lower banks stayed unconnected (PSM-0069). Those two rows are left out
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
utl::info FLW 963 "floorplan: $edge_rows rows on the die's south and north edges left out"
