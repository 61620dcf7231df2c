# the folder of each level's final database; every level's comes out of its timing ECO, the bank's out of its last round
FINAL_sf_bank := build/sf_bank_fix
FINAL_sf_xbar := build/sf_xbar_eco
FINAL_barcoo_sf := build/barcoo_sf_eco
