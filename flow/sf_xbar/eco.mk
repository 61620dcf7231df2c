# timing ECO of the routed crossbar (make xbar-eco)

# margins of the repair, as at the bank; the slew repair keeps more room, since the long
# distribution nets that it buffers are timed on their global routes until they are routed
sf_xbar.ECO_SETUP_MARGIN = 20
sf_xbar.ECO_SIZE_MARGIN = 5
sf_xbar.ECO_HOLD_MARGIN = 6
sf_xbar.ECO_SLEW_MARGIN = 10

# the crossbar holds no SRAM, so there is no clock chain to shorten and no SRAM edge to keep free
sf_xbar.ECO_CHAIN_SETUP_FLOOR = 0
sf_xbar.ECO_EDGE_STRIP = 0
sf_xbar.ECO_KEEP_OUT =

# the crossbar's own steps: the cell at the keep-out marker, the unbuffered scan input,
# the clock leaves over the slew limit, and a bound on the repair
sf_xbar.ECO_TCL = $(CURDIR)/flow/sf_xbar/eco_keepout.tcl $(CURDIR)/flow/sf_xbar/eco_ports.tcl \
  $(CURDIR)/flow/sf_xbar/eco_clock.tcl $(CURDIR)/flow/sf_xbar/eco_repair.tcl

# route sessions as at the bank
sf_xbar.ECO_ROUTE_PASSES = 16
sf_xbar.ECO_ROUTE_ATTEMPTS = 3
