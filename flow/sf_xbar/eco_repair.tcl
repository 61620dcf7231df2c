# more rounds of flavour swaps after the crossbar's other steps, ahead of the parasitics update
# below (with scan enable low, as ECO_SETUP_CASE_ANALYSIS holds it for all setup work)
set late_swaps [lindex [swap_setup_paths $::env(ECO_SETUP_MARGIN)] 0]
utl::info FLW 984 "eco: $late_swaps more flavour swaps for setup after the crossbar's steps"

# the steps above edit the database outside the repair, which then refuses to start on the
# nets they left without parasitics (EST-0104): their global routes are finished here and
# every net estimated again. The extracted parasitics are read back for the nets whose pins are
# unchanged; a net with new pins keeps its global route's estimate. Read back whole, the SPEF gave
# the split leaves' parent nets their old wires without the new buffers' pins (STA-1651): the
# repair met hold by 6.0 ps, and sign-off read -18.3 ps behind those nets (xbar-eco-7)
source [file join [file dirname [info script]] ../../scripts/eco_spef.tcl]
read_back_parasitics $block $pins_before eco_repair

# the route stopped on these two pins without access points in xbar-eco-7 and xbar-eco-8, about
# an hour into its first session, although their nets were untouched (DRT-1231); their nets
# lose their wires here and are routed from their guides in the first session, as the second
# session of both runs did
# (the database's names keep the escapes that the router's message shows)
foreach name {{g_bank\[1\].u_wot.g_entry\[0\].txn\[7\]$_DFF_P_/SE} {g_bank\[1\].u_wot.g_entry\[6\].data\[45\]$_DFF_P_/D}} {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $name is not in the crossbar"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 990 "eco: [$net getName] routed again for pin $name"
}
