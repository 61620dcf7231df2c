# openroad -exit scripts/pin_order.tcl with PIN_DB and PIN_CSV set, and PIN_RST for a summary by edge and link
# a link is the name's first word with its index (req0, cmd, res, mirror), which this pattern takes
set link_pattern {^[A-Za-z]+[0-9]*}

foreach name {PIN_DB PIN_CSV} {
  if {![info exists ::env($name)]} {
    error "pin order: $name is not set"
  }
}
if {![file readable $::env(PIN_DB)]} {
  error "pin order: $::env(PIN_DB) is missing"
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# each signal pin on the die edge nearest to its shape
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set layers {}
  set box NULL
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      set box $shape
    }
  }
  if {$box eq "NULL"} {
    error "pin order: $name has no pin shape"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    north [expr {[$die yMax] - $y}] \
    south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] \
    west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list [lsearch {north east south west} $edge] $edge [expr {$position / $dbu}] $name [string tolower [$bterm getIoType]] \
    [join [lsort -unique $layers] " "] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# north and south run west to east, east and west run south to north
set rows [lsort -integer -index 0 [lsort -real -index 2 $rows]]

set csv [open $::env(PIN_CSV) w]
puts $csv "name,direction,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row rank edge position name direction layer x y
  puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $csv
puts "pin order: [llength $rows] pins of [$block getName] in $::env(PIN_CSV)"

if {![info exists ::env(PIN_RST)] || $::env(PIN_RST) eq ""} {
  exit
}

# summary by edge and link, in the order of the first pin of each
set groups {}
foreach row $rows {
  lassign $row rank edge position name direction layer
  regexp $link_pattern $name link
  set key [list $edge $link]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 {} $position $position]
  }
  lassign [dict get $groups $key] count layers first last
  dict set groups $key [list [incr count] [lsort -unique [concat $layers $layer]] \
    [expr {min($first, $position)}] [expr {max($last, $position)}]]
}
set lines {}
dict for {key figures} $groups {
  lassign $key edge link
  lassign $figures count layers first last
  lappend lines [list $edge $link $count [join $layers " "] [format "%.1f to %.1f" $first $last]]
}
set heading {Edge Link Pins Layer {Span (um)}}
set widths {}
foreach column {0 1 2 3 4} {
  set width [string length [lindex $heading $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set rst [open $::env(PIN_RST) w]
puts $rst ".. written by scripts/pin_order.tcl from [file tail $::env(PIN_DB)] of [$block getName]"
puts $rst ""
puts $rst $rule
puts $rst [string trimright [join [lmap text $heading width $widths {format %-*s $width $text}] " "]]
puts $rst $rule
foreach line $lines {
  puts $rst [string trimright [join [lmap text $line width $widths {format %-*s $width $text}] " "]]
}
puts $rst $rule
close $rst
puts "pin order: summary in $::env(PIN_RST)"
