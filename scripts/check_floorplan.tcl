# openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_LEVEL (sf_bank, sf_xbar or barcoo_sf) and CHECK_DB (a placed database);
# CHECK_FLOORPLAN_DB gives the database for utilization, by default 2_floorplan.odb beside CHECK_DB

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
set failures 0

proc pass {item detail} {
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

proc done {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: every item passed"
  exit 0
}

# plan per level
set plan [dict create \
  sf_bank   {utilization 0.53 layer M5 keepout 0} \
  sf_xbar   {utilization 0.50 layer M6 keepout 1} \
  barcoo_sf {utilization {} layer M7 keepout 1}]
set tolerance 0.02
if {![dict exists $plan $level]} {
  fail level "no plan for '$level'"
  done
}

# flow settings, as make reads them
proc level_settings {root level names} {
  set printer "settings:\n\t@:\n\$(foreach name,\$(NAMES),\$(info \$(name)=\$(\$(name))))\n"
  set text [exec make --no-print-directory -s -C $root -f flow/$level/config.mk -f - settings "NAMES=$names" << $printer]
  set settings {}
  foreach line [split $text \n] {
    if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}

set names {MAX_ROUTING_LAYER DIE_WIDTH DIE_HEIGHT KEEPOUT_CENTRE KEEPOUT_SIZE XBAR_ORIGIN BANK_PLACES CHANNEL_LIMIT SCAN_CHAINS SRAM_CHANNEL LOGIC_BAND}
if {[catch {level_settings $root $level $names} settings]} {
  fail settings "flow/$level/config.mk can't be read: $settings"
  done
}

# database
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail database "no database given in CHECK_DB, or it does not exist"
  done
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $level} {
  fail database "$::env(CHECK_DB) holds [$block getName], not $level"
  done
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# keep-out in this level's coordinates
set keepout {}
if {[dict get $plan $level keepout]} {
  lassign [dict get $settings KEEPOUT_CENTRE] centre_x centre_y
  lassign [dict get $settings KEEPOUT_SIZE] width height
  set x1 [expr {[dict get $settings DIE_WIDTH] * $centre_x - $width / 2.0}]
  set y1 [expr {[dict get $settings DIE_HEIGHT] * $centre_y - $height / 2.0}]
  if {$level eq "sf_xbar"} {
    lassign [dict get $settings XBAR_ORIGIN] origin_x origin_y
    set x1 [expr {$x1 - $origin_x}]
    set y1 [expr {$y1 - $origin_y}]
  }
  set keepout [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round(($x1 + $width) * $dbu)}] [expr {round(($y1 + $height) * $dbu)}]]
}

# utilization: cells, taps and macros over the core less the keep-out, at floorplan
proc utilization {block keepout} {
  set core [box [$block getCoreArea]]
  lassign $core cx1 cy1 cx2 cy2
  set area [expr {double($cx2 - $cx1) * ($cy2 - $cy1)}]
  if {[llength $keepout]} {
    lassign $keepout kx1 ky1 kx2 ky2
    set w [expr {max(0, min($cx2, $kx2) - max($cx1, $kx1))}]
    set h [expr {max(0, min($cy2, $ky2) - max($cy1, $ky1))}]
    set area [expr {$area - double($w) * $h}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $area}]
}

set target [dict get $plan $level utilization]
if {$target ne ""} {
  set floorplan_db [file join [file dirname $::env(CHECK_DB)] 2_floorplan.odb]
  if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
    set floorplan_db $::env(CHECK_FLOORPLAN_DB)
  }
  set measured_block $block
  set source $::env(CHECK_DB)
  if {[file exists $floorplan_db] && [file normalize $floorplan_db] ne [file normalize $::env(CHECK_DB)]} {
    set other [odb::dbDatabase_create]
    odb::read_db $other $floorplan_db
    set measured_block [[$other getChip] getBlock]
    set source $floorplan_db
  }
  set value [utilization $measured_block $keepout]
  set detail [format "%.3f against %.2f +/- %.2f (%s)" $value $target $tolerance [file tail $source]]
  if {abs($value - $target) <= $tolerance} {
    pass utilization $detail
  } else {
    fail utilization $detail
  }
}

