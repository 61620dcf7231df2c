# openroad -exit scripts/resolve_sdc.tcl with SDC_IN, SDC_OUT, SDC_DB, SDC_SPEF and SDC_LIBS set
# writes SDC_IN with its sourced files resolved: a project file is copied in, and the sign-off's
# clock arrival procedures are replaced by what they return on this layout
foreach name {SDC_IN SDC_OUT SDC_DB SDC_SPEF SDC_LIBS} {
  if {![info exists ::env($name)]} {
    error "resolve sdc: $name is not set"
  }
}
foreach file [concat $::env(SDC_LIBS) [list $::env(SDC_DB) $::env(SDC_SPEF) $::env(SDC_IN)]] {
  if {![file readable $file]} {
    error "resolve sdc: $file is missing"
  }
}

foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

# the procedures are defined where read_sdc sourced them
proc arrival_call {command clock} {
  foreach scope {:: ::sta::} {
    if {[info commands ${scope}$command] ne ""} {
      return [${scope}$command $clock]
    }
  }
  error "resolve sdc: $command is not defined after reading $::env(SDC_IN)"
}

# at_mean_arrival also propagates every clock on a built tree, which the copy then does itself
set ::propagated 0
proc resolved {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      set sourced [subst $sourced]
      if {[string match /opt/signoff/* $sourced]} {
        continue
      }
      lappend lines "# from $sourced" {*}[resolved $sourced]
      continue
    }
    while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line call clock]} {
      set words {}
      foreach {option value} [arrival_call at_mean_arrival $clock] {
        if {$option eq "-reference_pin"} {
          set value "\[get_pins {[get_full_name $value]}\]"
        }
        lappend words $option $value
      }
      set line [string map [list $call "\[list [join $words]\]"] $line]
      if {!$::propagated} {
        lappend lines "set_propagated_clock \[all_clocks\]"
        set ::propagated 1
      }
    }
    while {[regexp {\[mean_clock_arrival\s+(\w+)\]} $line call clock]} {
      set line [string map [list $call [format %.1f [arrival_call mean_clock_arrival $clock]]] $line]
    }
    lappend lines $line
  }
  return $lines
}

set lines [resolved $::env(SDC_IN)]
set out [open $::env(SDC_OUT) w]
puts $out "# [file tail $::env(SDC_IN)] of [[ord::get_db_block] getName], with the reference register taken from\
  [file tail $::env(SDC_DB)] and [file tail $::env(SDC_SPEF)] by scripts/resolve_sdc.tcl"
puts $out [join $lines \n]
close $out
puts "resolve sdc: $::env(SDC_OUT) written"
