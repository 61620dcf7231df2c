# the folder of each level's final database; the bank's and the top's come out of their timing ECO
FINAL_sf_bank := build/sf_bank_eco
FINAL_sf_xbar := build/sf_xbar
FINAL_barcoo_sf := build/barcoo_sf_eco
