# the partitions' layouts go into the top's GDS
include $(PROJECT_ROOT)/scripts/final.mk
export ADDITIONAL_GDS += $(PROJECT_ROOT)/$(FINAL_sf_bank)/6_final.gds $(PROJECT_ROOT)/$(FINAL_sf_xbar)/6_final.gds
