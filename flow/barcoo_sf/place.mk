# placement: the reset registers fixed next to the crossbar's reset pin, and the mirror link's
# registers fenced beside the pins that they drive, before global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/barcoo_sf/place_fixed.tcl

# slew repair at placement and after global routing keeps a margin: the configuration nets to all
# four banks and the scan nets across the crossbar came out of detailed routing at up to 0.40 ns at
# SS in run top-route-10, against 0.32
export SLEW_MARGIN = 30
