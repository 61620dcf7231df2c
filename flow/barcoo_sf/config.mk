export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export DESIGN_NAME = barcoo_sf
export DESIGN_NICKNAME = barcoo_sf

include $(FLOW_ROOT)/common/platform.mk
include $(FLOW_ROOT)/barcoo_sf/plan.mk

# partitions come in as abstracts: synthesis reads only their port lists, cut from their RTL,
# because the slang front end puts stray parameters on a black box elaborated from the full RTL
export ABSTRACTS ?= $(PROJECT_ROOT)/build/abstract
PARTITION_PORTS = $(ABSTRACTS)/partition_ports.sv
# the file is replaced only when its content changes, so that its date does not redo synthesis
${shell mkdir -p $(ABSTRACTS) && for module in sf_bank sf_xbar; do \
  sed -n '/^module/,/^);/p' $(PROJECT_ROOT)/rtl/$$module.sv; echo endmodule; done > $(PARTITION_PORTS).new && \
  { cmp -s $(PARTITION_PORTS).new $(PARTITION_PORTS) && rm $(PARTITION_PORTS).new || mv $(PARTITION_PORTS).new $(PARTITION_PORTS); }}

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  sf_pkg.sv sf_clock_gate.sv barcoo_sf.sv sf_config.sv) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/sf_top_*.sv)) \
  $(PARTITION_PORTS)
export SDC_FILE = $(FLOW_ROOT)/barcoo_sf/func.sdc

# partition abstracts; without them (a checkout that has not built the partitions)
# synthesis keeps the partitions as black boxes, which serves the early constraint check
ifneq ($(wildcard $(ABSTRACTS)/sf_bank_slow.lib),)
export ADDITIONAL_LEFS += $(ABSTRACTS)/sf_bank.lef $(ABSTRACTS)/sf_xbar.lef
export ADDITIONAL_LIBS += $(ABSTRACTS)/sf_bank_slow.lib $(ABSTRACTS)/sf_xbar_slow.lib
export SLOW_LIB_FILES += $(ABSTRACTS)/sf_bank_slow.lib $(ABSTRACTS)/sf_xbar_slow.lib
export FAST_LIB_FILES += $(ABSTRACTS)/sf_bank_fast.lib $(ABSTRACTS)/sf_xbar_fast.lib
else
export SYNTH_BLACKBOXES = sf_bank sf_xbar
endif

# outline
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# floorplan: keep-out and pins, then the partitions
export FOOTPRINT_TCL = $(FLOW_ROOT)/barcoo_sf/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/barcoo_sf/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
# two rows from the partitions' north and south edges, so that the 4 um channels keep ten rows for
# the link registers, the clock root and the repair buffers
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_ROOT)/barcoo_sf/pdn.tcl
# strap pieces over the partition pins in the channels come off after the grid is built
export POST_PDN_TCL = $(FLOW_ROOT)/barcoo_sf/pdn_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# the port pins stand four tracks apart: at one track, the vias that leave neighbouring pins at
# the die edge collided (73 of the 172 markers of run top-route-2)
export PORT_PIN_TRACKS = 4
export PLACE_PINS_ARGS = -min_distance $(PORT_PIN_TRACKS) -min_distance_in_tracks

# scan: the top's own chains; the others run through the partitions
export SCAN_CHAINS = 2
export SCAN_OWN_CHAINS = 6 7

# settings of the later stages, kept apart so that changing them keeps the earlier databases
-include $(addprefix $(FLOW_ROOT)/$(DESIGN_NAME)/,place.mk cts.mk route.mk finish.mk)
