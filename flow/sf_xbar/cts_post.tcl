source $::env(FLOW_ROOT)/sf_xbar/repair_limit.tcl

# most hold repairs are on scan inputs, where a delay cell serves better than a string of
# buffers; the platform's list of unused cells bars the delay cells, so they are freed here
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
utl::info FLW 964 "cts: delay cells $::env(HOLD_DELAY_CELLS) free for the hold repair"
source $::env(FLOW_ROOT)/common/cts_post.tcl
