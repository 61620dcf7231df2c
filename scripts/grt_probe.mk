# global route of a level's tree database without repair, in build/$(PROBE), by default build/LEVEL_probe:
# make grt-probe LEVEL=sf_bank; the thread count is the level's own; PROBE names the folder,
# so that probes of other settings can run side by side
PROBE ?= $(LEVEL)_probe
grt-probe:
	rm -rf build/$(PROBE) && mkdir -p build/$(PROBE)
	PROBE_DIR=$(CURDIR)/build/$(PROBE) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(PROBE) \
	  RESULTS_DIR=$(CURDIR)/build/$(LEVEL) \
	  LOG_DIR=$(CURDIR)/build/$(PROBE) \
	  REPORTS_DIR=$(CURDIR)/build/$(PROBE) \
	  OBJECTS_DIR=$(CURDIR)/build/$(LEVEL)/objects \
	  NUM_CORES=$(STAGE_CORES_$(LEVEL)) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(ORFS_ARGS) run RUN_SCRIPT=$(CURDIR)/scripts/grt_probe.tcl RUN_LOG_NAME_STEM=grt_probe

.PHONY: grt-probe
