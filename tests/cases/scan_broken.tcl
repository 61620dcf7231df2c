# usage: tclsh scan_broken.tcl si|se NETLIST BROKEN_NETLIST
# si: swaps the SI connections of two scan flops, the first in the netlist and the one halfway down
# se: ties the scan enable of the flop halfway down low
lassign $argv mode source target

set channel [open $source r]
set text [read $channel]
close $channel

proc scan_flops {text pin} {
  regexp -all -inline -indices "\\m(SDFH\\w+)\\s+(\\\\\\S+\\s|\\S+)\\s*\\(\[^;\]*?\\.$pin\\((\[^)\]*)\\)" $text
}

proc field {text flop index} {
  string trim [string range $text {*}[lindex $flop $index]]
}

switch -- $mode {
  si {
    set flops [scan_flops $text SI]
    set count [expr {[llength $flops] / 4}]
    if {$count < 2} {
      puts stderr "scan broken: fewer than two scan flops in $source"
      exit 1
    }
    set first [lrange $flops 0 3]
    set second [lrange $flops [expr {4 * ($count / 2)}] [expr {4 * ($count / 2) + 3}]]
    lassign [lindex $first 3] first_start first_end
    lassign [lindex $second 3] second_start second_end
    set first_net [field $text $first 3]
    set second_net [field $text $second 3]
    set first_name [field $text $first 2]
    set second_name [field $text $second 2]

    # the later connection is replaced first, so that the earlier indices stay valid
    set text [string replace $text $second_start $second_end $first_net]
    set text [string replace $text $first_start $first_end $second_net]
    puts "scan broken: SI of $first_name ($first_net) and $second_name ($second_net) swapped"
  }
  se {
    set flops [scan_flops $text SE]
    set count [expr {[llength $flops] / 4}]
    if {$count < 1} {
      puts stderr "scan broken: no scan flop in $source"
      exit 1
    }
    set flop [lrange $flops [expr {4 * ($count / 2)}] [expr {4 * ($count / 2) + 3}]]
    set net [field $text $flop 3]
    set text [string replace $text {*}[lindex $flop 3] "1'b0"]
    puts "scan broken: SE of [field $text $flop 2] ($net) tied low"
  }
  default {
    puts stderr "usage: tclsh scan_broken.tcl si|se NETLIST BROKEN_NETLIST"
    exit 2
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
