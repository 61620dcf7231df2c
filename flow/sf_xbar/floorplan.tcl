set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sensor keep-out, from the die's size, in the crossbar's coordinates
lassign $::env(KEEPOUT_CENTRE) centre_x centre_y
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
lassign $::env(XBAR_ORIGIN) origin_x origin_y
set keepout_x1 [expr {$::env(DIE_WIDTH) * $centre_x - $keepout_width / 2.0 - $origin_x}]
set keepout_y1 [expr {$::env(DIE_HEIGHT) * $centre_y - $keepout_height / 2.0 - $origin_y}]
set keepout_x2 [expr {$keepout_x1 + $keepout_width}]
set keepout_y2 [expr {$keepout_y1 + $keepout_height}]
set kx1 [expr {round($keepout_x1 * $dbu)}]
set ky1 [expr {round($keepout_y1 * $dbu)}]
set kx2 [expr {round($keepout_x2 * $dbu)}]
set ky2 [expr {round($keepout_y2 * $dbu)}]

odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $kx1 $ky1 $kx2 $ky2
}

# a soft ring keeps cells off the keep-out's edges, where every wire that passes it turns;
# with the arbiters beside it, global routing overflowed there once the hold buffers were in
set ring [expr {round($::env(KEEPOUT_RING) * $dbu)}]
set soft [odb::dbBlockage_create $block [expr {$kx1 - $ring}] [expr {$ky1 - $ring}] \
  [expr {$kx2 + $ring}] [expr {$ky2 + $ring}]]
$soft setSoft

# cut the rows that cross the keep-out, so that no rail or cell lands inside it; cells reach up
# to 22 nm past their row (gate cut, rails), so a row that starts within that of the keep-out is
# cut too
set reach [expr {round(0.03 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 - $reach || [$box yMin] >= $ky2 + $reach || [$box xMax] <= $kx1 - $reach || [$box xMin] >= $kx2 + $reach} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($kx1 - $reach - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + (($kx2 + $reach - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# pin plan
proc bus_slice {base slice slices} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name index] && $name eq $base} {
      lappend bits $index
    }
  }
  if {![llength $bits]} {
    return [list $base]
  }
  set width [expr {([tcl::mathfunc::max {*}$bits] + 1) / $slices}]
  set names {}
  for {set i [expr {$slice * $width}]} {$i < ($slice + 1) * $width} {incr i} {
    lappend names "${base}\[$i\]"
  }
  return $names
}

proc interface_pins {bases slice slices} {
  set names {}
  foreach base $bases {
    lappend names {*}[bus_slice $base $slice $slices]
  }
  return $names
}

proc place_group {region pins} {
  set_io_pin_constraint -pin_names $pins -region $region -group -order
}

# bank links by prefix: commands go to a bank, results and head answers come from it
proc port_bases {pattern} {
  set bases {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set base [regsub {\[\d+\]$} [$bterm getName] {}]
    if {[string match $pattern $base] && $base ni $bases} {
      lappend bases $base
    }
  }
  return [lsort $bases]
}
set command_signals [port_bases cmd_*]
set result_signals [port_bases res_*]
set request_signals {port_req_valid port_req_flit port_req_credit}
set response_signals {port_rsp_valid port_rsp_flit port_rsp_credit}
set cfg_signals {
  cfg_enable cfg_way_disable cfg_req_valid cfg_req_write cfg_req_index cfg_req_data cfg_rsp_valid cfg_rsp_data
}
set err_signals {
  err_valid err_kind err_bank err_row err_way err_corrected err_failover err_uncorrectable
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# bank interfaces face the bank's own pins across the channel, in the bank's pin order
proc bank_pins {signals bank} {
  set local {}
  foreach base $signals {
    set names [bus_slice $base $bank 4]
    if {[llength $names] == 1} {
      lappend local [list $base [lindex $names 0]]
      continue
    }
    set offset [expr {$bank * [llength $names]}]
    foreach name $names {
      regexp {\[(\d+)\]$} $name -> index
      lappend local [list "${base}\[[expr {$index - $offset}]\]" $name]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $local] {lindex $pair 1}]
}

lassign $::env(BANK_SIZE) bank_width bank_height
set bank_pins_placed [expr {[info exists ::env(BANK_PIN_PLACEMENT)] && [file exists $::env(BANK_PIN_PLACEMENT)]}]

# once the bank has placed its pins, put each crossbar pin straight across the channel from its bank pin
if {$bank_pins_placed} {
  set m5_grid [$block findTrackGrid [$tech findLayer M5]]
  set m5_origin [lindex [$m5_grid getGridX] 0]
  set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
  set bank_locations {}
  set stream [open $::env(BANK_PIN_PLACEMENT)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^place_pin -pin_name (\S+) .*-location \{(\S+) (\S+)\}} $line -> name x y]} {
      dict set bank_locations $name $x
    }
  }
  close $stream

  set moved 0
  foreach {instance bank_x bank_y orient} $::env(BANK_PLACES) {
    set bank [string index $instance end]
    set edge_y [expr {$bank < 2 ? $die_height : 0.0}]
    foreach signals [list $command_signals $result_signals] {
      foreach base $signals {
        set names [bus_slice $base $bank 4]
        set offset [expr {$bank * [llength $names]}]
        foreach name $names {
          regexp {\[(\d+)\]$} $name -> index
          set local [expr {[llength $names] == 1 ? $base : "${base}\[[expr {$index - $offset}]\]"}]
          if {![dict exists $bank_locations $local]} {
            continue
          }
          set x [dict get $bank_locations $local]
          set die_x [expr {$orient in {MY R180} ? $bank_x + $bank_width - $x : $bank_x + $x}]
          set track [expr {round((($die_x - $origin_x) * $dbu - $m5_origin) / double($m5_pitch))}]
          set xbar_x [expr {($m5_origin + $track * $m5_pitch) / double($dbu)}]
          place_pin -pin_name $name -layer M5 -location [list $xbar_x $edge_y] -force_to_die_boundary
          incr moved
        }
      }
    }
  }
  utl::info FLW 951 "pins: $moved bank interface pins placed across from the bank's own"
}

