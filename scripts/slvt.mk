# the requirements' bound on SLVT cells, in percent of the cells that scripts/vt_mix.tcl counts;
# every ECO round stops swapping at it, and make signoff fails above it
SLVT_LIMIT := 35

# SLVT share of every level's final database and of the slice: make check-slvt, or of any
# databases: make check-slvt SLVT_DBS=sf_bank:build/sf_bank/3_place.odb
SLVT_DBS ?= $(foreach level,sf_bank sf_xbar barcoo_sf,$(level):$(FINAL_$(level))/6_final.odb)
check-slvt:
	SLVT_LIMIT=$(SLVT_LIMIT) SLVT_DBS="$(SLVT_DBS)" openroad -no_init -no_splash -exit scripts/check_slvt.tcl

.PHONY: check-slvt
