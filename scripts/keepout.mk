# the sensor keep-out on the final layout of the crossbar and the top; both run, and make fails if either does
KEEPOUT_LEVELS := sf_xbar barcoo_sf

check-keepout:
	$(MAKE) --no-print-directory -k $(addprefix check-keepout-,$(KEEPOUT_LEVELS))

$(addprefix check-keepout-,$(KEEPOUT_LEVELS)): check-keepout-%:
	FLOW_HOME=$(FLOW_HOME) $(or $(PYTHON_EXE),python3) scripts/check_keepout.py $* --gds $(FINAL_$*)/6_final.gds

.PHONY: check-keepout $(addprefix check-keepout-,$(KEEPOUT_LEVELS))
