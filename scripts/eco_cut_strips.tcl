# an ECO step of the last round: vias are kept out of a strip along each side edge of every SRAM
# on the cut layers below and above its pin layer (V3 and V4 for pins on M4). A via there puts its
# M4 enclosure within the spacing that the SRAM's wide M4 obstruction demands (72 nm, the
# technology's spacing to wide metal): bank-eco-11 to bank-eco-13 left their last markers next to
# way 9's pins, each from a via on the M5 tracks 8 and 56 nm off the edge, at a new spot in each
# route session. The router keeps a cut 34 nm from an obstruction on its layer, so a strip of
# ECO_CUT_STRIP (um) bars the vias whose centres lie within its width plus 46 nm of the edge.
# Each pin's own track stays open, to the cut spacing (ECO_CUT_HOLE, um) above and below the
# pin, since a via joined to the pin's M4 is the pin's own metal.
# The strips are block obstructions on the cut layers, kept in the database through the route
# sessions; eco_unblock.tcl takes them off after the last session.
proc eco_cut_strips {block dbu} {
  set tech [ord::get_db_tech]
  set strip [expr {round($::env(ECO_CUT_STRIP) * $dbu)}]
  set hole [expr {round($::env(ECO_CUT_HOLE) * $dbu)}]
  set count 0
  foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    set box [$ram getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      if {$edge == [$box xMin]} {
        set x0 [expr {$edge - $strip}]
        set x1 $edge
      } else {
        set x0 $edge
        set x1 [expr {$edge + $strip}]
      }
      # the open spans along the edge: the SRAM's height less each pin on this edge
      set holes {}
      foreach iterm [$ram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] < $edge - $strip || [$pin xMin] > $edge + $strip} continue
        lappend holes [list [expr {[$pin yMin] - $hole}] [expr {[$pin yMax] + $hole}]]
      }
      set spans {}
      set y [$box yMin]
      foreach span [lsort -integer -index 0 $holes] {
        lassign $span h0 h1
        if {$h0 > $y} {
          lappend spans [list $y $h0]
        }
        set y [expr {max($y, $h1)}]
      }
      if {$y < [$box yMax]} {
        lappend spans [list $y [$box yMax]]
      }
      foreach layer_name $::env(ECO_CUT_LAYERS) {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
          error "eco: $layer_name is no cut layer"
        }
        foreach span $spans {
          lassign $span y0 y1
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
          incr count
        }
      }
    }
  }
  utl::info FLW 995 "eco: $count via keep-outs along the SRAMs' side edges on $::env(ECO_CUT_LAYERS)"
}
eco_cut_strips $block $dbu
