-include model/model.mk
-include $(wildcard flow/*/stages.mk scripts/*.mk)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LEVELS := sf_bank sf_xbar barcoo_sf

# a level's stages always run on its own thread count, since placement and routing results
# depend on it; NUM_CORES serves the analyses only
STAGE_CORES_sf_bank := 12
STAGE_CORES_sf_xbar := 14
STAGE_CORES_barcoo_sf := 6

include flow/common/dont_use.mk

orfs = scripts/stage_stamp.sh $(1) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1) \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(STAGE_CORES_$(1)) \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(ORFS_ARGS) $(2)

STAGES := synth floorplan place cts route finish

# any ORFS target for a level: make sf_bank.do-3_3_place_gp
$(foreach level,$(LEVELS),$(eval $(level).%: ; $$(call orfs,$(level),$$*)))

# an analysis of a built stage (make report) leaves the stage digests alone
orfs_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1) \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(ORFS_ARGS) $(2)

# stages per level: make bank-place
level_of = $(if $(filter bank,$(1)),sf_bank,$(if $(filter xbar,$(1)),sf_xbar,barcoo_sf))
$(foreach short,bank xbar top,$(foreach stage,$(STAGES),$(eval $(short)-$(stage): ; $$(call orfs,$(call level_of,$(short)),$(stage)))))

.PHONY: $(foreach short,bank xbar top,$(addprefix $(short)-,$(STAGES)))

clean-%:
	rm -rf build/$*

# layout picture of a stage: make image LEVEL=sf_bank STAGE=3_place
LEVEL ?= sf_bank
STAGE ?= 3_place
image:
	mkdir -p runs/img build/$(LEVEL)/objects
	IMAGE_ODB=$(CURDIR)/build/$(LEVEL)/$(STAGE).odb IMAGE_DEF=$(CURDIR)/build/$(LEVEL)/objects/$(STAGE).def \
	  openroad -no_init -exit flow/common/image_def.tcl
	IMAGE_DEF=$(CURDIR)/build/$(LEVEL)/objects/$(STAGE).def IMAGE_PNG=$(CURDIR)/runs/img/$(LEVEL)_$(subst 3_,,$(STAGE)).png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen klayout -z -r flow/common/image.py

# timing and cells of a stage under the sign-off constraints: make report LEVEL=sf_bank STAGE=3_place MODE=func
MODE ?= func
report:
	$(call orfs_run,$(LEVEL),run) RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE)_$(MODE) REPORT_STAGE=$(STAGE) REPORT_SDC=$(CURDIR)/flow/$(LEVEL)/$(MODE).sdc

# the top's synthesized netlist alone, which needs no partition views
top-netlist:
	$(call orfs,barcoo_sf,$(CURDIR)/build/barcoo_sf/1_2_yosys.v)

# the checks of every landing
ci:
	scripts/ci.sh

# scan shift through every chain of a level's database: make scan LEVEL=sf_bank STAGE=3_place
scan:
	scripts/scan_shift.sh $(LEVEL) build/$(LEVEL)/$(STAGE).odb

.PHONY: ci scan image report top-netlist
