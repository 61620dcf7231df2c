# usage: tclsh scan_shift_trace.tcl LEVEL OUTPUT_DIR CELL_MODELS NETLIST...

lassign $argv level output_dir models
set netlists [lrange $argv 3 end]
set errors {}

proc fail {message} {
  lappend ::errors $message
  puts stderr "scan trace: $message"
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# escaped identifiers end at white space, and the netlist reuses a name with and without the escape
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc statements {text} {
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  return [split $text ";"]
}

# bits of a declared name, most significant first
proc declared_bits {name range} {
  if {$range eq ""} {
    return [list $name]
  }
  lassign [split [string trim $range {[]}] :] msb lsb
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# bits of a connection expression, most significant first
proc expression_bits {module expression} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[expression_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^[0-9]+'[bhd]} $expression]} {
    return [list "constant:$expression"]
  }
  if {[string index $expression 0] ne "\\"
      && [regexp {^([^\[]+)(\[[0-9]+:[0-9]+\])$} $expression -> name range]} {
    return [declared_bits $name $range]
  }
  set name [net_name $expression]
  if {[dict exists $::width $module $name]} {
    return [dict get $::width $module $name]
  }
  return [list $name]
}

# port directions of the cell models
set direction [dict create]
set module ""
foreach line [split [read_text $models] \n] {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s*(\[[0-9:]+\])?\s*([^;]+);} $line -> kind range names]} {
    foreach name [split $names ,] {
      dict set direction $module [string trim $name] $kind
      dict set ::port_bits $module [string trim $name] [declared_bits [string trim $name] $range]
    }
  }
}

# netlists: ports, bus widths, instances and assignments of every module
set width [dict create]
set modules [dict create]
foreach path $netlists {
  set module ""
  set texts($path) {}
  foreach statement [statements [read_text $path]] {
    lappend texts($path) [list $module $statement]
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
      set module ""
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
    }
    if {[regexp {^module\s+(\S+?)\s*\(} $statement -> module]} {
      dict set modules $module ports {}
      dict set modules $module instances {}
      set assigns($module) {}
      continue
    }
    if {$module eq ""} {
      fail "$path: text outside a module: [string range $statement 0 60]"
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s*(\[[0-9]+:[0-9]+\])?\s*(.+)$} $statement -> kind range names]} {
      foreach name [split $names ,] {
        set name [net_name $name]
        set bits [declared_bits $name $range]
        dict set width $module $name $bits
        if {$kind ne "wire"} {
          dict set direction $module $name $kind
          dict set ::port_bits $module $name $bits
          foreach bit $bits {
            dict set modules $module ports $bit $kind
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s} $statement]} {
      set equal [string first = $statement]
      set left [string trim [string range $statement 6 [expr {$equal - 1}]]]
      set right [string trim [string range $statement [expr {$equal + 1}] end]]
      lappend assigns($module) [list $left $right]
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      set name [net_name $name]
      set pins {}
      foreach {all pin expression} [regexp -all -inline {\.(\w+|\\\S+\s)\s*\(((?:[^()\\]|\\\S+\s)*)\)} $body] {
        dict set pins [net_name $pin] $expression
      }
      dict set modules $module instances $name [list $master $pins]
      continue
    }
    fail "$path: statement not understood: [string range $statement 0 60]"
  }
}

if {![dict exists $modules $level]} {
  fail "no module $level in the netlist"
  exit 1
}

proc is_flop {master} { regexp {^(DFF|SDF)} $master }
proc is_scan_flop {master} { regexp {^SDF} $master }
proc is_buffer {master} { regexp {^(BUF|HB)[^_]*_ASAP7} $master }
proc is_inverter {master} { regexp {^INV[^_]*_ASAP7} $master }

# one net per alias group
proc find {module net} {
  while {[info exists ::alias($module,$net)]} {
    set net $::alias($module,$net)
  }
  return $net
}

