# every level to GDS from a clean checkout, then sign-off and the project's own checks: make signoff
# the checks run on after a failure, and make fails at the end if any did
signoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory -k -j1 signoff-checks NUM_CORES=$(NUM_CORES)

# levels in order: the crossbar places its bank pins from the bank's, and the top reads both abstracts;
# each level's stages and ECO rounds run on the thread counts that the Makefile and eco.mk fix
signoff-build:
	$(MAKE) --no-print-directory bank-finish
	$(MAKE) --no-print-directory bank-eco
	$(MAKE) --no-print-directory bank-fix
	$(MAKE) --no-print-directory abstract LEVEL=sf_bank
	$(MAKE) --no-print-directory xbar-finish
	$(MAKE) --no-print-directory xbar-eco
	$(MAKE) --no-print-directory abstract LEVEL=sf_xbar
	$(MAKE) --no-print-directory top-finish
	$(MAKE) --no-print-directory top-eco

# the top's run reads the partitions' runs, so those come first
SIGNOFF_RUNS := $(addprefix signoff-run-,sf_bank sf_xbar barcoo_sf)
SIGNOFF_FLOORPLANS := $(addprefix signoff-floorplan-,sf_bank sf_xbar barcoo_sf)
SIGNOFF_SCANS := $(addprefix signoff-scan-,sf_bank sf_xbar barcoo_sf)

# the hand-off comes last, since it reads the sign-off's extraction of every level
signoff-checks: $(SIGNOFF_RUNS) flat-timing $(SIGNOFF_FLOORPLANS) $(SIGNOFF_SCANS) signoff-xcheck check-keepout check-slvt handoff

$(SIGNOFF_RUNS): signoff-run-%:
	signoff run signoff/$*.toml --out build/signoff/$* -j $(NUM_CORES)

# the floorplan check reads placed databases, since routed wires fail its keep-out item
$(SIGNOFF_FLOORPLANS): signoff-floorplan-%:
	CHECK_LEVEL=$* CHECK_DB=build/$*/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# the top's chains run through the partitions, so its shift reads their databases too
signoff-scan-sf_bank signoff-scan-sf_xbar: signoff-scan-%:
	SCAN_SHIFT_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $* $(FINAL_$*)/6_final.odb

signoff-scan-barcoo_sf:
	SCAN_SHIFT_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh barcoo_sf $(FINAL_barcoo_sf)/6_final.odb \
	  $(FINAL_sf_bank)/6_final.odb $(FINAL_sf_xbar)/6_final.odb

signoff-xcheck:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh

.PHONY: signoff signoff-build signoff-checks signoff-xcheck $(SIGNOFF_RUNS) $(SIGNOFF_FLOORPLANS) $(SIGNOFF_SCANS)
