# a register that still launches a setup miss, or comes within the launch margin of one, after
# the flavour swaps, and whose own input has setup to spare, moves one level up its clock tree:
# its clock pin leaves the leaf net for the net that feeds the leaf buffer, so that it is clocked
# one buffer earlier, behind the same clock gate. All of bank-eco-11's misses (-19.1 ps at SS,
# 9 endpoints) start at read_tag[18], whose leaf buffer clocks it at 270.6 ps, 29.8 ps after the
# net above it (240.8 ps), while its own input meets setup by 701.6 ps. Its earliest hold paths
# (read_tag[16]/SI and u_match.match_tag[18]/D, +13.8 and +20.3 ps at FF) lose about as much,
# which the hold repair that follows makes good on those paths alone.
# The launch margin (ps) covers the gap between the ECO's timing of the changed nets on their
# global routes and sign-off's on the routed wires: after bank-eco-12's repair the ECO read
# +5.4 ps and sign-off -6.0 ps, all 3 misses from read_tag[7]
set skew_launch_margin 10
set skew_input_slack 100
set skew_distance [expr {20 * $dbu}]

# net_driver is the ECO script's own (the driving cell of a net, or "")
setup_case_analysis 1
# the launching registers and their slack are taken first, since each later path search frees
# the path ends of the one before (reading them after it crashed the timer); every launching
# register of an endpoint counts, not only its worst: in bank-eco-12, read_tag[18] hid
# read_tag[7] behind the same endpoints, and read_tag[7] launched the misses once read_tag[18]
# had moved
set starts [dict create]
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -sort_by_slack -slack_max $skew_launch_margin] {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} continue
  set name [[sta::sta_to_db_inst [$start instance]] getName]
  if {![dict exists $starts $name]} {
    dict set starts $name [$path_end slack]
  }
}
set skew_moves {}
dict for {name slack} $starts {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  set data [$inst findITerm D]
  if {$clock eq "NULL" || $data eq "NULL" || [$clock getNet] eq "NULL"} continue
  set leaf_buffer [net_driver [$clock getNet]]
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
  set parent [[$leaf_buffer findITerm A] getNet]
  set parent_driver [net_driver $parent]
  if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$parent_driver getLocation] px py
  if {abs($x - $px) + abs($y - $py) > $skew_distance} continue
  set input [lindex [sta::find_timing_paths -path_delay max -to [sta::find_pin $name/D] -group_path_count 1] 0]
  if {$input eq ""} continue
  set input_slack [$input slack]
  if {$input_slack * 1e12 < $skew_input_slack} continue
  lappend skew_moves [list $inst $parent $slack $input_slack]
}
setup_case_analysis 0

foreach move $skew_moves {
  lassign $move inst parent slack input_slack
  set clock [$inst findITerm CLK]
  set leaf [$clock getNet]
  $clock disconnect
  $clock connect $parent
  utl::info FLW 988 [format "eco: %s clocked from %s instead of %s (launches %.1f ps, input %.1f ps)" \
    [$inst getName] [$parent getName] [$leaf getName] [expr {$slack * 1e12}] [expr {$input_slack * 1e12}]]
}
utl::info FLW 989 "eco: [llength $skew_moves] registers clocked one level earlier"

# the edits leave the repair without parasitics on the changed nets (EST-0104): the changed leaf
# and parent nets keep their global route's estimate, every other net its extracted wires
source [file join [file dirname [info script]] ../../scripts/eco_spef.tcl]
read_back_parasitics $block $pins_before eco_skew
setup_case_analysis 1
report_worst_slack -max
setup_case_analysis 0
report_worst_slack -min