dict for {module body} $modules {
  foreach pair $assigns($module) {
    lassign $pair left right
    foreach a [expression_bits $module $left] b [expression_bits $module $right] {
      if {$a eq "" || $b eq ""} {
        fail "$module: assignment of unequal widths ($left = $right)"
        break
      }
      set a [find $module $a]
      set b [find $module $b]
      if {$a ne $b} {
        set alias($module,$a) $b
      }
    }
  }
  dict for {name instance} [dict get $body instances] {
    lassign $instance master pins
    if {![dict exists $direction $master]} {
      fail "$module: no model or netlist for $master ($name)"
      continue
    }
    dict for {pin expression} $pins {
      if {[dict exists $direction $master $pin]} {
        set pin_bits [dict get $::port_bits $master $pin]
        set pin_direction [dict get $direction $master $pin]
      } elseif {[regexp {^(.+)\[[0-9]+\]$} $pin -> bus] && [dict exists $direction $master $bus]
                && $pin in [dict get $::port_bits $master $bus]} {
        set pin_bits [list $pin]
        set pin_direction [dict get $direction $master $bus]
      } else {
        fail "$module: $master has no pin $pin ($name)"
        continue
      }
      set net_bits [expression_bits $module $expression]
      if {[llength $net_bits] && [llength $net_bits] != [llength $pin_bits]} {
        fail "$module: $name.$pin has [llength $pin_bits] bits and is given [llength $net_bits]"
        continue
      }
      foreach pin_bit $pin_bits net $net_bits {
        set net [find $module $net]
        set connection($module,$name,$pin_bit) $net
        if {$pin_direction eq "input"} {
          lappend loads($module,$net) [list $name $pin_bit]
        } else {
          set driver($module,$net) $name
        }
      }
    }
  }
  dict for {port kind} [dict get $body ports] {
    if {$kind eq "output"} {
      set outputs($module,[find $module $port]) $port
    }
  }
}

proc scan_ports {module prefix} {
  set ports {}
  dict for {port kind} [dict get $::modules $module ports] {
    if {$port eq $prefix} {
      dict set ports 0 $port
    } elseif {[regexp "^${prefix}\\\[(\[0-9\]+)\\\]$" $port -> index]} {
      dict set ports $index $port
    }
  }
  return $ports
}

proc master_of {module instance} {
  lindex [dict get $::modules $module instances $instance] 0
}

proc connection {module instance pin} {
  if {[info exists ::connection($module,$instance,$pin)]} {
    return $::connection($module,$instance,$pin)
  }
  return ""
}

# the next stage of a chain: scan inputs and ports reached from a net through buffers and inverters
proc next_stages {module net} {
  set stages {}
  set queue [list [list $net 0 {}]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inversions path
    if {[info exists ::outputs($module,$net)] && [regexp {^scan_out(\[[0-9]+\])?$} $::outputs($module,$net)]} {
      lappend stages [list port $::outputs($module,$net) $inversions $path]
    }
    if {![info exists ::loads($module,$net)]} {
      continue
    }
    foreach load $::loads($module,$net) {
      lassign $load instance pin
      set master [master_of $module $instance]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend stages [list flop $instance $inversions $path]
      } elseif {([is_buffer $master] || [is_inverter $master]) && $pin eq "A"} {
        set output [connection $module $instance Y]
        if {$output ne "" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend queue [list $output [expr {$inversions + [is_inverter $master]}] [concat $path [list $instance]]]
        }
      } elseif {[dict exists $::modules $master] && [regexp {^scan_in(\[[0-9]+\])?$} $pin]} {
        lappend stages [list partition "$instance $pin" $inversions $path]
      }
    }
  }
  return $stages
}

