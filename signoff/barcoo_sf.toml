include = "signoff/barcoo_sf.limits.toml"
design = "designs/barcoo_sf.json"

[files]
synth = "build/barcoo_sf/1_2_yosys.v"
odb = "build/barcoo_sf_eco/6_final.odb"
gds = "build/barcoo_sf_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/barcoo_sf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/barcoo_sf/shift.sdc"]

[[macro]]
name = "sf_bank"
lef = "build/abstract/sf_bank.lef"
gds = "build/sf_bank_fix/6_final.gds"
lib = { slow = "build/abstract/sf_bank_slow.lib", typical = "build/abstract/sf_bank_typ.lib", fast = "build/abstract/sf_bank_fast.lib" }

[[macro]]
name = "sf_xbar"
lef = "build/abstract/sf_xbar.lef"
gds = "build/sf_xbar_eco/6_final.gds"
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
# columns; each 16 um pad meets the M9 straps of its net under it (80/11 um apart, three a pad but
# two under the first VSS column, whose west strap the grid does not have) at five points 4 um apart
# on each
sources.VDD = [["M9", 51.93, 22.2], ["M9", 51.93, 26.2], ["M9", 51.93, 30.2], ["M9", 51.93, 34.2], ["M9", 51.93, 38.2], ["M9", 51.93, 62.2], ["M9", 51.93, 66.2], ["M9", 51.93, 70.2], ["M9", 51.93, 74.2], ["M9", 51.93, 78.2], ["M9", 51.93, 102.2], ["M9", 51.93, 106.2], ["M9", 51.93, 110.2], ["M9", 51.93, 114.2], ["M9", 51.93, 118.2], ["M9", 51.93, 142.2], ["M9", 51.93, 146.2], ["M9", 51.93, 150.2], ["M9", 51.93, 154.2], ["M9", 51.93, 158.2], ["M9", 51.93, 182.2], ["M9", 51.93, 186.2], ["M9", 51.93, 190.2], ["M9", 51.93, 194.2], ["M9", 51.93, 198.2], ["M9", 51.93, 222.2], ["M9", 51.93, 226.2], ["M9", 51.93, 230.2], ["M9", 51.93, 234.2], ["M9", 51.93, 238.2], ["M9", 51.93, 262.2], ["M9", 51.93, 266.2], ["M9", 51.93, 270.2], ["M9", 51.93, 274.2], ["M9", 51.93, 278.2], ["M9", 51.93, 302.2], ["M9", 51.93, 306.2], ["M9", 51.93, 310.2], ["M9", 51.93, 314.2], ["M9", 51.93, 318.2], ["M9", 59.2, 22.2], ["M9", 59.2, 26.2], ["M9", 59.2, 30.2], ["M9", 59.2, 34.2], ["M9", 59.2, 38.2], ["M9", 59.2, 62.2], ["M9", 59.2, 66.2], ["M9", 59.2, 70.2], ["M9", 59.2, 74.2], ["M9", 59.2, 78.2], ["M9", 59.2, 102.2], ["M9", 59.2, 106.2], ["M9", 59.2, 110.2], ["M9", 59.2, 114.2], ["M9", 59.2, 118.2], ["M9", 59.2, 142.2], ["M9", 59.2, 146.2], ["M9", 59.2, 150.2], ["M9", 59.2, 154.2], ["M9", 59.2, 158.2], ["M9", 59.2, 182.2], ["M9", 59.2, 186.2], ["M9", 59.2, 190.2], ["M9", 59.2, 194.2], ["M9", 59.2, 198.2], ["M9", 59.2, 222.2], ["M9", 59.2, 226.2], ["M9", 59.2, 230.2], ["M9", 59.2, 234.2], ["M9", 59.2, 238.2], ["M9", 59.2, 262.2], ["M9", 59.2, 266.2], ["M9", 59.2, 270.2], ["M9", 59.2, 274.2], ["M9", 59.2, 278.2], ["M9", 59.2, 302.2], ["M9", 59.2, 306.2], ["M9", 59.2, 310.2], ["M9", 59.2, 314.2], ["M9", 59.2, 318.2], ["M9", 66.47, 22.2], ["M9", 66.47, 26.2], ["M9", 66.47, 30.2], ["M9", 66.47, 34.2], ["M9", 66.47, 38.2], ["M9", 66.47, 62.2], ["M9", 66.47, 66.2], ["M9", 66.47, 70.2], ["M9", 66.47, 74.2], ["M9", 66.47, 78.2], ["M9", 66.47, 102.2], ["M9", 66.47, 106.2], ["M9", 66.47, 110.2], ["M9", 66.47, 114.2], ["M9", 66.47, 118.2], ["M9", 66.47, 142.2], ["M9", 66.47, 146.2], ["M9", 66.47, 150.2], ["M9", 66.47, 154.2], ["M9", 66.47, 158.2], ["M9", 66.47, 182.2], ["M9", 66.47, 186.2], ["M9", 66.47, 190.2], ["M9", 66.47, 194.2], ["M9", 66.47, 198.2], ["M9", 66.47, 222.2], ["M9", 66.47, 226.2], ["M9", 66.47, 230.2], ["M9", 66.47, 234.2], ["M9", 66.47, 238.2], ["M9", 66.47, 262.2], ["M9", 66.47, 266.2], ["M9", 66.47, 270.2], ["M9", 66.47, 274.2], ["M9", 66.47, 278.2], ["M9", 66.47, 302.2], ["M9", 66.47, 306.2], ["M9", 66.47, 310.2], ["M9", 66.47, 314.2], ["M9", 66.47, 318.2], ["M9", 131.93, 22.2], ["M9", 131.93, 26.2], ["M9", 131.93, 30.2], ["M9", 131.93, 34.2], ["M9", 131.93, 38.2], ["M9", 131.93, 62.2], ["M9", 131.93, 66.2], ["M9", 131.93, 70.2], ["M9", 131.93, 74.2], ["M9", 131.93, 78.2], ["M9", 131.93, 102.2], ["M9", 131.93, 106.2], ["M9", 131.93, 110.2], ["M9", 131.93, 114.2], ["M9", 131.93, 118.2], ["M9", 131.93, 142.2], ["M9", 131.93, 146.2], ["M9", 131.93, 150.2], ["M9", 131.93, 154.2], ["M9", 131.93, 158.2], ["M9", 131.93, 182.2], ["M9", 131.93, 186.2], ["M9", 131.93, 190.2], ["M9", 131.93, 194.2], ["M9", 131.93, 198.2], ["M9", 131.93, 222.2], ["M9", 131.93, 226.2], ["M9", 131.93, 230.2], ["M9", 131.93, 234.2], ["M9", 131.93, 238.2], ["M9", 131.93, 262.2], ["M9", 131.93, 266.2], ["M9", 131.93, 270.2], ["M9", 131.93, 274.2], ["M9", 131.93, 278.2], ["M9", 131.93, 302.2], ["M9", 131.93, 306.2], ["M9", 131.93, 310.2], ["M9", 131.93, 314.2], ["M9", 131.93, 318.2], ["M9", 139.2, 22.2], ["M9", 139.2, 26.2], ["M9", 139.2, 30.2], ["M9", 139.2, 34.2], ["M9", 139.2, 38.2], ["M9", 139.2, 62.2], ["M9", 139.2, 66.2], ["M9", 139.2, 70.2], ["M9", 139.2, 74.2], ["M9", 139.2, 78.2], ["M9", 139.2, 102.2], ["M9", 139.2, 106.2], ["M9", 139.2, 110.2], ["M9", 139.2, 114.2], ["M9", 139.2, 118.2], ["M9", 139.2, 142.2], ["M9", 139.2, 146.2], ["M9", 139.2, 150.2], ["M9", 139.2, 154.2], ["M9", 139.2, 158.2], ["M9", 139.2, 182.2], ["M9", 139.2, 186.2], ["M9", 139.2, 190.2], ["M9", 139.2, 194.2], ["M9", 139.2, 198.2], ["M9", 139.2, 222.2], ["M9", 139.2, 226.2], ["M9", 139.2, 230.2], ["M9", 139.2, 234.2], ["M9", 139.2, 238.2], ["M9", 139.2, 262.2], ["M9", 139.2, 266.2], ["M9", 139.2, 270.2], ["M9", 139.2, 274.2], ["M9", 139.2, 278.2], ["M9", 139.2, 302.2], ["M9", 139.2, 306.2], ["M9", 139.2, 310.2], ["M9", 139.2, 314.2], ["M9", 139.2, 318.2], ["M9", 146.47, 22.2], ["M9", 146.47, 26.2], ["M9", 146.47, 30.2], ["M9", 146.47, 34.2], ["M9", 146.47, 38.2], ["M9", 146.47, 62.2], ["M9", 146.47, 66.2], ["M9", 146.47, 70.2], ["M9", 146.47, 74.2], ["M9", 146.47, 78.2], ["M9", 146.47, 102.2], ["M9", 146.47, 106.2], ["M9", 146.47, 110.2], ["M9", 146.47, 114.2], ["M9", 146.47, 118.2], ["M9", 146.47, 142.2], ["M9", 146.47, 146.2], ["M9", 146.47, 150.2], ["M9", 146.47, 154.2], ["M9", 146.47, 158.2], ["M9", 146.47, 182.2], ["M9", 146.47, 186.2], ["M9", 146.47, 190.2], ["M9", 146.47, 194.2], ["M9", 146.47, 198.2], ["M9", 146.47, 222.2], ["M9", 146.47, 226.2], ["M9", 146.47, 230.2], ["M9", 146.47, 234.2], ["M9", 146.47, 238.2], ["M9", 146.47, 262.2], ["M9", 146.47, 266.2], ["M9", 146.47, 270.2], ["M9", 146.47, 274.2], ["M9", 146.47, 278.2], ["M9", 146.47, 302.2], ["M9", 146.47, 306.2], ["M9", 146.47, 310.2], ["M9", 146.47, 314.2], ["M9", 146.47, 318.2], ["M9", 211.93, 22.2], ["M9", 211.93, 26.2], ["M9", 211.93, 30.2], ["M9", 211.93, 34.2], ["M9", 211.93, 38.2], ["M9", 211.93, 62.2], ["M9", 211.93, 66.2], ["M9", 211.93, 70.2], ["M9", 211.93, 74.2], ["M9", 211.93, 78.2], ["M9", 211.93, 102.2], ["M9", 211.93, 106.2], ["M9", 211.93, 110.2], ["M9", 211.93, 114.2], ["M9", 211.93, 118.2], ["M9", 211.93, 142.2], ["M9", 211.93, 146.2], ["M9", 211.93, 150.2], ["M9", 211.93, 154.2], ["M9", 211.93, 158.2], ["M9", 211.93, 182.2], ["M9", 211.93, 186.2], ["M9", 211.93, 190.2], ["M9", 211.93, 194.2], ["M9", 211.93, 198.2], ["M9", 211.93, 222.2], ["M9", 211.93, 226.2], ["M9", 211.93, 230.2], ["M9", 211.93, 234.2], ["M9", 211.93, 238.2], ["M9", 211.93, 262.2], ["M9", 211.93, 266.2], ["M9", 211.93, 270.2], ["M9", 211.93, 274.2], ["M9", 211.93, 278.2], ["M9", 211.93, 302.2], ["M9", 211.93, 306.2], ["M9", 211.93, 310.2], ["M9", 211.93, 314.2], ["M9", 211.93, 318.2], ["M9", 219.2, 22.2], ["M9", 219.2, 26.2], ["M9", 219.2, 30.2], ["M9", 219.2, 34.2], ["M9", 219.2, 38.2], ["M9", 219.2, 62.2], ["M9", 219.2, 66.2], ["M9", 219.2, 70.2], ["M9", 219.2, 74.2], ["M9", 219.2, 78.2], ["M9", 219.2, 102.2], ["M9", 219.2, 106.2], ["M9", 219.2, 110.2], ["M9", 219.2, 114.2], ["M9", 219.2, 118.2], ["M9", 219.2, 142.2], ["M9", 219.2, 146.2], ["M9", 219.2, 150.2], ["M9", 219.2, 154.2], ["M9", 219.2, 158.2], ["M9", 219.2, 182.2], ["M9", 219.2, 186.2], ["M9", 219.2, 190.2], ["M9", 219.2, 194.2], ["M9", 219.2, 198.2], ["M9", 219.2, 222.2], ["M9", 219.2, 226.2], ["M9", 219.2, 230.2], ["M9", 219.2, 234.2], ["M9", 219.2, 238.2], ["M9", 219.2, 262.2], ["M9", 219.2, 266.2], ["M9", 219.2, 270.2], ["M9", 219.2, 274.2], ["M9", 219.2, 278.2], ["M9", 219.2, 302.2], ["M9", 219.2, 306.2], ["M9", 219.2, 310.2], ["M9", 219.2, 314.2], ["M9", 219.2, 318.2], ["M9", 226.47, 22.2], ["M9", 226.47, 26.2], ["M9", 226.47, 30.2], ["M9", 226.47, 34.2], ["M9", 226.47, 38.2], ["M9", 226.47, 62.2], ["M9", 226.47, 66.2], ["M9", 226.47, 70.2], ["M9", 226.47, 74.2], ["M9", 226.47, 78.2], ["M9", 226.47, 102.2], ["M9", 226.47, 106.2], ["M9", 226.47, 110.2], ["M9", 226.47, 114.2], ["M9", 226.47, 118.2], ["M9", 226.47, 142.2], ["M9", 226.47, 146.2], ["M9", 226.47, 150.2], ["M9", 226.47, 154.2], ["M9", 226.47, 158.2], ["M9", 226.47, 182.2], ["M9", 226.47, 186.2], ["M9", 226.47, 190.2], ["M9", 226.47, 194.2], ["M9", 226.47, 198.2], ["M9", 226.47, 222.2], ["M9", 226.47, 226.2], ["M9", 226.47, 230.2], ["M9", 226.47, 234.2], ["M9", 226.47, 238.2], ["M9", 226.47, 262.2], ["M9", 226.47, 266.2], ["M9", 226.47, 270.2], ["M9", 226.47, 274.2], ["M9", 226.47, 278.2], ["M9", 226.47, 302.2], ["M9", 226.47, 306.2], ["M9", 226.47, 310.2], ["M9", 226.47, 314.2], ["M9", 226.47, 318.2], ["M9", 291.93, 22.2], ["M9", 291.93, 26.2], ["M9", 291.93, 30.2], ["M9", 291.93, 34.2], ["M9", 291.93, 38.2], ["M9", 291.93, 62.2], ["M9", 291.93, 66.2], ["M9", 291.93, 70.2], ["M9", 291.93, 74.2], ["M9", 291.93, 78.2], ["M9", 291.93, 102.2], ["M9", 291.93, 106.2], ["M9", 291.93, 110.2], ["M9", 291.93, 114.2], ["M9", 291.93, 118.2], ["M9", 291.93, 142.2], ["M9", 291.93, 146.2], ["M9", 291.93, 150.2], ["M9", 291.93, 154.2], ["M9", 291.93, 158.2], ["M9", 291.93, 182.2], ["M9", 291.93, 186.2], ["M9", 291.93, 190.2], ["M9", 291.93, 194.2], ["M9", 291.93, 198.2], ["M9", 291.93, 222.2], ["M9", 291.93, 226.2], ["M9", 291.93, 230.2], ["M9", 291.93, 234.2], ["M9", 291.93, 238.2], ["M9", 291.93, 262.2], ["M9", 291.93, 266.2], ["M9", 291.93, 270.2], ["M9", 291.93, 274.2], ["M9", 291.93, 278.2], ["M9", 291.93, 302.2], ["M9", 291.93, 306.2], ["M9", 291.93, 310.2], ["M9", 291.93, 314.2], ["M9", 291.93, 318.2], ["M9", 299.2, 22.2], ["M9", 299.2, 26.2], ["M9", 299.2, 30.2], ["M9", 299.2, 34.2], ["M9", 299.2, 38.2], ["M9", 299.2, 62.2], ["M9", 299.2, 66.2], ["M9", 299.2, 70.2], ["M9", 299.2, 74.2], ["M9", 299.2, 78.2], ["M9", 299.2, 102.2], ["M9", 299.2, 106.2], ["M9", 299.2, 110.2], ["M9", 299.2, 114.2], ["M9", 299.2, 118.2], ["M9", 299.2, 142.2], ["M9", 299.2, 146.2], ["M9", 299.2, 150.2], ["M9", 299.2, 154.2], ["M9", 299.2, 158.2], ["M9", 299.2, 182.2], ["M9", 299.2, 186.2], ["M9", 299.2, 190.2], ["M9", 299.2, 194.2], ["M9", 299.2, 198.2], ["M9", 299.2, 222.2], ["M9", 299.2, 226.2], ["M9", 299.2, 230.2], ["M9", 299.2, 234.2], ["M9", 299.2, 238.2], ["M9", 299.2, 262.2], ["M9", 299.2, 266.2], ["M9", 299.2, 270.2], ["M9", 299.2, 274.2], ["M9", 299.2, 278.2], ["M9", 299.2, 302.2], ["M9", 299.2, 306.2], ["M9", 299.2, 310.2], ["M9", 299.2, 314.2], ["M9", 299.2, 318.2], ["M9", 306.47, 22.2], ["M9", 306.47, 26.2], ["M9", 306.47, 30.2], ["M9", 306.47, 34.2], ["M9", 306.47, 38.2], ["M9", 306.47, 62.2], ["M9", 306.47, 66.2], ["M9", 306.47, 70.2], ["M9", 306.47, 74.2], ["M9", 306.47, 78.2], ["M9", 306.47, 102.2], ["M9", 306.47, 106.2], ["M9", 306.47, 110.2], ["M9", 306.47, 114.2], ["M9", 306.47, 118.2], ["M9", 306.47, 142.2], ["M9", 306.47, 146.2], ["M9", 306.47, 150.2], ["M9", 306.47, 154.2], ["M9", 306.47, 158.2], ["M9", 306.47, 182.2], ["M9", 306.47, 186.2], ["M9", 306.47, 190.2], ["M9", 306.47, 194.2], ["M9", 306.47, 198.2], ["M9", 306.47, 222.2], ["M9", 306.47, 226.2], ["M9", 306.47, 230.2], ["M9", 306.47, 234.2], ["M9", 306.47, 238.2], ["M9", 306.47, 262.2], ["M9", 306.47, 266.2], ["M9", 306.47, 270.2], ["M9", 306.47, 274.2], ["M9", 306.47, 278.2], ["M9", 306.47, 302.2], ["M9", 306.47, 306.2], ["M9", 306.47, 310.2], ["M9", 306.47, 314.2], ["M9", 306.47, 318.2]]
sources.VSS = [["M9", 19.2, 22.2], ["M9", 19.2, 26.2], ["M9", 19.2, 30.2], ["M9", 19.2, 34.2], ["M9", 19.2, 38.2], ["M9", 19.2, 62.2], ["M9", 19.2, 66.2], ["M9", 19.2, 70.2], ["M9", 19.2, 74.2], ["M9", 19.2, 78.2], ["M9", 19.2, 102.2], ["M9", 19.2, 106.2], ["M9", 19.2, 110.2], ["M9", 19.2, 114.2], ["M9", 19.2, 118.2], ["M9", 19.2, 142.2], ["M9", 19.2, 146.2], ["M9", 19.2, 150.2], ["M9", 19.2, 154.2], ["M9", 19.2, 158.2], ["M9", 19.2, 182.2], ["M9", 19.2, 186.2], ["M9", 19.2, 190.2], ["M9", 19.2, 194.2], ["M9", 19.2, 198.2], ["M9", 19.2, 222.2], ["M9", 19.2, 226.2], ["M9", 19.2, 230.2], ["M9", 19.2, 234.2], ["M9", 19.2, 238.2], ["M9", 19.2, 262.2], ["M9", 19.2, 266.2], ["M9", 19.2, 270.2], ["M9", 19.2, 274.2], ["M9", 19.2, 278.2], ["M9", 19.2, 302.2], ["M9", 19.2, 306.2], ["M9", 19.2, 310.2], ["M9", 19.2, 314.2], ["M9", 19.2, 318.2], ["M9", 26.47, 22.2], ["M9", 26.47, 26.2], ["M9", 26.47, 30.2], ["M9", 26.47, 34.2], ["M9", 26.47, 38.2], ["M9", 26.47, 62.2], ["M9", 26.47, 66.2], ["M9", 26.47, 70.2], ["M9", 26.47, 74.2], ["M9", 26.47, 78.2], ["M9", 26.47, 102.2], ["M9", 26.47, 106.2], ["M9", 26.47, 110.2], ["M9", 26.47, 114.2], ["M9", 26.47, 118.2], ["M9", 26.47, 142.2], ["M9", 26.47, 146.2], ["M9", 26.47, 150.2], ["M9", 26.47, 154.2], ["M9", 26.47, 158.2], ["M9", 26.47, 182.2], ["M9", 26.47, 186.2], ["M9", 26.47, 190.2], ["M9", 26.47, 194.2], ["M9", 26.47, 198.2], ["M9", 26.47, 222.2], ["M9", 26.47, 226.2], ["M9", 26.47, 230.2], ["M9", 26.47, 234.2], ["M9", 26.47, 238.2], ["M9", 26.47, 262.2], ["M9", 26.47, 266.2], ["M9", 26.47, 270.2], ["M9", 26.47, 274.2], ["M9", 26.47, 278.2], ["M9", 26.47, 302.2], ["M9", 26.47, 306.2], ["M9", 26.47, 310.2], ["M9", 26.47, 314.2], ["M9", 26.47, 318.2], ["M9", 91.93, 22.2], ["M9", 91.93, 26.2], ["M9", 91.93, 30.2], ["M9", 91.93, 34.2], ["M9", 91.93, 38.2], ["M9", 91.93, 62.2], ["M9", 91.93, 66.2], ["M9", 91.93, 70.2], ["M9", 91.93, 74.2], ["M9", 91.93, 78.2], ["M9", 91.93, 102.2], ["M9", 91.93, 106.2], ["M9", 91.93, 110.2], ["M9", 91.93, 114.2], ["M9", 91.93, 118.2], ["M9", 91.93, 142.2], ["M9", 91.93, 146.2], ["M9", 91.93, 150.2], ["M9", 91.93, 154.2], ["M9", 91.93, 158.2], ["M9", 91.93, 182.2], ["M9", 91.93, 186.2], ["M9", 91.93, 190.2], ["M9", 91.93, 194.2], ["M9", 91.93, 198.2], ["M9", 91.93, 222.2], ["M9", 91.93, 226.2], ["M9", 91.93, 230.2], ["M9", 91.93, 234.2], ["M9", 91.93, 238.2], ["M9", 91.93, 262.2], ["M9", 91.93, 266.2], ["M9", 91.93, 270.2], ["M9", 91.93, 274.2], ["M9", 91.93, 278.2], ["M9", 91.93, 302.2], ["M9", 91.93, 306.2], ["M9", 91.93, 310.2], ["M9", 91.93, 314.2], ["M9", 91.93, 318.2], ["M9", 99.2, 22.2], ["M9", 99.2, 26.2], ["M9", 99.2, 30.2], ["M9", 99.2, 34.2], ["M9", 99.2, 38.2], ["M9", 99.2, 62.2], ["M9", 99.2, 66.2], ["M9", 99.2, 70.2], ["M9", 99.2, 74.2], ["M9", 99.2, 78.2], ["M9", 99.2, 102.2], ["M9", 99.2, 106.2], ["M9", 99.2, 110.2], ["M9", 99.2, 114.2], ["M9", 99.2, 118.2], ["M9", 99.2, 142.2], ["M9", 99.2, 146.2], ["M9", 99.2, 150.2], ["M9", 99.2, 154.2], ["M9", 99.2, 158.2], ["M9", 99.2, 182.2], ["M9", 99.2, 186.2], ["M9", 99.2, 190.2], ["M9", 99.2, 194.2], ["M9", 99.2, 198.2], ["M9", 99.2, 222.2], ["M9", 99.2, 226.2], ["M9", 99.2, 230.2], ["M9", 99.2, 234.2], ["M9", 99.2, 238.2], ["M9", 99.2, 262.2], ["M9", 99.2, 266.2], ["M9", 99.2, 270.2], ["M9", 99.2, 274.2], ["M9", 99.2, 278.2], ["M9", 99.2, 302.2], ["M9", 99.2, 306.2], ["M9", 99.2, 310.2], ["M9", 99.2, 314.2], ["M9", 99.2, 318.2], ["M9", 106.47, 22.2], ["M9", 106.47, 26.2], ["M9", 106.47, 30.2], ["M9", 106.47, 34.2], ["M9", 106.47, 38.2], ["M9", 106.47, 62.2], ["M9", 106.47, 66.2], ["M9", 106.47, 70.2], ["M9", 106.47, 74.2], ["M9", 106.47, 78.2], ["M9", 106.47, 102.2], ["M9", 106.47, 106.2], ["M9", 106.47, 110.2], ["M9", 106.47, 114.2], ["M9", 106.47, 118.2], ["M9", 106.47, 142.2], ["M9", 106.47, 146.2], ["M9", 106.47, 150.2], ["M9", 106.47, 154.2], ["M9", 106.47, 158.2], ["M9", 106.47, 182.2], ["M9", 106.47, 186.2], ["M9", 106.47, 190.2], ["M9", 106.47, 194.2], ["M9", 106.47, 198.2], ["M9", 106.47, 222.2], ["M9", 106.47, 226.2], ["M9", 106.47, 230.2], ["M9", 106.47, 234.2], ["M9", 106.47, 238.2], ["M9", 106.47, 262.2], ["M9", 106.47, 266.2], ["M9", 106.47, 270.2], ["M9", 106.47, 274.2], ["M9", 106.47, 278.2], ["M9", 106.47, 302.2], ["M9", 106.47, 306.2], ["M9", 106.47, 310.2], ["M9", 106.47, 314.2], ["M9", 106.47, 318.2], ["M9", 171.93, 22.2], ["M9", 171.93, 26.2], ["M9", 171.93, 30.2], ["M9", 171.93, 34.2], ["M9", 171.93, 38.2], ["M9", 171.93, 62.2], ["M9", 171.93, 66.2], ["M9", 171.93, 70.2], ["M9", 171.93, 74.2], ["M9", 171.93, 78.2], ["M9", 171.93, 102.2], ["M9", 171.93, 106.2], ["M9", 171.93, 110.2], ["M9", 171.93, 114.2], ["M9", 171.93, 118.2], ["M9", 171.93, 142.2], ["M9", 171.93, 146.2], ["M9", 171.93, 150.2], ["M9", 171.93, 154.2], ["M9", 171.93, 158.2], ["M9", 171.93, 182.2], ["M9", 171.93, 186.2], ["M9", 171.93, 190.2], ["M9", 171.93, 194.2], ["M9", 171.93, 198.2], ["M9", 171.93, 222.2], ["M9", 171.93, 226.2], ["M9", 171.93, 230.2], ["M9", 171.93, 234.2], ["M9", 171.93, 238.2], ["M9", 171.93, 262.2], ["M9", 171.93, 266.2], ["M9", 171.93, 270.2], ["M9", 171.93, 274.2], ["M9", 171.93, 278.2], ["M9", 171.93, 302.2], ["M9", 171.93, 306.2], ["M9", 171.93, 310.2], ["M9", 171.93, 314.2], ["M9", 171.93, 318.2], ["M9", 179.2, 22.2], ["M9", 179.2, 26.2], ["M9", 179.2, 30.2], ["M9", 179.2, 34.2], ["M9", 179.2, 38.2], ["M9", 179.2, 62.2], ["M9", 179.2, 66.2], ["M9", 179.2, 70.2], ["M9", 179.2, 74.2], ["M9", 179.2, 78.2], ["M9", 179.2, 102.2], ["M9", 179.2, 106.2], ["M9", 179.2, 110.2], ["M9", 179.2, 114.2], ["M9", 179.2, 118.2], ["M9", 179.2, 142.2], ["M9", 179.2, 146.2], ["M9", 179.2, 150.2], ["M9", 179.2, 154.2], ["M9", 179.2, 158.2], ["M9", 179.2, 182.2], ["M9", 179.2, 186.2], ["M9", 179.2, 190.2], ["M9", 179.2, 194.2], ["M9", 179.2, 198.2], ["M9", 179.2, 222.2], ["M9", 179.2, 226.2], ["M9", 179.2, 230.2], ["M9", 179.2, 234.2], ["M9", 179.2, 238.2], ["M9", 179.2, 262.2], ["M9", 179.2, 266.2], ["M9", 179.2, 270.2], ["M9", 179.2, 274.2], ["M9", 179.2, 278.2], ["M9", 179.2, 302.2], ["M9", 179.2, 306.2], ["M9", 179.2, 310.2], ["M9", 179.2, 314.2], ["M9", 179.2, 318.2], ["M9", 186.47, 22.2], ["M9", 186.47, 26.2], ["M9", 186.47, 30.2], ["M9", 186.47, 34.2], ["M9", 186.47, 38.2], ["M9", 186.47, 62.2], ["M9", 186.47, 66.2], ["M9", 186.47, 70.2], ["M9", 186.47, 74.2], ["M9", 186.47, 78.2], ["M9", 186.47, 102.2], ["M9", 186.47, 106.2], ["M9", 186.47, 110.2], ["M9", 186.47, 114.2], ["M9", 186.47, 118.2], ["M9", 186.47, 142.2], ["M9", 186.47, 146.2], ["M9", 186.47, 150.2], ["M9", 186.47, 154.2], ["M9", 186.47, 158.2], ["M9", 186.47, 182.2], ["M9", 186.47, 186.2], ["M9", 186.47, 190.2], ["M9", 186.47, 194.2], ["M9", 186.47, 198.2], ["M9", 186.47, 222.2], ["M9", 186.47, 226.2], ["M9", 186.47, 230.2], ["M9", 186.47, 234.2], ["M9", 186.47, 238.2], ["M9", 186.47, 262.2], ["M9", 186.47, 266.2], ["M9", 186.47, 270.2], ["M9", 186.47, 274.2], ["M9", 186.47, 278.2], ["M9", 186.47, 302.2], ["M9", 186.47, 306.2], ["M9", 186.47, 310.2], ["M9", 186.47, 314.2], ["M9", 186.47, 318.2], ["M9", 251.93, 22.2], ["M9", 251.93, 26.2], ["M9", 251.93, 30.2], ["M9", 251.93, 34.2], ["M9", 251.93, 38.2], ["M9", 251.93, 62.2], ["M9", 251.93, 66.2], ["M9", 251.93, 70.2], ["M9", 251.93, 74.2], ["M9", 251.93, 78.2], ["M9", 251.93, 102.2], ["M9", 251.93, 106.2], ["M9", 251.93, 110.2], ["M9", 251.93, 114.2], ["M9", 251.93, 118.2], ["M9", 251.93, 142.2], ["M9", 251.93, 146.2], ["M9", 251.93, 150.2], ["M9", 251.93, 154.2], ["M9", 251.93, 158.2], ["M9", 251.93, 182.2], ["M9", 251.93, 186.2], ["M9", 251.93, 190.2], ["M9", 251.93, 194.2], ["M9", 251.93, 198.2], ["M9", 251.93, 222.2], ["M9", 251.93, 226.2], ["M9", 251.93, 230.2], ["M9", 251.93, 234.2], ["M9", 251.93, 238.2], ["M9", 251.93, 262.2], ["M9", 251.93, 266.2], ["M9", 251.93, 270.2], ["M9", 251.93, 274.2], ["M9", 251.93, 278.2], ["M9", 251.93, 302.2], ["M9", 251.93, 306.2], ["M9", 251.93, 310.2], ["M9", 251.93, 314.2], ["M9", 251.93, 318.2], ["M9", 259.2, 22.2], ["M9", 259.2, 26.2], ["M9", 259.2, 30.2], ["M9", 259.2, 34.2], ["M9", 259.2, 38.2], ["M9", 259.2, 62.2], ["M9", 259.2, 66.2], ["M9", 259.2, 70.2], ["M9", 259.2, 74.2], ["M9", 259.2, 78.2], ["M9", 259.2, 102.2], ["M9", 259.2, 106.2], ["M9", 259.2, 110.2], ["M9", 259.2, 114.2], ["M9", 259.2, 118.2], ["M9", 259.2, 142.2], ["M9", 259.2, 146.2], ["M9", 259.2, 150.2], ["M9", 259.2, 154.2], ["M9", 259.2, 158.2], ["M9", 259.2, 182.2], ["M9", 259.2, 186.2], ["M9", 259.2, 190.2], ["M9", 259.2, 194.2], ["M9", 259.2, 198.2], ["M9", 259.2, 222.2], ["M9", 259.2, 226.2], ["M9", 259.2, 230.2], ["M9", 259.2, 234.2], ["M9", 259.2, 238.2], ["M9", 259.2, 262.2], ["M9", 259.2, 266.2], ["M9", 259.2, 270.2], ["M9", 259.2, 274.2], ["M9", 259.2, 278.2], ["M9", 259.2, 302.2], ["M9", 259.2, 306.2], ["M9", 259.2, 310.2], ["M9", 259.2, 314.2], ["M9", 259.2, 318.2], ["M9", 266.47, 22.2], ["M9", 266.47, 26.2], ["M9", 266.47, 30.2], ["M9", 266.47, 34.2], ["M9", 266.47, 38.2], ["M9", 266.47, 62.2], ["M9", 266.47, 66.2], ["M9", 266.47, 70.2], ["M9", 266.47, 74.2], ["M9", 266.47, 78.2], ["M9", 266.47, 102.2], ["M9", 266.47, 106.2], ["M9", 266.47, 110.2], ["M9", 266.47, 114.2], ["M9", 266.47, 118.2], ["M9", 266.47, 142.2], ["M9", 266.47, 146.2], ["M9", 266.47, 150.2], ["M9", 266.47, 154.2], ["M9", 266.47, 158.2], ["M9", 266.47, 182.2], ["M9", 266.47, 186.2], ["M9", 266.47, 190.2], ["M9", 266.47, 194.2], ["M9", 266.47, 198.2], ["M9", 266.47, 222.2], ["M9", 266.47, 226.2], ["M9", 266.47, 230.2], ["M9", 266.47, 234.2], ["M9", 266.47, 238.2], ["M9", 266.47, 262.2], ["M9", 266.47, 266.2], ["M9", 266.47, 270.2], ["M9", 266.47, 274.2], ["M9", 266.47, 278.2], ["M9", 266.47, 302.2], ["M9", 266.47, 306.2], ["M9", 266.47, 310.2], ["M9", 266.47, 314.2], ["M9", 266.47, 318.2]]

# the same bench with probes bound to the banks' command ports, the sram write ports and the
# write-ordering tables: the mirror-order assertion (no mirror row written before its primary),
# bank cycles by kind, and the failover payload of each table's oldest waiting failover
[[extra_bench]]
top = "barcoo_sf_tb"
files = ["model/sf_model.sv", "tb/sf_scoreboard.sv", "tb/sf_write_probe.sv", "tb/sf_command_probe.sv", "tb/sf_failover_probe.sv", "tb/barcoo_sf_tb.sv"]
defines = ["SF_WHITE_BOX"]
plusargs = ["+test=ordering,mirror", "+test=workload"]
