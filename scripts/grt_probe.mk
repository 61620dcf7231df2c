# global route of a level's tree database without repair, in build/LEVEL_probe:
# make grt-probe LEVEL=sf_bank; the thread count is the level's own
grt-probe:
	rm -rf build/$(LEVEL)_probe && mkdir -p build/$(LEVEL)_probe
	PROBE_DIR=$(CURDIR)/build/$(LEVEL)_probe $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(LEVEL)_probe \
	  RESULTS_DIR=$(CURDIR)/build/$(LEVEL) \
	  LOG_DIR=$(CURDIR)/build/$(LEVEL)_probe \
	  REPORTS_DIR=$(CURDIR)/build/$(LEVEL)_probe \
	  OBJECTS_DIR=$(CURDIR)/build/$(LEVEL)/objects \
	  NUM_CORES=$(STAGE_CORES_$(LEVEL)) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(ORFS_ARGS) run RUN_SCRIPT=$(CURDIR)/scripts/grt_probe.tcl RUN_LOG_NAME_STEM=grt_probe

.PHONY: grt-probe