# every chain of a module: scan_in port, scan_out port, flops, inverting stages, status
proc trace_module {module} {
  if {[dict exists $::traces $module]} {
    return [dict get $::traces $module]
  }
  set inputs [scan_ports $module scan_in]
  set outputs [scan_ports $module scan_out]
  set chains {}
  set visited [dict create]
  set used_partitions [dict create]
  if {[dict size $inputs] == 0} {
    fail "$module: no scan_in port"
  }
  set indices [lsort -integer [dict keys $inputs]]
  if {[lindex $indices end] != [llength $indices] - 1 || [dict size $outputs] != [dict size $inputs]} {
    fail "$module: scan_in indices $indices and [dict size $outputs] scan_out ports"
  }
  foreach index [lsort -integer [dict keys $inputs]] {
    set scan_in [dict get $inputs $index]
    set net [find $module $scan_in]
    set length 0
    set inversions 0
    set end ""
    set status ok
    set repeaters 0
    while {1} {
      set stages [next_stages $module $net]
      if {[llength $stages] == 0} {
        set status "ends at net $net"
        break
      }
      if {[llength $stages] > 1} {
        set status "forks at net $net to [join [lmap stage $stages {lindex $stage 1}] {, }]"
        break
      }
      lassign [lindex $stages 0] kind target path_inversions path
      incr inversions $path_inversions
      incr repeaters [llength $path]
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $visited $target]} {
          set status "loops back to $target"
          break
        }
        dict set visited $target $index
        incr length
        set output_pin [expr {[connection $module $target QN] ne "" ? "QN" : "Q"}]
        if {$output_pin eq "QN"} {
          incr inversions
        }
        set net [connection $module $target $output_pin]
        if {$net eq ""} {
          set status "$target drives nothing"
          break
        }
        continue
      }
      lassign $target instance pin
      if {[dict exists $used_partitions "$instance $pin"]} {
        set status "enters $instance.$pin twice"
        break
      }
      dict set used_partitions "$instance $pin" $index
      set master [master_of $module $instance]
      set inner [lsearch -exact -inline -index 0 [dict get [trace_module $master] chains] $pin]
      if {$inner eq ""} {
        set status "$instance.$pin starts no chain of $master"
        break
      }
      lassign $inner inner_in inner_out inner_length inner_inversions inner_repeaters inner_status
      incr length $inner_length
      incr inversions $inner_inversions
      incr repeaters $inner_repeaters
      if {$inner_status ne "ok"} {
        set status "$instance: $inner_status"
        break
      }
      set net [connection $module $instance $inner_out]
      if {$net eq ""} {
        set status "$instance.$inner_out is open"
        break
      }
    }
    if {$status eq "ok" && (![dict exists $outputs $index] || $end ne [dict get $outputs $index])} {
      set status "ends at $end"
    }
    lappend chains [list $scan_in $end $length $inversions $repeaters $status]
  }

  # flops, and chains of the partitions below, that no chain reaches
  set flops 0
  set unchained {}
  dict for {instance value} [dict get $::modules $module instances] {
    set master [lindex $value 0]
    if {[is_flop $master]} {
      incr flops
      if {![dict exists $visited $instance]} {
        lappend unchained "$instance ($master)"
      }
    } elseif {[dict exists $::modules $master]} {
      set inner [trace_module $master]
      incr flops [dict get $inner flops]
      foreach chain [dict get $inner chains] {
        lassign $chain inner_in inner_out inner_length
        if {![dict exists $used_partitions "$instance $inner_in"]} {
          lappend unchained "$inner_length flops of $instance from $inner_in"
        }
      }
      foreach item [dict get $inner unchained] {
        lappend unchained "$instance/$item"
      }
    }
  }
  set trace [dict create chains $chains flops $flops unchained $unchained]
  dict set ::traces $module $trace
  return $trace
}

set traces [dict create]
set trace [trace_module $level]
set chains [dict get $trace chains]

file mkdir $output_dir
set table [open [file join $output_dir chains.tsv] w]
puts $table "chain\tscan_in\tscan_out\tflops\tinversions\trepeaters\tstatus"
set index 0
foreach chain $chains {
  lassign $chain scan_in scan_out length inversions repeaters status
  puts $table [join [list $index $scan_in [expr {$scan_out eq "" ? "-" : $scan_out}] $length $inversions $repeaters $status] \t]
  if {$status ne "ok"} {
    fail "chain $index from $scan_in: $status"
  }
  incr index
}
close $table

set unchained [dict get $trace unchained]
set channel [open [file join $output_dir unchained.txt] w]
if {[llength $unchained]} {
  puts $channel [join $unchained \n]
}
close $channel
if {[llength $unchained]} {
  fail "[llength $unchained] flops or partition chains on no chain, first: [lindex $unchained 0]"
}
set chained 0
foreach chain $chains {
  incr chained [lindex $chain 2]
}
puts "scan trace: $level has [llength $chains] chains, $chained of [dict get $trace flops] flops chained"

