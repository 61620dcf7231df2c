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
# bumps on a 40 um grid, 8 rows from y = 30.2 um and 8 columns from x = 19.2 um, VSS and VDD in alternate
# columns; each 16 um pad meets the M9 strap under its column at five points 4 um apart
sources.VDD = [["M9", 59.2, 22.2], ["M9", 59.2, 26.2], ["M9", 59.2, 30.2], ["M9", 59.2, 34.2], ["M9", 59.2, 38.2], ["M9", 59.2, 62.2], ["M9", 59.2, 66.2], ["M9", 59.2, 70.2], ["M9", 59.2, 74.2], ["M9", 59.2, 78.2], ["M9", 59.2, 102.2], ["M9", 59.2, 106.2], ["M9", 59.2, 110.2], ["M9", 59.2, 114.2], ["M9", 59.2, 118.2], ["M9", 59.2, 142.2], ["M9", 59.2, 146.2], ["M9", 59.2, 150.2], ["M9", 59.2, 154.2], ["M9", 59.2, 158.2], ["M9", 59.2, 182.2], ["M9", 59.2, 186.2], ["M9", 59.2, 190.2], ["M9", 59.2, 194.2], ["M9", 59.2, 198.2], ["M9", 59.2, 222.2], ["M9", 59.2, 226.2], ["M9", 59.2, 230.2], ["M9", 59.2, 234.2], ["M9", 59.2, 238.2], ["M9", 59.2, 262.2], ["M9", 59.2, 266.2], ["M9", 59.2, 270.2], ["M9", 59.2, 274.2], ["M9", 59.2, 278.2], ["M9", 59.2, 302.2], ["M9", 59.2, 306.2], ["M9", 59.2, 310.2], ["M9", 59.2, 314.2], ["M9", 59.2, 318.2], ["M9", 139.2, 22.2], ["M9", 139.2, 26.2], ["M9", 139.2, 30.2], ["M9", 139.2, 34.2], ["M9", 139.2, 38.2], ["M9", 139.2, 62.2], ["M9", 139.2, 66.2], ["M9", 139.2, 70.2], ["M9", 139.2, 74.2], ["M9", 139.2, 78.2], ["M9", 139.2, 102.2], ["M9", 139.2, 106.2], ["M9", 139.2, 110.2], ["M9", 139.2, 114.2], ["M9", 139.2, 118.2], ["M9", 139.2, 142.2], ["M9", 139.2, 146.2], ["M9", 139.2, 150.2], ["M9", 139.2, 154.2], ["M9", 139.2, 158.2], ["M9", 139.2, 182.2], ["M9", 139.2, 186.2], ["M9", 139.2, 190.2], ["M9", 139.2, 194.2], ["M9", 139.2, 198.2], ["M9", 139.2, 222.2], ["M9", 139.2, 226.2], ["M9", 139.2, 230.2], ["M9", 139.2, 234.2], ["M9", 139.2, 238.2], ["M9", 139.2, 262.2], ["M9", 139.2, 266.2], ["M9", 139.2, 270.2], ["M9", 139.2, 274.2], ["M9", 139.2, 278.2], ["M9", 139.2, 302.2], ["M9", 139.2, 306.2], ["M9", 139.2, 310.2], ["M9", 139.2, 314.2], ["M9", 139.2, 318.2], ["M9", 219.2, 22.2], ["M9", 219.2, 26.2], ["M9", 219.2, 30.2], ["M9", 219.2, 34.2], ["M9", 219.2, 38.2], ["M9", 219.2, 62.2], ["M9", 219.2, 66.2], ["M9", 219.2, 70.2], ["M9", 219.2, 74.2], ["M9", 219.2, 78.2], ["M9", 219.2, 102.2], ["M9", 219.2, 106.2], ["M9", 219.2, 110.2], ["M9", 219.2, 114.2], ["M9", 219.2, 118.2], ["M9", 219.2, 142.2], ["M9", 219.2, 146.2], ["M9", 219.2, 150.2], ["M9", 219.2, 154.2], ["M9", 219.2, 158.2], ["M9", 219.2, 182.2], ["M9", 219.2, 186.2], ["M9", 219.2, 190.2], ["M9", 219.2, 194.2], ["M9", 219.2, 198.2], ["M9", 219.2, 222.2], ["M9", 219.2, 226.2], ["M9", 219.2, 230.2], ["M9", 219.2, 234.2], ["M9", 219.2, 238.2], ["M9", 219.2, 262.2], ["M9", 219.2, 266.2], ["M9", 219.2, 270.2], ["M9", 219.2, 274.2], ["M9", 219.2, 278.2], ["M9", 219.2, 302.2], ["M9", 219.2, 306.2], ["M9", 219.2, 310.2], ["M9", 219.2, 314.2], ["M9", 219.2, 318.2], ["M9", 299.2, 22.2], ["M9", 299.2, 26.2], ["M9", 299.2, 30.2], ["M9", 299.2, 34.2], ["M9", 299.2, 38.2], ["M9", 299.2, 62.2], ["M9", 299.2, 66.2], ["M9", 299.2, 70.2], ["M9", 299.2, 74.2], ["M9", 299.2, 78.2], ["M9", 299.2, 102.2], ["M9", 299.2, 106.2], ["M9", 299.2, 110.2], ["M9", 299.2, 114.2], ["M9", 299.2, 118.2], ["M9", 299.2, 142.2], ["M9", 299.2, 146.2], ["M9", 299.2, 150.2], ["M9", 299.2, 154.2], ["M9", 299.2, 158.2], ["M9", 299.2, 182.2], ["M9", 299.2, 186.2], ["M9", 299.2, 190.2], ["M9", 299.2, 194.2], ["M9", 299.2, 198.2], ["M9", 299.2, 222.2], ["M9", 299.2, 226.2], ["M9", 299.2, 230.2], ["M9", 299.2, 234.2], ["M9", 299.2, 238.2], ["M9", 299.2, 262.2], ["M9", 299.2, 266.2], ["M9", 299.2, 270.2], ["M9", 299.2, 274.2], ["M9", 299.2, 278.2], ["M9", 299.2, 302.2], ["M9", 299.2, 306.2], ["M9", 299.2, 310.2], ["M9", 299.2, 314.2], ["M9", 299.2, 318.2]]
sources.VSS = [["M9", 19.2, 22.2], ["M9", 19.2, 26.2], ["M9", 19.2, 30.2], ["M9", 19.2, 34.2], ["M9", 19.2, 38.2], ["M9", 19.2, 62.2], ["M9", 19.2, 66.2], ["M9", 19.2, 70.2], ["M9", 19.2, 74.2], ["M9", 19.2, 78.2], ["M9", 19.2, 102.2], ["M9", 19.2, 106.2], ["M9", 19.2, 110.2], ["M9", 19.2, 114.2], ["M9", 19.2, 118.2], ["M9", 19.2, 142.2], ["M9", 19.2, 146.2], ["M9", 19.2, 150.2], ["M9", 19.2, 154.2], ["M9", 19.2, 158.2], ["M9", 19.2, 182.2], ["M9", 19.2, 186.2], ["M9", 19.2, 190.2], ["M9", 19.2, 194.2], ["M9", 19.2, 198.2], ["M9", 19.2, 222.2], ["M9", 19.2, 226.2], ["M9", 19.2, 230.2], ["M9", 19.2, 234.2], ["M9", 19.2, 238.2], ["M9", 19.2, 262.2], ["M9", 19.2, 266.2], ["M9", 19.2, 270.2], ["M9", 19.2, 274.2], ["M9", 19.2, 278.2], ["M9", 19.2, 302.2], ["M9", 19.2, 306.2], ["M9", 19.2, 310.2], ["M9", 19.2, 314.2], ["M9", 19.2, 318.2], ["M9", 99.2, 22.2], ["M9", 99.2, 26.2], ["M9", 99.2, 30.2], ["M9", 99.2, 34.2], ["M9", 99.2, 38.2], ["M9", 99.2, 62.2], ["M9", 99.2, 66.2], ["M9", 99.2, 70.2], ["M9", 99.2, 74.2], ["M9", 99.2, 78.2], ["M9", 99.2, 102.2], ["M9", 99.2, 106.2], ["M9", 99.2, 110.2], ["M9", 99.2, 114.2], ["M9", 99.2, 118.2], ["M9", 99.2, 142.2], ["M9", 99.2, 146.2], ["M9", 99.2, 150.2], ["M9", 99.2, 154.2], ["M9", 99.2, 158.2], ["M9", 99.2, 182.2], ["M9", 99.2, 186.2], ["M9", 99.2, 190.2], ["M9", 99.2, 194.2], ["M9", 99.2, 198.2], ["M9", 99.2, 222.2], ["M9", 99.2, 226.2], ["M9", 99.2, 230.2], ["M9", 99.2, 234.2], ["M9", 99.2, 238.2], ["M9", 99.2, 262.2], ["M9", 99.2, 266.2], ["M9", 99.2, 270.2], ["M9", 99.2, 274.2], ["M9", 99.2, 278.2], ["M9", 99.2, 302.2], ["M9", 99.2, 306.2], ["M9", 99.2, 310.2], ["M9", 99.2, 314.2], ["M9", 99.2, 318.2], ["M9", 179.2, 22.2], ["M9", 179.2, 26.2], ["M9", 179.2, 30.2], ["M9", 179.2, 34.2], ["M9", 179.2, 38.2], ["M9", 179.2, 62.2], ["M9", 179.2, 66.2], ["M9", 179.2, 70.2], ["M9", 179.2, 74.2], ["M9", 179.2, 78.2], ["M9", 179.2, 102.2], ["M9", 179.2, 106.2], ["M9", 179.2, 110.2], ["M9", 179.2, 114.2], ["M9", 179.2, 118.2], ["M9", 179.2, 142.2], ["M9", 179.2, 146.2], ["M9", 179.2, 150.2], ["M9", 179.2, 154.2], ["M9", 179.2, 158.2], ["M9", 179.2, 182.2], ["M9", 179.2, 186.2], ["M9", 179.2, 190.2], ["M9", 179.2, 194.2], ["M9", 179.2, 198.2], ["M9", 179.2, 222.2], ["M9", 179.2, 226.2], ["M9", 179.2, 230.2], ["M9", 179.2, 234.2], ["M9", 179.2, 238.2], ["M9", 179.2, 262.2], ["M9", 179.2, 266.2], ["M9", 179.2, 270.2], ["M9", 179.2, 274.2], ["M9", 179.2, 278.2], ["M9", 179.2, 302.2], ["M9", 179.2, 306.2], ["M9", 179.2, 310.2], ["M9", 179.2, 314.2], ["M9", 179.2, 318.2], ["M9", 259.2, 22.2], ["M9", 259.2, 26.2], ["M9", 259.2, 30.2], ["M9", 259.2, 34.2], ["M9", 259.2, 38.2], ["M9", 259.2, 62.2], ["M9", 259.2, 66.2], ["M9", 259.2, 70.2], ["M9", 259.2, 74.2], ["M9", 259.2, 78.2], ["M9", 259.2, 102.2], ["M9", 259.2, 106.2], ["M9", 259.2, 110.2], ["M9", 259.2, 114.2], ["M9", 259.2, 118.2], ["M9", 259.2, 142.2], ["M9", 259.2, 146.2], ["M9", 259.2, 150.2], ["M9", 259.2, 154.2], ["M9", 259.2, 158.2], ["M9", 259.2, 182.2], ["M9", 259.2, 186.2], ["M9", 259.2, 190.2], ["M9", 259.2, 194.2], ["M9", 259.2, 198.2], ["M9", 259.2, 222.2], ["M9", 259.2, 226.2], ["M9", 259.2, 230.2], ["M9", 259.2, 234.2], ["M9", 259.2, 238.2], ["M9", 259.2, 262.2], ["M9", 259.2, 266.2], ["M9", 259.2, 270.2], ["M9", 259.2, 274.2], ["M9", 259.2, 278.2], ["M9", 259.2, 302.2], ["M9", 259.2, 306.2], ["M9", 259.2, 310.2], ["M9", 259.2, 314.2], ["M9", 259.2, 318.2]]
