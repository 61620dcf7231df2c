# picture of the top with the partitions' own final layouts merged in: make picture
TOP_GDS ?= build/barcoo_sf_eco/6_final.gds
BANK_GDS ?= build/sf_bank_fix/6_final.gds
XBAR_GDS ?= build/sf_xbar_eco/6_final.gds

picture:
	mkdir -p runs/img
	FLOW_HOME=$(FLOW_HOME) $(or $(PYTHON_EXE),python3) scripts/top_picture.py \
	  --top $(TOP_GDS) --bank $(BANK_GDS) --xbar $(XBAR_GDS) --png runs/img/barcoo_sf_merged.png

.PHONY: picture