# testbench parameters; a chain that was not traced to its end is still shifted, with no expected length
set lengths [lmap chain $chains {expr {[lindex $chain 5] eq "ok" ? [lindex $chain 2] : -1}}]
set inverted [lmap chain $chains {expr {[lindex $chain 3] % 2}}]
set longest [tcl::mathfunc::max 0 {*}[lmap chain $chains {lindex $chain 2}]]
set channel [open [file join $output_dir scan_shift_chains.svh] w]
puts $channel "localparam int CHAINS = [llength $chains];"
puts $channel "localparam int LONGEST = $longest;"
puts $channel "function automatic int chain_length(int chain);"
puts $channel "  case (chain)"
foreach length $lengths index [lsearch -all $lengths *] {
  puts $channel "    $index: return $length;"
}
puts $channel "    default: return -1;"
puts $channel "  endcase"
puts $channel "endfunction"
puts $channel "function automatic bit chain_inverted(int chain);"
puts $channel "  case (chain)"
foreach value $inverted index [lsearch -all $inverted *] {
  puts $channel "    $index: return $value;"
}
puts $channel "    default: return 0;"
puts $channel "  endcase"
puts $channel "endfunction"
close $channel

# the level's ports: scan ports to the testbench, other inputs held low
set channel [open [file join $output_dir scan_shift_dut.svh] w]
set connections {}
dict for {name kind} [dict get $direction $level] {
  set bits [dict get $::port_bits $level $name]
  switch -regexp -- $name {
    {^clk$} { lappend connections "    .clk(clk)" }
    {^rst_n$} { lappend connections "    .rst_n(rst_n)" }
    {^scan_en$} { lappend connections "    .scan_en(scan_en)" }
    {^scan_in$} -
    {^scan_out$} {
      set indices [lmap bit $bits {expr {[regexp {\[([0-9]+)\]$} $bit -> i] ? $i : 0}}]
      set msb [tcl::mathfunc::max {*}$indices]
      set lsb [tcl::mathfunc::min {*}$indices]
      lappend connections "    .$name\($name\[$msb:$lsb\])"
    }
    default {
      if {$kind eq "input"} {
        lappend connections "    .$name\('0)"
      } else {
        lappend connections "    .$name\()"
      }
    }
  }
}
puts $channel "$level dut (\n[join $connections ,\n]\n);"
close $channel

# shift cone: the cells that drive scan inputs, scan enables, clocks and scan outputs. Functional logic
# behind D and the clock gates' enables is left out, since scan_en selects SI and opens every gate in shift.
proc cone_inputs {module instance} {
  set master [master_of $module $instance]
  if {[is_flop $master]} {
    set pins {SI SE CLK}
  } elseif {[regexp {^ICG} $master]} {
    set pins {SE CLK}
  } elseif {[dict exists $::modules $master]} {
    set pins [lsearch -all -inline -regexp [dict keys [dict get $::port_bits $master]] {^(scan_in|scan_en|clk)$}]
    set pins [concat {*}[lmap pin $pins {dict get $::port_bits $master $pin}]]
  } else {
    set pins [lmap {pin kind} [dict get $::direction $master] {expr {$kind eq "input" ? $pin : [continue]}}]
  }
  lmap pin $pins {connection $module $instance $pin}
}

foreach path $netlists {
  set kept [dict create]
  foreach module [lsort -unique [lmap item $texts($path) {lindex $item 0}]] {
    if {$module eq ""} {
      continue
    }
    set queue {}
    dict for {name value} [dict get $modules $module instances] {
      if {[is_flop [lindex $value 0]] || [regexp {^ICG} [lindex $value 0]]
          || [dict exists $modules [lindex $value 0]]} {
        dict set kept $module,$name 1
        lappend queue {*}[cone_inputs $module $name]
      }
    }
    dict for {port kind} [dict get $modules $module ports] {
      if {[regexp {^scan_out(\[[0-9]+\])?$} $port]} {
        lappend queue [find $module $port]
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {![info exists driver($module,$net)] || [dict exists $kept $module,$driver($module,$net)]} {
        continue
      }
      dict set kept $module,$driver($module,$net) 1
      lappend queue {*}[cone_inputs $module $driver($module,$net)]
    }
  }
  set channel [open [file join $output_dir shift_[file tail $path]] w]
  set count 0
  set texts($path) [lrange $texts($path) 0 end-1]
  foreach item $texts($path) {
    lassign $item module statement
    set trimmed [string trim $statement]
    if {$module ne "" && [regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\(} $trimmed -> master name]
        && ![regexp {^(module|input|output|inout|wire|assign)$} $master]
        && ![dict exists $kept $module,[net_name $name]]} {
      incr count
      continue
    }
    puts -nonewline $channel "$statement;"
  }
  puts $channel "\nendmodule"
  close $channel
  puts "scan trace: [file tail $path] shift cone leaves out $count cells"
}

exit [expr {[llength $errors] > 0}]
