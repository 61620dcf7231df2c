# the answer slots stand in a fence at the foot of the open side, above the answer pins
# their registers are found by name and the gates around them by their connections, since
# synthesis flattens the bank: a gate joins when all its loads are members or answer pins (a
# slot's input cone), or when its drivers are members, pins, or gates fed by pins alone, one
# at least a member (the shift muxes); a gate that also serves the band stays in the band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set open_side "NULL"
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [$core xMax]} {
    set open_side $blockage
  }
}
if {$open_side eq "NULL"} {
  return
}

set members {}
foreach inst [$block getInsts] {
  if {[string match g_port*.u_slots.* [$inst getName]]} {
    dict set members $inst 1
  }
}
set registers [dict size $members]

proc gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && [$inst getPlacementStatus] ne "FIRM"}]
}

proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# gates fed by pins alone, such as the decode of cmd_answer_take
set pin_side {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $pin_side $inst] || ![gate $inst]} continue
    set fed 1
    foreach driver [drivers $inst] {
      if {![dict exists $pin_side $driver]} {
        set fed 0
      }
    }
    if {$fed} {
      dict set pin_side $inst 1
      set changed 1
    }
  }
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || ![gate $inst]} continue
    set loads 0
    set loads_inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
          if {![dict exists $members [$other getInst]]} {
            set loads_inside 0
          }
        }
      }
      foreach bterm [$net getBTerms] {
        incr loads
        if {![string match res_answer_* [$bterm getName]]} {
          set loads_inside 0
        }
      }
    }
    set member_drivers 0
    set drivers_inside 1
    foreach driver [drivers $inst] {
      if {[dict exists $members $driver]} {
        incr member_drivers
      } elseif {![dict exists $pin_side $driver]} {
        set drivers_inside 0
      }
    }
    if {($loads && $loads_inside) || ($member_drivers && $drivers_inside)} {
      dict set members $inst 1
      set changed 1
    }
  }
}

# the head registers drive the answer pins with 262 ps of the cycle, so they and the gates
# that serve them alone stand in the fence's lowest rows, the rest of the slots above them;
# spread over the whole fence, heads stood up to 76 um above their pins (-47.7 ps at placement)
set heads {}
foreach inst [dict keys $members] {
  if {[regexp {\.u_slots\.(flit\\?\[[01]\\?\]|(full|two|size)\\?\[0\\?\])} [$inst getName]]} {
    dict set heads $inst 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $members] {
    if {[dict exists $heads $inst] || [[$inst getMaster] isSequential]} continue
    set loads 0
    set loads_inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
          if {![dict exists $heads [$other getInst]]} {
            set loads_inside 0
          }
        }
      }
      foreach bterm [$net getBTerms] {
        incr loads
      }
    }
    if {$loads && $loads_inside} {
      dict set heads $inst 1
      set changed 1
    }
  }
}

# fence: the full width of the open side, each part as high as its cells need at the fill below
proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}
set box [$open_side getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc strip_height {area width row_height} {
  set height [expr {$area / ($::env(OPEN_SIDE_FILL) * $width)}]
  return [expr {(int($height) / $row_height + 1) * $row_height}]
}
set rest {}
foreach inst [dict keys $members] {
  if {![dict exists $heads $inst]} {
    lappend rest $inst
  }
}
set heads_top [expr {[$box yMin] + [strip_height [cell_area [dict keys $heads]] [$box getDX] $row_height]}]
set fence_top [expr {min($heads_top + [strip_height [cell_area $rest] [$box getDX] $row_height], [$box yMax])}]
foreach {name bottom top insts} [list open_side_heads [$box yMin] $heads_top [dict keys $heads] open_side $heads_top $fence_top $rest] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
set area [cell_area [dict keys $members]]
utl::info FLW 945 [format "open side: %d registers and %d gates, %.1f um2, fence %.3f to %.3f um high, heads %d cells below %.3f um" \
  $registers [expr {[dict size $members] - $registers}] [expr {double($area) / $dbu / $dbu}] \
  [expr {double([$box yMin]) / $dbu}] [expr {double($fence_top) / $dbu}] [dict size $heads] [expr {double($heads_top) / $dbu}]]

# global placement counts every placement blockage inside the fence as well, which leaves the
# fence no room, so the channels and the open side above the fence are kept free by taking
# away their rows instead; rows and blockages, the latter above the fence only, are kept in
# properties of the block and put back ahead of the legalizer (channel_release.tcl)
set rows {}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set floor [expr {$blockage eq $open_side ? $fence_top : [$box yMin]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax]
        && [$row_box yMin] >= $floor && [$row_box yMax] <= [$box yMax]} {
      lappend rows [list [$row getName] {*}[$row getOrigin] \
        [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
    }
  }
  lappend blockages [list [$box xMin] $floor [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
odb::dbStringProperty_create $block channel_rows $rows
odb::dbStringProperty_create $block channel_blockages $blockages
utl::info FLW 946 "open side: [llength $rows] rows held back from global placement"
