export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank

include $(FLOW_ROOT)/common/platform.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  sf_pkg.sv sf_clock_gate.sv sf_sram_256x64.sv) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/sf_secded_*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/sf_bank*.sv))
export CONSTRAINTS_SDC = $(FLOW_ROOT)/sf_bank/func.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)

# outline: the core is ten sites and one row inside the die, so that the rails stay inside;
# the width is half an m5 pitch off the track grid, so that a mirrored copy keeps its pins on the top's tracks
export BANK_WIDTH = 159.192
# the height moves in steps of eight rows (2.16 um, the srams' grid), since the upper sram
# row stands against the north edge of the core
export BANK_HEIGHT = 120.15
export CORE_MARGIN_X = 0.54
export CORE_MARGIN_Y = 0.27
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell echo "$(BANK_WIDTH) - $(CORE_MARGIN_X)" | bc) $(shell echo "$(BANK_HEIGHT) - $(CORE_MARGIN_Y)" | bc)

# floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/sf_bank/floorplan.tcl
export SRAM_CHANNEL = 18
export LOGIC_BAND = 34
export SRAM_HALO = 2
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export PDN_TCL = $(FLOW_ROOT)/sf_bank/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/sf_bank/pins.tcl
export PIN_MIDDLE = 0.5
export PIN_EAST_MARGIN = 2
export PIN_PITCH_TRACKS = 2
export PLACE_PINS_ARGS = -min_distance $(PIN_PITCH_TRACKS) -min_distance_in_tracks

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
# the band's cells are spread over its whole length, since packed at the data flow's centre
# they left the band's ends empty and overflowed its tracks beside the channels
export PLACE_DENSITY = 0.40

# scan
export SCAN_CHAINS = 1

# settings of the later stages, kept apart so that changing them keeps the earlier databases
-include $(addprefix $(FLOW_ROOT)/$(DESIGN_NAME)/,place.mk cts.mk route.mk finish.mk)
