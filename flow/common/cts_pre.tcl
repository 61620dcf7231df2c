# the tree builder puts macros on a tree of their own, clocked well apart from the
# registers; their clock pins come off the net here and go onto the register tree after it
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match $::env(CTS_HELD_MACROS) [$master getName]]} continue
  set clock_pins {}
  foreach lib_pin [get_lib_pins -quiet */[$master getName]/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  foreach pin_name $clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"
