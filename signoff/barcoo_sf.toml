include = "signoff/barcoo_sf.limits.toml"
design = "designs/barcoo_sf.json"

[files]
synth = "build/barcoo_sf/1_2_yosys.v"
odb = "build/barcoo_sf/6_final.odb"
gds = "build/barcoo_sf/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/barcoo_sf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/barcoo_sf/shift.sdc"]

[[macro]]
name = "sf_bank"
lef = "build/abstract/sf_bank.lef"
gds = "build/sf_bank/6_final.gds"
lib = { slow = "build/abstract/sf_bank_slow.lib", typical = "build/abstract/sf_bank_typ.lib", fast = "build/abstract/sf_bank_fast.lib" }

[[macro]]
name = "sf_xbar"
lef = "build/abstract/sf_xbar.lef"
gds = "build/sf_xbar/6_final.gds"
lib = { slow = "build/abstract/sf_xbar_slow.lib", typical = "build/abstract/sf_xbar_typ.lib", fast = "build/abstract/sf_xbar_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by placement after synthesis"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the bench's sustained run over its measured window, as at the partitions; the banks add their own runs' power
workload = "test=workload"
from_ns = 700
to_ns = 3360
# bumps on a 40 um grid over the whole die (x 20 to 300 um, y 10 to 330 um), VDD and VSS in alternate columns,
# on the M9 straps that run under the columns
sources.VDD = [["M9", 20.0, 10.0], ["M9", 20.0, 50.0], ["M9", 20.0, 90.0], ["M9", 20.0, 130.0], ["M9", 20.0, 170.0], ["M9", 20.0, 210.0], ["M9", 20.0, 250.0], ["M9", 20.0, 290.0], ["M9", 20.0, 330.0], ["M9", 100.0, 10.0], ["M9", 100.0, 50.0], ["M9", 100.0, 90.0], ["M9", 100.0, 130.0], ["M9", 100.0, 170.0], ["M9", 100.0, 210.0], ["M9", 100.0, 250.0], ["M9", 100.0, 290.0], ["M9", 100.0, 330.0], ["M9", 180.0, 10.0], ["M9", 180.0, 50.0], ["M9", 180.0, 90.0], ["M9", 180.0, 130.0], ["M9", 180.0, 170.0], ["M9", 180.0, 210.0], ["M9", 180.0, 250.0], ["M9", 180.0, 290.0], ["M9", 180.0, 330.0], ["M9", 260.0, 10.0], ["M9", 260.0, 50.0], ["M9", 260.0, 90.0], ["M9", 260.0, 130.0], ["M9", 260.0, 170.0], ["M9", 260.0, 210.0], ["M9", 260.0, 250.0], ["M9", 260.0, 290.0], ["M9", 260.0, 330.0]]
sources.VSS = [["M9", 60.0, 10.0], ["M9", 60.0, 50.0], ["M9", 60.0, 90.0], ["M9", 60.0, 130.0], ["M9", 60.0, 170.0], ["M9", 60.0, 210.0], ["M9", 60.0, 250.0], ["M9", 60.0, 290.0], ["M9", 60.0, 330.0], ["M9", 140.0, 10.0], ["M9", 140.0, 50.0], ["M9", 140.0, 90.0], ["M9", 140.0, 130.0], ["M9", 140.0, 170.0], ["M9", 140.0, 210.0], ["M9", 140.0, 250.0], ["M9", 140.0, 290.0], ["M9", 140.0, 330.0], ["M9", 220.0, 10.0], ["M9", 220.0, 50.0], ["M9", 220.0, 90.0], ["M9", 220.0, 130.0], ["M9", 220.0, 170.0], ["M9", 220.0, 210.0], ["M9", 220.0, 250.0], ["M9", 220.0, 290.0], ["M9", 220.0, 330.0], ["M9", 300.0, 10.0], ["M9", 300.0, 50.0], ["M9", 300.0, 90.0], ["M9", 300.0, 130.0], ["M9", 300.0, 170.0], ["M9", 300.0, 210.0], ["M9", 300.0, 250.0], ["M9", 300.0, 290.0], ["M9", 300.0, 330.0]]
