export PLATFORM = asap7

# cell flavours: the first gives the flops, taps and clock buffers
export ASAP7_USE_VT ?= LVT SLVT

# fakeram views
export FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS += $(FAKERAM_LIB)

# corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB)

# wire parasitics before routing
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/common/rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS ?= 889

# scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/common/scan_stitch.tcl
export SCAN_EN_FREE = 1

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: macros hung on the register tree, then repair with the built tree
export PRE_CTS_TCL = $(FLOW_ROOT)/common/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/common/cts_post.tcl
export CTS_HELD_MACROS ?= fakeram*
export MACRO_CLOCK_BUFFER ?= BUFx6f_ASAP7_75t_L
export CONSTRAINTS_SDC ?= $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 10

# final report with straps on m8 and m9
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/common/layer_rc.tcl
