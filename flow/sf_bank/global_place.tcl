# ahead of global placement: the channel mouth buffers, then the fence's members
source $::env(FLOW_ROOT)/sf_bank/channel_feed.tcl
source $::env(FLOW_ROOT)/sf_bank/open_side.tcl