# until the bank has placed its pins, each interface takes the span that the plan gives the bank's own
if {!$bank_pins_placed} {
  foreach {instance bank_x bank_y orient} $::env(BANK_PLACES) {
    set bank [string index $instance end]
    set edge [expr {$bank < 2 ? "top" : "bottom"}]
    set mirrored [expr {$orient in {MY R180}}]
    foreach {signals span} [list $command_signals $::env(BANK_COMMAND_PINS) $result_signals $::env(BANK_RESULT_PINS)] {
      lassign $span from to
      if {$mirrored} {
        lassign [list [expr {$bank_x + $bank_width - $to}] [expr {$bank_x + $bank_width - $from}]] from to
      } else {
        lassign [list [expr {$bank_x + $from}] [expr {$bank_x + $to}]] from to
      }
      set pins [bank_pins $signals $bank]
      if {$mirrored} {
        set pins [lreverse $pins]
      }
      place_group $edge:[expr {$from - $origin_x}]-[expr {$to - $origin_x}] $pins
    }
  }
}

# Offer and failover payloads for the other side leave and come back through the top, which
# carries them over the banks on m6: those for an upper bank over the upper banks, from and to
# the top edge, and those for a lower bank on the bottom edge. They use the ends of each edge,
# beyond the bank interfaces, outputs toward the die's edge and inputs toward the arbiters.
# Offer slot port * 2 + bank / 2 and failover slot (source table) as in the RTL.
proc relay_pins {bases slots slices} {
  set names {}
  foreach base $bases {
    foreach slot $slots {
      lappend names {*}[bus_slice $base $slot $slices]
    }
  }
  return $names
}
set offer_out {offer_out_tag offer_out_opcode offer_out_source offer_out_txn}
set offer_in {offer_in_tag offer_in_opcode offer_in_source offer_in_txn}
set failover_out {failover_out_tag failover_out_opcode failover_out_source failover_out_port failover_out_txn failover_out_size}
set failover_in {failover_in_tag failover_in_opcode failover_in_source failover_in_port failover_in_txn failover_in_size}
set relay_end [expr {$::env(RELAY_SPAN) + 1.0}]
set relay_split [expr {$::env(RELAY_SPAN) / 2.0 + 1.0}]
set relay_east [expr {$die_width - $relay_end}]
set relay_east_split [expr {$die_width - $relay_split}]
foreach {edge west_offers east_offers west_table east_table} {top {0 2} {4 6} 0 1 bottom {1 3} {5 7} 2 3} {
  place_group $edge:1.0-$relay_split [relay_pins $offer_out $west_offers 8]
  place_group $edge:$relay_split-$relay_end [concat [relay_pins $offer_in $east_offers 8] \
    [relay_pins $failover_out $west_table 4] [relay_pins $failover_in $east_table 4]]
  place_group $edge:$relay_east_split-[expr {$die_width - 1.0}] [relay_pins $offer_out $east_offers 8]
  place_group $edge:$relay_east-$relay_east_split [concat [relay_pins $offer_in $west_offers 8] \
    [relay_pins $failover_out $east_table 4] [relay_pins $failover_in $west_table 4]]
}

# clock, reset and scan face the channel between the lower banks
set channel_west [expr {$bank_width - $origin_x}]
set channel_east [expr {[lindex $::env(BANK_PLACES) 5] - $origin_x}]
place_group bottom:[expr {$channel_west + 1.0}]-[expr {$channel_east - 1.0}] \
  {clk rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]}

# ports 0 and 1 with configuration and errors pass the keep-out in the strips above and below it
set strip_margin 1.0
set upper_strip left:[expr {$keepout_y2 + 0.5}]-[expr {$die_height - $strip_margin}]
place_group $upper_strip [interface_pins $request_signals 0 4]
place_group $upper_strip [interface_pins $response_signals 0 4]
place_group $upper_strip [interface_pins $cfg_signals 0 1]
set lower_strip left:$strip_margin-[expr {$keepout_y1 - 0.5}]
place_group $lower_strip [interface_pins $request_signals 1 4]
place_group $lower_strip [interface_pins $response_signals 1 4]
place_group $lower_strip [interface_pins $err_signals 0 1]

# ports 2 and 3 at the east end
set mid_height [expr {$die_height / 2.0}]
foreach {port region} [list 2 right:[expr {$mid_height + 0.5}]-[expr {$die_height - $strip_margin}] \
                            3 right:$strip_margin-[expr {$mid_height - 0.5}]] {
  place_group $region [interface_pins $request_signals $port 4]
  place_group $region [interface_pins $response_signals $port 4]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks
