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
