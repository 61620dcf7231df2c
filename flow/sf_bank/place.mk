# slew repair at placement and after global routing keeps a margin, since the long nets round
# the srams come out slower once routed than the estimate has them
export SLEW_MARGIN = 15

# sram inputs shared by several channels are fed through a buffer at each channel's mouth
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/sf_bank/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)/sf_bank/channel_release.tcl
export CHANNEL_FEED_BUFFER = BUFx4f_ASAP7_75t_L

# the answer slots' fence on the open side is sized for its cells at this fill
export OPEN_SIDE_FILL = 0.40
