# timing ECO of the routed crossbar (make xbar-eco)

# margins of the repair, as at the bank; the slew repair keeps more room, since the long
# distribution nets that it buffers are timed on their global routes until they are routed, and
# so does the hold repair, as at the top, for the clock nets that the leaf steps change (also timed
# on their global routes) and for flat timing, which reads hold inside a partition a few ps worse
sf_xbar.ECO_SETUP_MARGIN = 20
sf_xbar.ECO_SIZE_MARGIN = 5
sf_xbar.ECO_HOLD_MARGIN = 10
sf_xbar.ECO_SLEW_MARGIN = 10

# flavour swaps and the setup repair see scan enable low, as sign-off's functional mode holds
# it; the hold repair sees it free, for the shift paths
sf_xbar.ECO_SETUP_CASE_ANALYSIS = scan_en 0

# the crossbar holds no SRAM, so there is no clock chain to shorten and no SRAM edge to keep free
sf_xbar.ECO_CHAIN_SETUP_FLOOR = 0
sf_xbar.ECO_EDGE_STRIP = 0
sf_xbar.ECO_KEEP_OUT =

# the crossbar's own steps: the cell at the keep-out marker, the unbuffered scan input,
# the registers far from their leaves and the leaves over the slew limit, and more flavour
# swaps after them
sf_xbar.ECO_TCL = $(CURDIR)/flow/sf_xbar/eco_keepout.tcl $(CURDIR)/flow/sf_xbar/eco_ports.tcl \
  $(CURDIR)/flow/sf_xbar/eco_clock.tcl $(CURDIR)/flow/sf_xbar/eco_repair.tcl

# setup is repaired by flavour swaps alone, which keep every wire: they take the paths within
# the 20 ps margin to SLVT (setup -131.9 to -79.8 ps on xbar-route-2's extracted wires, 194
# endpoints left, in an own timing run), up to the SLVT limit of scripts/slvt.mk, where they
# stop and leave the remaining misses. Sizing and buffering for setup send each changed cell's
# nets to the router: 600 moves (xbar-eco-5, 2,602 nets) and a bound of 300 iterations,
# whose last pass resized 308 cells more (xbar-eco-6, 2,321 nets), left more than the router
# closes in a working session
sf_xbar.ECO_SETUP_MOVES = 0

# route sessions as at the bank, on 8 threads
sf_xbar.ECO_CORES = 8
sf_xbar.ECO_ROUTE_PASSES = 16
sf_xbar.ECO_ROUTE_ATTEMPTS = 3
