# placement: the cells spread nearly evenly over the band, since the crossbar's wiring, not its
# cell area, sets its size. At 0.44, with the blocks below at 1.2 times their width free, the
# cells filled the band's sparse middle, where the crossing nets pass, and the flow's global
# route kept its overflow through two rounds of 30 extra iterations (xbar-dense-grt-1)
export PLACE_DENSITY = 0.50

# cells fixed through global placement: the registers of the bank links, the response ports and
# the relay outputs at their pins, each bank's grant logic in a block of GRANT_SPAN (um) next to
# them, and each response switch in a block of SWITCH_SPAN beside the band's midpoint; blocks
# leave GRANT_SPREAD of their cells' width free. The response and relay registers drive pins
# with budgets of 312 and 212 ps, which a placement that left them at the switches and tables
# missed by up to 116 ps (xbar-relay-place-10)
export BANK_LINK_PORTS = cmd_* port_rsp_valid* port_rsp_flit* offer_out_* failover_out_*
export GRANT_SPAN = 30
export SWITCH_SPAN = 16
export GRANT_SPREAD = 0.6
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/sf_xbar/port_registers.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)/sf_xbar/port_release.tcl

# setup repair after detailed placement
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/sf_xbar/place_repair.tcl
