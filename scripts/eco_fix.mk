# last timing ECO of a level, on the routed database of its first ECO: make bank-fix
# the round runs the ECO script and its route sessions again with the round's own settings and
# steps (flow/LEVEL/fix.mk); the route ends by taking off the round's via keep-outs
-include flow/sf_bank/fix.mk

# $(1) level, $(2) its short name
define fix_rules
orfs_fix_$(1) = $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(CURDIR)/build/$(1)_fix \
  RESULTS_DIR=$$(CURDIR)/build/$(1)_fix \
  LOG_DIR=$$(CURDIR)/build/$(1)_fix/logs \
  REPORTS_DIR=$$(CURDIR)/build/$(1)_fix/reports \
  OBJECTS_DIR=$$(CURDIR)/build/$(1)_fix/objects \
  NUM_CORES=$$(or $$($(1).ECO_CORES),$$(ECO_CORES)) \
  DONT_USE_CELLS="$$(DONT_USE)" \
  $$(ORFS_ARGS) $$(1)

$(2)-fix:
	scripts/eco_stamp.sh $(1) fix
	$$(MAKE) --no-print-directory build/$(1)_fix/6_final.gds

build/$(1)_fix/5_2_route.odb: build/$(1)_eco/6_final.gds scripts/eco.tcl scripts/vt_mix.tcl scripts/slvt.mk scripts/eco_route.tcl \
  scripts/eco_unblock.tcl flow/$(1)/func.sdc flow/$(1)/fix.mk $$($(1).FIX_TCL)
	rm -rf build/$(1)_fix
	mkdir -p build/$(1)_fix/logs build/$(1)_fix/reports build/$(1)_fix/objects
	cp build/$(1)_eco/6_final.sdc build/$(1)_fix/5_1_grt.sdc
	$$(call orfs_fix_$(1),run) RUN_SCRIPT=$$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_SOURCE=$$(CURDIR)/build/$(1)_eco HOLD_DELAY_CELLS="$$(ECO_DELAY_CELLS)" \
	  ECO_SETUP_MARGIN=$$($(1).FIX_SETUP_MARGIN) ECO_SIZE_MARGIN=$$($(1).FIX_SIZE_MARGIN) \
	  ECO_HOLD_MARGIN=$$($(1).FIX_HOLD_MARGIN) ECO_SLEW_MARGIN=$$($(1).FIX_SLEW_MARGIN) \
	  ECO_CHAIN_SETUP_FLOOR=$$($(1).FIX_CHAIN_SETUP_FLOOR) ECO_KEEP_OUT="$$($(1).FIX_KEEP_OUT)" \
	  ECO_TCL="$$($(1).FIX_TCL)" ECO_KEEP_MACRO_NETS=1 ECO_CASE_ANALYSIS= ECO_SETUP_MOVES=$$($(1).FIX_SETUP_MOVES) \
	  ECO_SETUP_CASE_ANALYSIS="$$($(1).FIX_SETUP_CASE_ANALYSIS)" ECO_SLVT_LIMIT=$$(SLVT_LIMIT) \
	  ECO_SPLIT_BUFFER=$$($(1).FIX_SPLIT_BUFFER) ECO_SPLIT_SLEW=$$($(1).FIX_SPLIT_SLEW)
	for attempt in $$$$(seq $$($(1).FIX_ROUTE_ATTEMPTS)); do \
	  rm -f build/$(1)_fix/5_2_eco.retry; \
	  $$(call orfs_fix_$(1),run) RUN_SCRIPT=$$(CURDIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$$$attempt \
	    ECO_ROUTE_PASSES=$$($(1).FIX_ROUTE_PASSES) ECO_ROUTE_ATTEMPT=$$$$attempt ECO_EDGE_STRIP=$$($(1).FIX_EDGE_STRIP) \
	    ECO_ROUTE_LAST=$$$$(test $$$$attempt -eq $$($(1).FIX_ROUTE_ATTEMPTS) && echo 1 || echo 0) && break; \
	  test -f build/$(1)_fix/5_2_eco.retry || exit 1; \
	done
	test -f $$@
	$$(call orfs_fix_$(1),run) RUN_SCRIPT=$$(CURDIR)/scripts/eco_unblock.tcl RUN_LOG_NAME_STEM=5_2_unblock

build/$(1)_fix/6_final.gds: build/$(1)_fix/5_2_route.odb
	$$(call orfs_fix_$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	scripts/eco_stamp.sh $(1) fix

.PHONY: $(2)-fix
endef

ifneq ($(sf_bank.FIX_ROUTE_ATTEMPTS),)
$(eval $(call fix_rules,sf_bank,bank))
endif
