# partition views for the top, from the level's final database: make abstract LEVEL=sf_bank
abstract:
	ABSTRACT_SOURCE=$(FINAL_$(LEVEL)) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/abstract.sh $(LEVEL)

.PHONY: abstract
