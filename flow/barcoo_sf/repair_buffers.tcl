# the top has about 2,300 cells of its own but some 1,500 port and partition inputs that need
# hold buffers, so the repair may add as many buffers as it has instances
if {![llength [info commands ::repair_timing_helper_stock]]} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock -max_buffer_percent 100 {*}$args
  }
}
