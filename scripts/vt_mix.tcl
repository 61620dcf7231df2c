# cells by threshold flavour, as the requirements' Vt mix counts them: every standard cell with a
# signal pin, clock buffers and ties included; macros and partitions, and fill, decap and taps,
# which have supply pins only, are left out

proc physical_only {master} {
  if {[$master isFiller]} {
    return 1
  }
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# flavour by the kit's cell name ending
proc vt_flavour {name} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    return other
  }
  dict get {SL SLVT L LVT R RVT} $suffix
}

proc vt_counts {block} {
  set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    dict incr counts [vt_flavour [$master getName]]
  }
  return $counts
}

proc vt_total {counts} {
  tcl::mathop::+ {*}[dict values $counts]
}