# keep-out: blockages in place, and no cell or M1 to M6 shape inside
if {[llength $keepout]} {
  set item keepout
  set detail "[um [lindex $keepout 0]] [um [lindex $keepout 1]] [um [lindex $keepout 2]] [um [lindex $keepout 3]]"
  set problems {}

  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box [$blockage getBBox]] bx1 by1 bx2 by2
    lassign $keepout kx1 ky1 kx2 ky2
    if {![$blockage isSoft] && $bx1 <= $kx1 && $by1 <= $ky1 && $bx2 >= $kx2 && $by2 >= $ky2} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend problems "no hard placement blockage covers it"
  }

  set low_layers {M1 M2 M3 M4 M5 M6}
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    lassign [box $rect] bx1 by1 bx2 by2
    lassign $keepout kx1 ky1 kx2 ky2
    if {$bx1 <= $kx1 && $by1 <= $ky1 && $bx2 >= $kx2 && $by2 >= $ky2} {
      lappend obstructed [[$rect getTechLayer] getName]
    }
  }
  foreach layer $low_layers {
    if {$layer ni $obstructed} {
      lappend problems "no routing obstruction on $layer covers it"
    }
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[overlap [box [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    lappend problems "[llength $inside] cell(s) inside, first [lrange $inside 0 4]"
  }

  set shapes 0
  set routed 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers {}
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend layers [list [$layer getName] [box $sbox]]
          }
        } else {
          set layers [list [list [[$sbox getTechLayer] getName] [box $sbox]]]
        }
        foreach pair $layers {
          lassign $pair layer rect
          if {$layer in $low_layers && [overlap $rect $keepout]} {
            incr shapes
          }
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] in $low_layers && [overlap [box $pin_box] $keepout]} {
          incr shapes
        }
      }
    }
  }
  if {$shapes} {
    lappend problems "$shapes supply or pin shape(s) on M1 to M6 inside"
  }
  if {$routed} {
    lappend problems "$routed net(s) carry signal wiring, which this check does not read"
  }

  if {$level eq "barcoo_sf"} {
    set xbar [$block findInst u_xbar]
    lassign [dict get $settings XBAR_ORIGIN] origin_x origin_y
    if {$xbar eq "NULL"} {
      lappend problems "u_xbar is missing, so its own keep-out can't be lined up"
    } else {
      lassign [$xbar getLocation] x y
      if {abs($x - $origin_x * $dbu) > $dbu || abs($y - $origin_y * $dbu) > $dbu} {
        lappend problems "u_xbar at [um $x] [um $y], planned at $origin_x $origin_y, so its keep-out misses the die's"
      }
    }
  }

  if {[llength $problems]} {
    fail $item "$detail: [join $problems {; }]"
  } else {
    pass $item "$detail: blocked on M1 to M6, empty"
  }
}

# planned side of each pin
proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc planned_side {level name} {
  set base [regsub {\[\d+\]$} $name {}]
  set index [bus_index $name]
  switch $level {
    sf_bank {
      return south
    }
    sf_xbar {
      switch -regexp -matchvar match $base {
        {^port_req_flit$} { set port [expr {$index / 64}] }
        {^port_rsp_flit$} { set port [expr {$index / 40}] }
        {^port_(req|rsp)_(valid|credit)$} { set port $index }
        {^(cfg|err)_} { return west }
        {^(clk|rst_n|scan_en|scan_in|scan_out)$} { return south }
        {^(cmd|res)_} {
          return [expr {[bank_of $name] < 2 ? "north" : "south"}]
        }
        default { return "" }
      }
      return [expr {$port < 2 ? "west" : "east"}]
    }
    barcoo_sf {
      if {[regexp {^(req|rsp)([0-3])_} $base -> kind port]} {
        return [expr {$port < 2 ? "west" : "east"}]
      }
      if {$base in {err_irq clk rst_n scan_en scan_in scan_out}} {
        return south
      }
      return ""
    }
  }
}

# bank slice of a crossbar command or result bit
proc bank_of {name} {
  global block bus_widths
  if {![info exists bus_widths]} {
    set bus_widths {}
    foreach bterm [$block getBTerms] {
      dict incr bus_widths [regsub {\[\d+\]$} [$bterm getName] {}]
    }
  }
  set width [dict get $bus_widths [regsub {\[\d+\]$} $name {}]]
  return [expr {[bus_index $name] / max(1, $width / 4)}]
}

