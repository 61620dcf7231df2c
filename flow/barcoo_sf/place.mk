# placement: the reset registers fixed next to the crossbar's reset pin, and the mirror link's
# registers fixed beside the pins that they drive, before global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/barcoo_sf/place_fixed.tcl

export PLACE_DENSITY = 0.55
# The placer's bin grid is set to 256 by 256 bins (1.29 x 1.20 um). From the top's small cells it
# chose 512 by 512, and on that grid the top's global placement diverged near 35% overflow (GPL-0305)
# in each setting tried, since only 4% of the die is free, in strips and channels 3 to 8 um wide
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256
# timing-driven global placement stops in its rebuffering (RSZ-2008) on a port net that crosses the partitions
export GPL_TIMING_DRIVEN = 0

# slew repair at placement and after global routing keeps a margin: the configuration nets to all
# four banks and the scan nets across the crossbar came out of detailed routing at up to 0.40 ns at
# SS in run top-route-10, against 0.32
export SLEW_MARGIN = 30
