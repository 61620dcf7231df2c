export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export DESIGN_NAME = sf_xbar
export DESIGN_NICKNAME = sf_xbar

include $(FLOW_ROOT)/common/platform.mk
include $(FLOW_ROOT)/barcoo_sf/plan.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, sf_pkg.sv sf_clock_gate.sv) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/sf_xbar*.sv))
export SDC_FILE = $(FLOW_ROOT)/sf_xbar/func.sdc

# outline, in the crossbar's own coordinates
export DIE_AREA = 0 0 $(XBAR_WIDTH) $(XBAR_HEIGHT)
export CORE_AREA = $(XBAR_CORE_MARGIN) $(XBAR_CORE_MARGIN) \
  $(shell echo "$(XBAR_WIDTH) - $(XBAR_CORE_MARGIN)" | bc) \
  $(shell echo "$(XBAR_HEIGHT) - $(XBAR_CORE_MARGIN)" | bc)

# floorplan: keep-out, cut rows and the pin plan
export FOOTPRINT_TCL = $(FLOW_ROOT)/sf_xbar/floorplan.tcl
export KEEPOUT_RING = 4
export PDN_TCL = $(FLOW_ROOT)/sf_xbar/pdn.tcl
export BANK_PIN_PLACEMENT ?= $(PROJECT_ROOT)/build/sf_bank/3_2_place_iop.tcl
# the payloads that the top carries over the banks use this much of each end of both long edges
export RELAY_SPAN = 50

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# the flow places the pins again after global placement, within the floorplan's constraints
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# scan
export SCAN_CHAINS = 2

# settings of the later stages, kept apart so that changing them keeps the earlier databases
-include $(addprefix $(FLOW_ROOT)/$(DESIGN_NAME)/,place.mk cts.mk route.mk finish.mk)