set horizontal {M2 M4 M6 M8}
set vertical {M1 M3 M5 M7 M9}
set die_box [box $die]
lassign $die_box dx1 dy1 dx2 dy2
set wrong {}
set unplanned {}
set unplaced {}
set high {}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend unplaced $name
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  lassign [box $pin_box] px1 py1 px2 py2
  set side ""
  if {$px1 <= $dx1} { set side west }
  if {$px2 >= $dx2} { set side east }
  if {$py1 <= $dy1} { set side south }
  if {$py2 >= $dy2} { set side north }
  set planned [planned_side $level $name]
  if {$planned eq ""} {
    lappend unplanned $name
  } elseif {$side ne $planned} {
    lappend wrong "$name on $side ($planned planned)"
  } elseif {($side in {west east} && $layer ni $horizontal) || ($side in {north south} && $layer ni $vertical)} {
    lappend wrong "$name on $layer, across the $side edge"
  }
  if {[[$pin_box getTechLayer] getRoutingLevel] > $max_level} {
    lappend high "$name on $layer"
  }
}
set problems {}
if {[llength $unplaced]} { lappend problems "[llength $unplaced] unplaced, first [lrange $unplaced 0 4]" }
if {[llength $unplanned]} { lappend problems "[llength $unplanned] without a planned side, first [lrange $unplanned 0 4]" }
if {[llength $wrong]} { lappend problems "[llength $wrong] off plan, first [lrange $wrong 0 4]" }

if {$level eq "sf_xbar"} {
  # bank interfaces within 70 um of the die's vertical centre line
  lassign [dict get $settings XBAR_ORIGIN] origin_x origin_y
  set centre [expr {[dict get $settings DIE_WIDTH] / 2.0 - $origin_x}]
  set far {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(cmd|res)_} [$bterm getName]] || ![llength [$bterm getBPins]]} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {abs($x - $centre) > 70.0} {
      lappend far [$bterm getName]
    }
  }
  if {[llength $far]} { lappend problems "[llength $far] bank pins over 70 um from the die centre" }
}
if {[llength $problems]} {
  fail pins [join $problems {; }]
} else {
  pass pins "[llength [$block getBTerms]] pins on their planned edges and layers"
}

# routing layer
set problems {}
if {$max_layer ne [dict get $plan $level layer]} {
  lappend problems "MAX_ROUTING_LAYER is $max_layer, planned [dict get $plan $level layer]"
}
if {[llength $high]} {
  lappend problems "[llength $high] pins above $max_layer, first [lrange $high 0 4]"
}
if {[llength $problems]} {
  fail layers [join $problems {; }]
} else {
  pass layers "signals up to $max_layer"
}

# macros
proc pin_side {orient} {
  # fakeram pins lie on its west edge
  return [expr {$orient in {R0 MX} ? "west" : "east"}]
}

if {$level eq "sf_bank"} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  # upright srams only, so that the read data pins at the foot of the pin edge face the band
  set channel [expr {round(([dict get $settings SRAM_CHANNEL] + 0.5) * $dbu)}]
  set band_top [expr {[[$block getCoreArea] yMin] + round([dict get $settings LOGIC_BAND] * $dbu)}]
  set problems {}
  foreach sram $srams {
    lassign [box [$sram getBBox]] ax1 ay1 ax2 ay2
    if {[$sram getOrient] ni {R0 MY}} {
      lappend problems "[$sram getName] is [$sram getOrient]"
    }
    if {$ay1 < $band_top} {
      lappend problems "[$sram getName] reaches into the logic band"
    }
    set side [pin_side [$sram getOrient]]
    set partner ""
    foreach other $srams {
      if {$other eq $sram} continue
      lassign [box [$other getBBox]] bx1 by1 bx2 by2
      if {$by1 >= $ay2 || $ay1 >= $by2} continue
      set other_side [pin_side [$other getOrient]]
      if {$side eq "east" && $other_side eq "west" && $bx1 >= $ax2 && $bx1 - $ax2 <= $channel} {
        set partner $other
      }
      if {$side eq "west" && $other_side eq "east" && $ax1 >= $bx2 && $ax1 - $bx2 <= $channel} {
        set partner $other
      }
    }
    # an odd last column faces the open side east of the block
    set open_east [expr {$side eq "east"}]
    foreach other $srams {
      if {$other eq $sram} continue
      lassign [box [$other getBBox]] bx1 by1 bx2 by2
      if {$by1 < $ay2 && $ay1 < $by2 && $bx1 >= $ax2} {
        set open_east 0
      }
    }
    if {$partner eq "" && !$open_east} {
      lappend problems "[$sram getName] ([$sram getOrient]) faces neither a partner across a channel nor the open side"
    }
  }
  if {![llength $srams]} {
    fail macros "no SRAM placed"
  } elseif {[llength $problems]} {
    fail macros "[llength $problems] problem(s): [lrange $problems 0 3]"
  } else {
    pass macros "[llength $srams] SRAMs upright above the band, in facing pairs or facing the open side"
  }
}

