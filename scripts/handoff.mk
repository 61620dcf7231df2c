# views for chip integration from every level's final database: make handoff
HANDOFF_DIR ?= build/handoff
ABSTRACT_DIR ?= build/abstract
SIGNOFF_DIR ?= build/signoff
EXTRACTION_CORNERS ?= SS TT FF
HANDOFF_LEVELS := sf_bank sf_xbar barcoo_sf
HANDOFF_PARTITIONS := sf_bank sf_xbar

handoff_fail = { echo "handoff: FAIL, $(1)" >&2; exit 1; }
handoff_inputs = $(addprefix $(FINAL_$(1))/6_final.,odb gds v) flow/$(1)/func.sdc flow/$(1)/shift.sdc $(SIGNOFF_DIR)/$(1)/report.json \
  $(if $(filter barcoo_sf,$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(FINAL_$(partition))/6_final.gds))
slow_libraries = $$($(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) ABSTRACTS=$(abspath $(ABSTRACT_DIR)) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-budgets
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS ! -path './logs/*' | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: PASS, views of $(HANDOFF_LEVELS) in $(HANDOFF_DIR)"

# a partition's views are written again unless they come from its final database
$(addprefix handoff-abstract-,$(HANDOFF_PARTITIONS)): handoff-abstract-%:
	@[ -f $(FINAL_$*)/6_final.odb ] || $(call handoff_fail,$(FINAL_$*)/6_final.odb is missing)
	@grep -qxF "database    $(FINAL_$*)/6_final.odb ($$(date -r $(FINAL_$*)/6_final.odb '+%Y-%m-%d %H:%M'))" $(ABSTRACT_DIR)/$*.source 2> /dev/null || \
	  { echo "handoff: the $* views in $(ABSTRACT_DIR) are not from $(FINAL_$*)/6_final.odb, so they are written again"; \
	    ABSTRACT_SOURCE=$(FINAL_$*) ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR)) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/abstract.sh $*; }

handoff-sf_bank: handoff-abstract-sf_bank
handoff-sf_xbar: handoff-abstract-sf_xbar
handoff-barcoo_sf: handoff-abstract-sf_bank handoff-abstract-sf_xbar

# inputs, and parasitics that sign-off extracted from this database at every corner
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@for file in $(call handoff_inputs,$*); do [ -f $$file ] || $(call handoff_fail,$$file is missing); done
	@for corner in $(EXTRACTION_CORNERS); do [ -f $(SIGNOFF_DIR)/$*/parasitics/$$corner.spef ] || \
	  $(call handoff_fail,no $$corner extraction of $* in $(SIGNOFF_DIR)/$*/parasitics; run signoff on its final database); done
	@grep -q $$(sha256sum < $(FINAL_$*)/6_final.odb | cut -c1-64) $(SIGNOFF_DIR)/$*/report.json || \
	  $(call handoff_fail,$(SIGNOFF_DIR)/$* was not run on $(FINAL_$*)/6_final.odb; run signoff on it)
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*

	cp $(FINAL_$*)/6_final.v $(HANDOFF_DIR)/$*/$*.v
	for corner in $(EXTRACTION_CORNERS); do cp $(SIGNOFF_DIR)/$*/parasitics/$$corner.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef; done

	$(if $(filter barcoo_sf,$*), \
	  $(or $(PYTHON_EXE),python3) scripts/merge_gds.py --top $(FINAL_$*)/6_final.gds --out $(HANDOFF_DIR)/$*/$*.gds \
	    $(foreach partition,$(HANDOFF_PARTITIONS),--partition $(partition)=$(FINAL_$(partition))/6_final.gds), \
	  cp $(FINAL_$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds)
	$(if $(filter $(HANDOFF_PARTITIONS),$*), \
	  cp $(addprefix $(ABSTRACT_DIR)/$*,.lef _slow.lib _typ.lib _fast.lib .source) $(HANDOFF_DIR)/$*/)

	PIN_DB=$(FINAL_$*)/6_final.odb PIN_CSV=$(HANDOFF_DIR)/$*/$*_pins.csv PIN_RST=$(HANDOFF_DIR)/$*/$*_pins.rst \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/pin_order.tcl > $(HANDOFF_DIR)/logs/$*/pin_order.log

# sdc with the reference register of this layout at the slow corner
	libraries="$(call slow_libraries,$*)" && [ -n "$$libraries" ] || $(call handoff_fail,no slow Liberty for $*); \
	for mode in func shift; do \
	  env -u SCAN_EN_FREE SDC_IN=flow/$*/$$mode.sdc SDC_OUT=$(HANDOFF_DIR)/$*/$*_$$mode.sdc SDC_DB=$(FINAL_$*)/6_final.odb \
	    SDC_SPEF=$(SIGNOFF_DIR)/$*/parasitics/SS.spef SDC_LIBS="$$libraries" \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/resolve_sdc.tcl > $(HANDOFF_DIR)/logs/$*/sdc_$$mode.log 2>&1 && \
	  [ -s $(HANDOFF_DIR)/$*/$*_$$mode.sdc ] || { tail -5 $(HANDOFF_DIR)/logs/$*/sdc_$$mode.log >&2; $(call handoff_fail,the $$mode SDC of $* was not written); }; \
	done

handoff-budgets:
	mkdir -p $(HANDOFF_DIR)
	tclsh scripts/budgets.tcl $(HANDOFF_DIR)/budgets.csv $(foreach partition,$(HANDOFF_PARTITIONS),flow/$(partition)/func.sdc)

.PHONY: handoff handoff-budgets $(addprefix handoff-,$(HANDOFF_LEVELS)) $(addprefix handoff-abstract-,$(HANDOFF_PARTITIONS))
