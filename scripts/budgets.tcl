# tclsh scripts/budgets.tcl OUT.csv flow/LEVEL/func.sdc ...
# the comment lines above each group of port delays are its derivation
if {$argc < 2} {
  puts stderr "usage: tclsh scripts/budgets.tcl OUT.csv SDC ..."
  exit 2
}
set rows {}
foreach sdc [lrange $argv 1 end] {
  if {![file readable $sdc]} {
    puts stderr "budgets: FAIL, $sdc is missing"
    exit 1
  }
  set level [file tail [file dirname $sdc]]
  set groups {}
  set comment {}
  set previous ""
  set clock ""
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    set line [string trim $line]

    # a new comment block starts the next group's derivation
    if {[regexp {^#\s*(.*)$} $line -> text]} {
      if {![string match #* $previous]} {
        set comment {}
      }
      lappend comment $text
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    } elseif {[regexp {^set\s+(\w+)\s+\[(?:get_ports|all_inputs|all_outputs)\s*(.*)\]$} $line -> name ports]} {
      dict set groups $name [string trim $ports "{} "]
    } elseif {[regexp {^set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+(.+)$} $line -> direction side delay target]} {
      if {[regexp {^\$(\w+)$} $target -> name]} {
        set interface $name
        set ports [dict get $groups $name]
      } elseif {[regexp {^\[get_ports\s+(.+)\]$} $target -> ports]} {
        set ports [string trim $ports "{} "]
        set interface $ports
      } else {
        puts stderr "budgets: FAIL, $sdc: unread target in '$line'"
        exit 1
      }
      set key [list $level $interface $direction]
      if {![dict exists $rows $key]} {
        dict set rows $key [dict create ports $ports clock $clock max "" min "" derivation [join $comment " "]]
      }
      dict set rows $key $side $delay
    }
    set previous $line
  }
  close $file
  if {![llength [dict filter $rows key [list $level *]]]} {
    puts stderr "budgets: FAIL, $sdc sets no port delay"
    exit 1
  }
}

proc quoted {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

set out [open [lindex $argv 0] w]
puts $out "level,interface,direction,ports,max_ps,min_ps,reference,derivation"
dict for {key row} $rows {
  lassign $key level interface direction
  set reference [expr {[dict get $row clock] eq "" ? "" : "[dict get $row clock] at the mean register arrival"}]
  puts $out [join [lmap field [list $level $interface $direction [dict get $row ports] [dict get $row max] \
    [dict get $row min] $reference [dict get $row derivation]] {quoted $field}] ,]
}
close $out
puts "budgets: [dict size $rows] groups in [lindex $argv 0]"
