# timing ECO on a routed level: make bank-eco, make xbar-eco, make top-eco
# the repair runs on the level's final database and its extracted parasitics, and only the
# nets that it changes are routed again; fill, final report and GDS are the flow's own steps;
# the settings of each level are in flow/LEVEL/eco.mk
include flow/sf_bank/eco.mk
-include flow/sf_xbar/eco.mk
-include flow/barcoo_sf/eco.mk

# the router's result depends on the thread count, so it is fixed (a level may set its own)
ECO_CORES ?= 6

ECO_DELAY_CELLS ?= HB*xp67_ASAP7_75t_*

# $(1) level, $(2) its short name
define eco_rules
$(1).ECO_DIR := build/$(1)_eco

orfs_eco_$(1) = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(CURDIR)/build/$(1)_eco \
  RESULTS_DIR=$$(CURDIR)/build/$(1)_eco \
  LOG_DIR=$$(CURDIR)/build/$(1)_eco/logs \
  REPORTS_DIR=$$(CURDIR)/build/$(1)_eco/reports \
  OBJECTS_DIR=$$(CURDIR)/build/$(1)_eco/objects \
  NUM_CORES=$$(or $$($(1).ECO_CORES),$$(ECO_CORES)) \
  DONT_USE_CELLS="$$(DONT_USE)" \
  $$(ORFS_ARGS) $$(1)

$(2)-eco:
	scripts/eco_stamp.sh $(1)
	$$(MAKE) --no-print-directory build/$(1)_eco/6_final.gds

build/$(1)/6_final.odb:
	$$(MAKE) --no-print-directory $(2)-finish

# the source's SDC was written by the flow after the tree, and the later steps read it;
# the route runs in sessions of its own until no kept wire stops it
build/$(1)_eco/5_2_route.odb: build/$(1)/6_final.odb scripts/eco.tcl scripts/vt_mix.tcl scripts/slvt.mk scripts/eco_route.tcl \
  flow/$(1)/func.sdc flow/$(1)/eco.mk $$($(1).ECO_TCL)
	rm -rf build/$(1)_eco
	mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports build/$(1)_eco/objects
	cp build/$(1)/6_final.sdc build/$(1)_eco/5_1_grt.sdc
	$$(call orfs_eco_$(1),run) RUN_SCRIPT=$$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_SOURCE=$$(CURDIR)/build/$(1) HOLD_DELAY_CELLS="$$(ECO_DELAY_CELLS)" \
	  ECO_SETUP_MARGIN=$$($(1).ECO_SETUP_MARGIN) ECO_SIZE_MARGIN=$$($(1).ECO_SIZE_MARGIN) \
	  ECO_HOLD_MARGIN=$$($(1).ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$$($(1).ECO_SLEW_MARGIN) \
	  ECO_CHAIN_SETUP_FLOOR=$$($(1).ECO_CHAIN_SETUP_FLOOR) ECO_KEEP_OUT="$$($(1).ECO_KEEP_OUT)" \
	  ECO_TCL="$$($(1).ECO_TCL)" ECO_KEEP_MACRO_NETS=$$(or $$($(1).ECO_KEEP_MACRO_NETS),1) \
	  ECO_CASE_ANALYSIS="$$($(1).ECO_CASE_ANALYSIS)" ECO_SETUP_MOVES=$$($(1).ECO_SETUP_MOVES) \
	  ECO_SETUP_CASE_ANALYSIS="$$($(1).ECO_SETUP_CASE_ANALYSIS)" ECO_SLVT_LIMIT=$$(SLVT_LIMIT)
	for attempt in $$$$(seq $$($(1).ECO_ROUTE_ATTEMPTS)); do \
	  rm -f build/$(1)_eco/5_2_eco.retry; \
	  $$(call orfs_eco_$(1),run) RUN_SCRIPT=$$(CURDIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$$$attempt \
	    ECO_ROUTE_PASSES=$$($(1).ECO_ROUTE_PASSES) ECO_ROUTE_ATTEMPT=$$$$attempt ECO_EDGE_STRIP=$$($(1).ECO_EDGE_STRIP) \
	    ECO_ROUTE_LAST=$$$$(test $$$$attempt -eq $$($(1).ECO_ROUTE_ATTEMPTS) && echo 1 || echo 0) && break; \
	  test -f build/$(1)_eco/5_2_eco.retry || exit 1; \
	done
	test -f $$@

build/$(1)_eco/6_final.gds: build/$(1)_eco/5_2_route.odb
	$$(call orfs_eco_$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	scripts/eco_stamp.sh $(1)

.PHONY: $(2)-eco
endef

$(eval $(call eco_rules,sf_bank,bank))
ifneq ($(sf_xbar.ECO_ROUTE_PASSES),)
$(eval $(call eco_rules,sf_xbar,xbar))
endif
ifneq ($(barcoo_sf.ECO_ROUTE_PASSES),)
$(eval $(call eco_rules,barcoo_sf,top))
endif