if {$level eq "barcoo_sf"} {
  set problems {}
  set planned_orient [dict create u_xbar R0]
  foreach {instance x y orient} [dict get $settings BANK_PLACES] {
    dict set planned_orient $instance $orient
  }
  dict for {instance orient} $planned_orient {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      lappend problems "$instance missing"
    } elseif {[$inst getOrient] ne $orient} {
      lappend problems "$instance is [$inst getOrient], planned $orient"
    } elseif {![string match FIRM [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
      lappend problems "$instance is [$inst getPlacementStatus], not fixed"
    }
  }
  if {[llength $problems]} {
    fail macros [join $problems {; }]
  } else {
    pass macros "partitions placed as planned: [dict keys $planned_orient]"
  }

  # channels between nearest facing partitions
  set limit [dict get $settings CHANNEL_LIMIT]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set wide {}
  set gaps {}
  foreach a $partitions {
    lassign [box [$a getBBox]] ax1 ay1 ax2 ay2
    foreach direction {east north} {
      set nearest ""
      foreach b $partitions {
        if {$a eq $b} continue
        lassign [box [$b getBBox]] bx1 by1 bx2 by2
        if {$direction eq "east" && $by1 < $ay2 && $ay1 < $by2 && $bx1 >= $ax2} {
          set gap [expr {$bx1 - $ax2}]
        } elseif {$direction eq "north" && $bx1 < $ax2 && $ax1 < $bx2 && $by1 >= $ay2} {
          set gap [expr {$by1 - $ay2}]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
          set nearest [list $b $gap]
        }
      }
      if {$nearest ne ""} {
        lassign $nearest b gap
        lappend gaps "[$a getName]-[$b getName] [um $gap]"
        if {$gap > $limit * $dbu} {
          lappend wide "[$a getName] to [$b getName] [um $gap] um"
        }
      }
    }
  }
  if {[llength $wide]} {
    fail channels "over $limit um: [join $wide {, }]"
  } else {
    pass channels [join $gaps {, }]
  }
}

# scan: every flop a scan flop, on a chain from scan_in to scan_out
proc is_flop {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc pass_through {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(BUF|INV|HB|DLL)} $name]}
}

# the next chain element reached from a net through buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[pass_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[string match SDF* [$master getName]]} {
    dict set flops [$inst getName] 0
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}

set problems {}
if {[llength $plain]} {
  lappend problems "[llength $plain] flop(s) without scan, first [lrange $plain 0 2]"
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> - index]} {
    lappend inputs [list [expr {$index eq "" ? 0 : $index}] $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set expected [dict get $settings SCAN_CHAINS]
if {$level eq "barcoo_sf"} {
  set expected [llength $inputs]
}
if {$expected eq "" || [llength $inputs] != $expected} {
  lappend problems "[llength $inputs] scan_in ports, SCAN_CHAINS is '$expected'"
}

set lengths {}
foreach pair $inputs {
  lassign $pair index bterm
  set name [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set blocks {}
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {![llength $loads]} {
      set end "reaches no scan flop or scan output after $length flops (not stitched)"
      break
    }
    if {[llength $loads] > 1} {
      set end "branches to [llength $loads] chain elements after $length flops"
      break
    }
    lassign [lindex $loads 0] kind what pin
    if {$kind eq "port"} {
      set end $what
      break
    }
    if {$kind eq "block"} {
      lappend blocks [$what getName]
      set net [output_net $what [string map {scan_in scan_out} $pin]]
      continue
    }
    set flop_name [$what getName]
    if {[dict get $flops $flop_name]} {
      set end "loops back at $flop_name"
      break
    }
    dict set flops $flop_name [expr {$index + 1}]
    incr length
    set net [output_net $what QN]
  }
  set wanted [string map {scan_in scan_out} $name]
  if {$end ne $wanted} {
    if {$end eq ""} {
      set end "stops after $length flops"
    }
    lappend problems "$name: $end, not at $wanted"
  }
  lappend lengths "$name $length[expr {[llength $blocks] ? " via $blocks" : ""}]"
}
set missed 0
dict for {flop chain} $flops {
  if {!$chain} {
    incr missed
  }
}
if {$missed} {
  lappend problems "$missed scan flop(s) on no chain"
}
if {[llength $problems]} {
  fail scan [join $problems {; }]
} else {
  pass scan "[dict size $flops] scan flops on [llength $inputs] chains: [join $lengths {, }]"
}

done
