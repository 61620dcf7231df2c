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
# bumps on a 40 um grid, 8 rows from y = 14.44 um (centred on the die's 308.88 um) and 8 columns from x = 19.2 um, VSS and VDD in alternate
# columns; each 16 um pad meets the M9 straps of its net under it (80/11 um apart, three a pad but
# two under the first VSS column, whose west strap the grid does not have) at five points 4 um apart
# on each
sources.VDD = [["M9", 51.93, 6.44], ["M9", 51.93, 10.44], ["M9", 51.93, 14.44], ["M9", 51.93, 18.44], ["M9", 51.93, 22.44], ["M9", 51.93, 46.44], ["M9", 51.93, 50.44], ["M9", 51.93, 54.44], ["M9", 51.93, 58.44], ["M9", 51.93, 62.44], ["M9", 51.93, 86.44], ["M9", 51.93, 90.44], ["M9", 51.93, 94.44], ["M9", 51.93, 98.44], ["M9", 51.93, 102.44], ["M9", 51.93, 126.44], ["M9", 51.93, 130.44], ["M9", 51.93, 134.44], ["M9", 51.93, 138.44], ["M9", 51.93, 142.44], ["M9", 51.93, 166.44], ["M9", 51.93, 170.44], ["M9", 51.93, 174.44], ["M9", 51.93, 178.44], ["M9", 51.93, 182.44], ["M9", 51.93, 206.44], ["M9", 51.93, 210.44], ["M9", 51.93, 214.44], ["M9", 51.93, 218.44], ["M9", 51.93, 222.44], ["M9", 51.93, 246.44], ["M9", 51.93, 250.44], ["M9", 51.93, 254.44], ["M9", 51.93, 258.44], ["M9", 51.93, 262.44], ["M9", 51.93, 286.44], ["M9", 51.93, 290.44], ["M9", 51.93, 294.44], ["M9", 51.93, 298.44], ["M9", 51.93, 302.44], ["M9", 59.2, 6.44], ["M9", 59.2, 10.44], ["M9", 59.2, 14.44], ["M9", 59.2, 18.44], ["M9", 59.2, 22.44], ["M9", 59.2, 46.44], ["M9", 59.2, 50.44], ["M9", 59.2, 54.44], ["M9", 59.2, 58.44], ["M9", 59.2, 62.44], ["M9", 59.2, 86.44], ["M9", 59.2, 90.44], ["M9", 59.2, 94.44], ["M9", 59.2, 98.44], ["M9", 59.2, 102.44], ["M9", 59.2, 126.44], ["M9", 59.2, 130.44], ["M9", 59.2, 134.44], ["M9", 59.2, 138.44], ["M9", 59.2, 142.44], ["M9", 59.2, 166.44], ["M9", 59.2, 170.44], ["M9", 59.2, 174.44], ["M9", 59.2, 178.44], ["M9", 59.2, 182.44], ["M9", 59.2, 206.44], ["M9", 59.2, 210.44], ["M9", 59.2, 214.44], ["M9", 59.2, 218.44], ["M9", 59.2, 222.44], ["M9", 59.2, 246.44], ["M9", 59.2, 250.44], ["M9", 59.2, 254.44], ["M9", 59.2, 258.44], ["M9", 59.2, 262.44], ["M9", 59.2, 286.44], ["M9", 59.2, 290.44], ["M9", 59.2, 294.44], ["M9", 59.2, 298.44], ["M9", 59.2, 302.44], ["M9", 66.47, 6.44], ["M9", 66.47, 10.44], ["M9", 66.47, 14.44], ["M9", 66.47, 18.44], ["M9", 66.47, 22.44], ["M9", 66.47, 46.44], ["M9", 66.47, 50.44], ["M9", 66.47, 54.44], ["M9", 66.47, 58.44], ["M9", 66.47, 62.44], ["M9", 66.47, 86.44], ["M9", 66.47, 90.44], ["M9", 66.47, 94.44], ["M9", 66.47, 98.44], ["M9", 66.47, 102.44], ["M9", 66.47, 126.44], ["M9", 66.47, 130.44], ["M9", 66.47, 134.44], ["M9", 66.47, 138.44], ["M9", 66.47, 142.44], ["M9", 66.47, 166.44], ["M9", 66.47, 170.44], ["M9", 66.47, 174.44], ["M9", 66.47, 178.44], ["M9", 66.47, 182.44], ["M9", 66.47, 206.44], ["M9", 66.47, 210.44], ["M9", 66.47, 214.44], ["M9", 66.47, 218.44], ["M9", 66.47, 222.44], ["M9", 66.47, 246.44], ["M9", 66.47, 250.44], ["M9", 66.47, 254.44], ["M9", 66.47, 258.44], ["M9", 66.47, 262.44], ["M9", 66.47, 286.44], ["M9", 66.47, 290.44], ["M9", 66.47, 294.44], ["M9", 66.47, 298.44], ["M9", 66.47, 302.44], ["M9", 131.93, 6.44], ["M9", 131.93, 10.44], ["M9", 131.93, 14.44], ["M9", 131.93, 18.44], ["M9", 131.93, 22.44], ["M9", 131.93, 46.44], ["M9", 131.93, 50.44], ["M9", 131.93, 54.44], ["M9", 131.93, 58.44], ["M9", 131.93, 62.44], ["M9", 131.93, 86.44], ["M9", 131.93, 90.44], ["M9", 131.93, 94.44], ["M9", 131.93, 98.44], ["M9", 131.93, 102.44], ["M9", 131.93, 126.44], ["M9", 131.93, 130.44], ["M9", 131.93, 134.44], ["M9", 131.93, 138.44], ["M9", 131.93, 142.44], ["M9", 131.93, 166.44], ["M9", 131.93, 170.44], ["M9", 131.93, 174.44], ["M9", 131.93, 178.44], ["M9", 131.93, 182.44], ["M9", 131.93, 206.44], ["M9", 131.93, 210.44], ["M9", 131.93, 214.44], ["M9", 131.93, 218.44], ["M9", 131.93, 222.44], ["M9", 131.93, 246.44], ["M9", 131.93, 250.44], ["M9", 131.93, 254.44], ["M9", 131.93, 258.44], ["M9", 131.93, 262.44], ["M9", 131.93, 286.44], ["M9", 131.93, 290.44], ["M9", 131.93, 294.44], ["M9", 131.93, 298.44], ["M9", 131.93, 302.44], ["M9", 139.2, 6.44], ["M9", 139.2, 10.44], ["M9", 139.2, 14.44], ["M9", 139.2, 18.44], ["M9", 139.2, 22.44], ["M9", 139.2, 46.44], ["M9", 139.2, 50.44], ["M9", 139.2, 54.44], ["M9", 139.2, 58.44], ["M9", 139.2, 62.44], ["M9", 139.2, 86.44], ["M9", 139.2, 90.44], ["M9", 139.2, 94.44], ["M9", 139.2, 98.44], ["M9", 139.2, 102.44], ["M9", 139.2, 126.44], ["M9", 139.2, 130.44], ["M9", 139.2, 134.44], ["M9", 139.2, 138.44], ["M9", 139.2, 142.44], ["M9", 139.2, 166.44], ["M9", 139.2, 170.44], ["M9", 139.2, 174.44], ["M9", 139.2, 178.44], ["M9", 139.2, 182.44], ["M9", 139.2, 206.44], ["M9", 139.2, 210.44], ["M9", 139.2, 214.44], ["M9", 139.2, 218.44], ["M9", 139.2, 222.44], ["M9", 139.2, 246.44], ["M9", 139.2, 250.44], ["M9", 139.2, 254.44], ["M9", 139.2, 258.44], ["M9", 139.2, 262.44], ["M9", 139.2, 286.44], ["M9", 139.2, 290.44], ["M9", 139.2, 294.44], ["M9", 139.2, 298.44], ["M9", 139.2, 302.44], ["M9", 146.47, 6.44], ["M9", 146.47, 10.44], ["M9", 146.47, 14.44], ["M9", 146.47, 18.44], ["M9", 146.47, 22.44], ["M9", 146.47, 46.44], ["M9", 146.47, 50.44], ["M9", 146.47, 54.44], ["M9", 146.47, 58.44], ["M9", 146.47, 62.44], ["M9", 146.47, 86.44], ["M9", 146.47, 90.44], ["M9", 146.47, 94.44], ["M9", 146.47, 98.44], ["M9", 146.47, 102.44], ["M9", 146.47, 126.44], ["M9", 146.47, 130.44], ["M9", 146.47, 134.44], ["M9", 146.47, 138.44], ["M9", 146.47, 142.44], ["M9", 146.47, 166.44], ["M9", 146.47, 170.44], ["M9", 146.47, 174.44], ["M9", 146.47, 178.44], ["M9", 146.47, 182.44], ["M9", 146.47, 206.44], ["M9", 146.47, 210.44], ["M9", 146.47, 214.44], ["M9", 146.47, 218.44], ["M9", 146.47, 222.44], ["M9", 146.47, 246.44], ["M9", 146.47, 250.44], ["M9", 146.47, 254.44], ["M9", 146.47, 258.44], ["M9", 146.47, 262.44], ["M9", 146.47, 286.44], ["M9", 146.47, 290.44], ["M9", 146.47, 294.44], ["M9", 146.47, 298.44], ["M9", 146.47, 302.44], ["M9", 211.93, 6.44], ["M9", 211.93, 10.44], ["M9", 211.93, 14.44], ["M9", 211.93, 18.44], ["M9", 211.93, 22.44], ["M9", 211.93, 46.44], ["M9", 211.93, 50.44], ["M9", 211.93, 54.44], ["M9", 211.93, 58.44], ["M9", 211.93, 62.44], ["M9", 211.93, 86.44], ["M9", 211.93, 90.44], ["M9", 211.93, 94.44], ["M9", 211.93, 98.44], ["M9", 211.93, 102.44], ["M9", 211.93, 126.44], ["M9", 211.93, 130.44], ["M9", 211.93, 134.44], ["M9", 211.93, 138.44], ["M9", 211.93, 142.44], ["M9", 211.93, 166.44], ["M9", 211.93, 170.44], ["M9", 211.93, 174.44], ["M9", 211.93, 178.44], ["M9", 211.93, 182.44], ["M9", 211.93, 206.44], ["M9", 211.93, 210.44], ["M9", 211.93, 214.44], ["M9", 211.93, 218.44], ["M9", 211.93, 222.44], ["M9", 211.93, 246.44], ["M9", 211.93, 250.44], ["M9", 211.93, 254.44], ["M9", 211.93, 258.44], ["M9", 211.93, 262.44], ["M9", 211.93, 286.44], ["M9", 211.93, 290.44], ["M9", 211.93, 294.44], ["M9", 211.93, 298.44], ["M9", 211.93, 302.44], ["M9", 219.2, 6.44], ["M9", 219.2, 10.44], ["M9", 219.2, 14.44], ["M9", 219.2, 18.44], ["M9", 219.2, 22.44], ["M9", 219.2, 46.44], ["M9", 219.2, 50.44], ["M9", 219.2, 54.44], ["M9", 219.2, 58.44], ["M9", 219.2, 62.44], ["M9", 219.2, 86.44], ["M9", 219.2, 90.44], ["M9", 219.2, 94.44], ["M9", 219.2, 98.44], ["M9", 219.2, 102.44], ["M9", 219.2, 126.44], ["M9", 219.2, 130.44], ["M9", 219.2, 134.44], ["M9", 219.2, 138.44], ["M9", 219.2, 142.44], ["M9", 219.2, 166.44], ["M9", 219.2, 170.44], ["M9", 219.2, 174.44], ["M9", 219.2, 178.44], ["M9", 219.2, 182.44], ["M9", 219.2, 206.44], ["M9", 219.2, 210.44], ["M9", 219.2, 214.44], ["M9", 219.2, 218.44], ["M9", 219.2, 222.44], ["M9", 219.2, 246.44], ["M9", 219.2, 250.44], ["M9", 219.2, 254.44], ["M9", 219.2, 258.44], ["M9", 219.2, 262.44], ["M9", 219.2, 286.44], ["M9", 219.2, 290.44], ["M9", 219.2, 294.44], ["M9", 219.2, 298.44], ["M9", 219.2, 302.44], ["M9", 226.47, 6.44], ["M9", 226.47, 10.44], ["M9", 226.47, 14.44], ["M9", 226.47, 18.44], ["M9", 226.47, 22.44], ["M9", 226.47, 46.44], ["M9", 226.47, 50.44], ["M9", 226.47, 54.44], ["M9", 226.47, 58.44], ["M9", 226.47, 62.44], ["M9", 226.47, 86.44], ["M9", 226.47, 90.44], ["M9", 226.47, 94.44], ["M9", 226.47, 98.44], ["M9", 226.47, 102.44], ["M9", 226.47, 126.44], ["M9", 226.47, 130.44], ["M9", 226.47, 134.44], ["M9", 226.47, 138.44], ["M9", 226.47, 142.44], ["M9", 226.47, 166.44], ["M9", 226.47, 170.44], ["M9", 226.47, 174.44], ["M9", 226.47, 178.44], ["M9", 226.47, 182.44], ["M9", 226.47, 206.44], ["M9", 226.47, 210.44], ["M9", 226.47, 214.44], ["M9", 226.47, 218.44], ["M9", 226.47, 222.44], ["M9", 226.47, 246.44], ["M9", 226.47, 250.44], ["M9", 226.47, 254.44], ["M9", 226.47, 258.44], ["M9", 226.47, 262.44], ["M9", 226.47, 286.44], ["M9", 226.47, 290.44], ["M9", 226.47, 294.44], ["M9", 226.47, 298.44], ["M9", 226.47, 302.44], ["M9", 291.93, 6.44], ["M9", 291.93, 10.44], ["M9", 291.93, 14.44], ["M9", 291.93, 18.44], ["M9", 291.93, 22.44], ["M9", 291.93, 46.44], ["M9", 291.93, 50.44], ["M9", 291.93, 54.44], ["M9", 291.93, 58.44], ["M9", 291.93, 62.44], ["M9", 291.93, 86.44], ["M9", 291.93, 90.44], ["M9", 291.93, 94.44], ["M9", 291.93, 98.44], ["M9", 291.93, 102.44], ["M9", 291.93, 126.44], ["M9", 291.93, 130.44], ["M9", 291.93, 134.44], ["M9", 291.93, 138.44], ["M9", 291.93, 142.44], ["M9", 291.93, 166.44], ["M9", 291.93, 170.44], ["M9", 291.93, 174.44], ["M9", 291.93, 178.44], ["M9", 291.93, 182.44], ["M9", 291.93, 206.44], ["M9", 291.93, 210.44], ["M9", 291.93, 214.44], ["M9", 291.93, 218.44], ["M9", 291.93, 222.44], ["M9", 291.93, 246.44], ["M9", 291.93, 250.44], ["M9", 291.93, 254.44], ["M9", 291.93, 258.44], ["M9", 291.93, 262.44], ["M9", 291.93, 286.44], ["M9", 291.93, 290.44], ["M9", 291.93, 294.44], ["M9", 291.93, 298.44], ["M9", 291.93, 302.44], ["M9", 299.2, 6.44], ["M9", 299.2, 10.44], ["M9", 299.2, 14.44], ["M9", 299.2, 18.44], ["M9", 299.2, 22.44], ["M9", 299.2, 46.44], ["M9", 299.2, 50.44], ["M9", 299.2, 54.44], ["M9", 299.2, 58.44], ["M9", 299.2, 62.44], ["M9", 299.2, 86.44], ["M9", 299.2, 90.44], ["M9", 299.2, 94.44], ["M9", 299.2, 98.44], ["M9", 299.2, 102.44], ["M9", 299.2, 126.44], ["M9", 299.2, 130.44], ["M9", 299.2, 134.44], ["M9", 299.2, 138.44], ["M9", 299.2, 142.44], ["M9", 299.2, 166.44], ["M9", 299.2, 170.44], ["M9", 299.2, 174.44], ["M9", 299.2, 178.44], ["M9", 299.2, 182.44], ["M9", 299.2, 206.44], ["M9", 299.2, 210.44], ["M9", 299.2, 214.44], ["M9", 299.2, 218.44], ["M9", 299.2, 222.44], ["M9", 299.2, 246.44], ["M9", 299.2, 250.44], ["M9", 299.2, 254.44], ["M9", 299.2, 258.44], ["M9", 299.2, 262.44], ["M9", 299.2, 286.44], ["M9", 299.2, 290.44], ["M9", 299.2, 294.44], ["M9", 299.2, 298.44], ["M9", 299.2, 302.44], ["M9", 306.47, 6.44], ["M9", 306.47, 10.44], ["M9", 306.47, 14.44], ["M9", 306.47, 18.44], ["M9", 306.47, 22.44], ["M9", 306.47, 46.44], ["M9", 306.47, 50.44], ["M9", 306.47, 54.44], ["M9", 306.47, 58.44], ["M9", 306.47, 62.44], ["M9", 306.47, 86.44], ["M9", 306.47, 90.44], ["M9", 306.47, 94.44], ["M9", 306.47, 98.44], ["M9", 306.47, 102.44], ["M9", 306.47, 126.44], ["M9", 306.47, 130.44], ["M9", 306.47, 134.44], ["M9", 306.47, 138.44], ["M9", 306.47, 142.44], ["M9", 306.47, 166.44], ["M9", 306.47, 170.44], ["M9", 306.47, 174.44], ["M9", 306.47, 178.44], ["M9", 306.47, 182.44], ["M9", 306.47, 206.44], ["M9", 306.47, 210.44], ["M9", 306.47, 214.44], ["M9", 306.47, 218.44], ["M9", 306.47, 222.44], ["M9", 306.47, 246.44], ["M9", 306.47, 250.44], ["M9", 306.47, 254.44], ["M9", 306.47, 258.44], ["M9", 306.47, 262.44], ["M9", 306.47, 286.44], ["M9", 306.47, 290.44], ["M9", 306.47, 294.44], ["M9", 306.47, 298.44], ["M9", 306.47, 302.44]]
sources.VSS = [["M9", 19.2, 6.44], ["M9", 19.2, 10.44], ["M9", 19.2, 14.44], ["M9", 19.2, 18.44], ["M9", 19.2, 22.44], ["M9", 19.2, 46.44], ["M9", 19.2, 50.44], ["M9", 19.2, 54.44], ["M9", 19.2, 58.44], ["M9", 19.2, 62.44], ["M9", 19.2, 86.44], ["M9", 19.2, 90.44], ["M9", 19.2, 94.44], ["M9", 19.2, 98.44], ["M9", 19.2, 102.44], ["M9", 19.2, 126.44], ["M9", 19.2, 130.44], ["M9", 19.2, 134.44], ["M9", 19.2, 138.44], ["M9", 19.2, 142.44], ["M9", 19.2, 166.44], ["M9", 19.2, 170.44], ["M9", 19.2, 174.44], ["M9", 19.2, 178.44], ["M9", 19.2, 182.44], ["M9", 19.2, 206.44], ["M9", 19.2, 210.44], ["M9", 19.2, 214.44], ["M9", 19.2, 218.44], ["M9", 19.2, 222.44], ["M9", 19.2, 246.44], ["M9", 19.2, 250.44], ["M9", 19.2, 254.44], ["M9", 19.2, 258.44], ["M9", 19.2, 262.44], ["M9", 19.2, 286.44], ["M9", 19.2, 290.44], ["M9", 19.2, 294.44], ["M9", 19.2, 298.44], ["M9", 19.2, 302.44], ["M9", 26.47, 6.44], ["M9", 26.47, 10.44], ["M9", 26.47, 14.44], ["M9", 26.47, 18.44], ["M9", 26.47, 22.44], ["M9", 26.47, 46.44], ["M9", 26.47, 50.44], ["M9", 26.47, 54.44], ["M9", 26.47, 58.44], ["M9", 26.47, 62.44], ["M9", 26.47, 86.44], ["M9", 26.47, 90.44], ["M9", 26.47, 94.44], ["M9", 26.47, 98.44], ["M9", 26.47, 102.44], ["M9", 26.47, 126.44], ["M9", 26.47, 130.44], ["M9", 26.47, 134.44], ["M9", 26.47, 138.44], ["M9", 26.47, 142.44], ["M9", 26.47, 166.44], ["M9", 26.47, 170.44], ["M9", 26.47, 174.44], ["M9", 26.47, 178.44], ["M9", 26.47, 182.44], ["M9", 26.47, 206.44], ["M9", 26.47, 210.44], ["M9", 26.47, 214.44], ["M9", 26.47, 218.44], ["M9", 26.47, 222.44], ["M9", 26.47, 246.44], ["M9", 26.47, 250.44], ["M9", 26.47, 254.44], ["M9", 26.47, 258.44], ["M9", 26.47, 262.44], ["M9", 26.47, 286.44], ["M9", 26.47, 290.44], ["M9", 26.47, 294.44], ["M9", 26.47, 298.44], ["M9", 26.47, 302.44], ["M9", 91.93, 6.44], ["M9", 91.93, 10.44], ["M9", 91.93, 14.44], ["M9", 91.93, 18.44], ["M9", 91.93, 22.44], ["M9", 91.93, 46.44], ["M9", 91.93, 50.44], ["M9", 91.93, 54.44], ["M9", 91.93, 58.44], ["M9", 91.93, 62.44], ["M9", 91.93, 86.44], ["M9", 91.93, 90.44], ["M9", 91.93, 94.44], ["M9", 91.93, 98.44], ["M9", 91.93, 102.44], ["M9", 91.93, 126.44], ["M9", 91.93, 130.44], ["M9", 91.93, 134.44], ["M9", 91.93, 138.44], ["M9", 91.93, 142.44], ["M9", 91.93, 166.44], ["M9", 91.93, 170.44], ["M9", 91.93, 174.44], ["M9", 91.93, 178.44], ["M9", 91.93, 182.44], ["M9", 91.93, 206.44], ["M9", 91.93, 210.44], ["M9", 91.93, 214.44], ["M9", 91.93, 218.44], ["M9", 91.93, 222.44], ["M9", 91.93, 246.44], ["M9", 91.93, 250.44], ["M9", 91.93, 254.44], ["M9", 91.93, 258.44], ["M9", 91.93, 262.44], ["M9", 91.93, 286.44], ["M9", 91.93, 290.44], ["M9", 91.93, 294.44], ["M9", 91.93, 298.44], ["M9", 91.93, 302.44], ["M9", 99.2, 6.44], ["M9", 99.2, 10.44], ["M9", 99.2, 14.44], ["M9", 99.2, 18.44], ["M9", 99.2, 22.44], ["M9", 99.2, 46.44], ["M9", 99.2, 50.44], ["M9", 99.2, 54.44], ["M9", 99.2, 58.44], ["M9", 99.2, 62.44], ["M9", 99.2, 86.44], ["M9", 99.2, 90.44], ["M9", 99.2, 94.44], ["M9", 99.2, 98.44], ["M9", 99.2, 102.44], ["M9", 99.2, 126.44], ["M9", 99.2, 130.44], ["M9", 99.2, 134.44], ["M9", 99.2, 138.44], ["M9", 99.2, 142.44], ["M9", 99.2, 166.44], ["M9", 99.2, 170.44], ["M9", 99.2, 174.44], ["M9", 99.2, 178.44], ["M9", 99.2, 182.44], ["M9", 99.2, 206.44], ["M9", 99.2, 210.44], ["M9", 99.2, 214.44], ["M9", 99.2, 218.44], ["M9", 99.2, 222.44], ["M9", 99.2, 246.44], ["M9", 99.2, 250.44], ["M9", 99.2, 254.44], ["M9", 99.2, 258.44], ["M9", 99.2, 262.44], ["M9", 99.2, 286.44], ["M9", 99.2, 290.44], ["M9", 99.2, 294.44], ["M9", 99.2, 298.44], ["M9", 99.2, 302.44], ["M9", 106.47, 6.44], ["M9", 106.47, 10.44], ["M9", 106.47, 14.44], ["M9", 106.47, 18.44], ["M9", 106.47, 22.44], ["M9", 106.47, 46.44], ["M9", 106.47, 50.44], ["M9", 106.47, 54.44], ["M9", 106.47, 58.44], ["M9", 106.47, 62.44], ["M9", 106.47, 86.44], ["M9", 106.47, 90.44], ["M9", 106.47, 94.44], ["M9", 106.47, 98.44], ["M9", 106.47, 102.44], ["M9", 106.47, 126.44], ["M9", 106.47, 130.44], ["M9", 106.47, 134.44], ["M9", 106.47, 138.44], ["M9", 106.47, 142.44], ["M9", 106.47, 166.44], ["M9", 106.47, 170.44], ["M9", 106.47, 174.44], ["M9", 106.47, 178.44], ["M9", 106.47, 182.44], ["M9", 106.47, 206.44], ["M9", 106.47, 210.44], ["M9", 106.47, 214.44], ["M9", 106.47, 218.44], ["M9", 106.47, 222.44], ["M9", 106.47, 246.44], ["M9", 106.47, 250.44], ["M9", 106.47, 254.44], ["M9", 106.47, 258.44], ["M9", 106.47, 262.44], ["M9", 106.47, 286.44], ["M9", 106.47, 290.44], ["M9", 106.47, 294.44], ["M9", 106.47, 298.44], ["M9", 106.47, 302.44], ["M9", 171.93, 6.44], ["M9", 171.93, 10.44], ["M9", 171.93, 14.44], ["M9", 171.93, 18.44], ["M9", 171.93, 22.44], ["M9", 171.93, 46.44], ["M9", 171.93, 50.44], ["M9", 171.93, 54.44], ["M9", 171.93, 58.44], ["M9", 171.93, 62.44], ["M9", 171.93, 86.44], ["M9", 171.93, 90.44], ["M9", 171.93, 94.44], ["M9", 171.93, 98.44], ["M9", 171.93, 102.44], ["M9", 171.93, 126.44], ["M9", 171.93, 130.44], ["M9", 171.93, 134.44], ["M9", 171.93, 138.44], ["M9", 171.93, 142.44], ["M9", 171.93, 166.44], ["M9", 171.93, 170.44], ["M9", 171.93, 174.44], ["M9", 171.93, 178.44], ["M9", 171.93, 182.44], ["M9", 171.93, 206.44], ["M9", 171.93, 210.44], ["M9", 171.93, 214.44], ["M9", 171.93, 218.44], ["M9", 171.93, 222.44], ["M9", 171.93, 246.44], ["M9", 171.93, 250.44], ["M9", 171.93, 254.44], ["M9", 171.93, 258.44], ["M9", 171.93, 262.44], ["M9", 171.93, 286.44], ["M9", 171.93, 290.44], ["M9", 171.93, 294.44], ["M9", 171.93, 298.44], ["M9", 171.93, 302.44], ["M9", 179.2, 6.44], ["M9", 179.2, 10.44], ["M9", 179.2, 14.44], ["M9", 179.2, 18.44], ["M9", 179.2, 22.44], ["M9", 179.2, 46.44], ["M9", 179.2, 50.44], ["M9", 179.2, 54.44], ["M9", 179.2, 58.44], ["M9", 179.2, 62.44], ["M9", 179.2, 86.44], ["M9", 179.2, 90.44], ["M9", 179.2, 94.44], ["M9", 179.2, 98.44], ["M9", 179.2, 102.44], ["M9", 179.2, 126.44], ["M9", 179.2, 130.44], ["M9", 179.2, 134.44], ["M9", 179.2, 138.44], ["M9", 179.2, 142.44], ["M9", 179.2, 166.44], ["M9", 179.2, 170.44], ["M9", 179.2, 174.44], ["M9", 179.2, 178.44], ["M9", 179.2, 182.44], ["M9", 179.2, 206.44], ["M9", 179.2, 210.44], ["M9", 179.2, 214.44], ["M9", 179.2, 218.44], ["M9", 179.2, 222.44], ["M9", 179.2, 246.44], ["M9", 179.2, 250.44], ["M9", 179.2, 254.44], ["M9", 179.2, 258.44], ["M9", 179.2, 262.44], ["M9", 179.2, 286.44], ["M9", 179.2, 290.44], ["M9", 179.2, 294.44], ["M9", 179.2, 298.44], ["M9", 179.2, 302.44], ["M9", 186.47, 6.44], ["M9", 186.47, 10.44], ["M9", 186.47, 14.44], ["M9", 186.47, 18.44], ["M9", 186.47, 22.44], ["M9", 186.47, 46.44], ["M9", 186.47, 50.44], ["M9", 186.47, 54.44], ["M9", 186.47, 58.44], ["M9", 186.47, 62.44], ["M9", 186.47, 86.44], ["M9", 186.47, 90.44], ["M9", 186.47, 94.44], ["M9", 186.47, 98.44], ["M9", 186.47, 102.44], ["M9", 186.47, 126.44], ["M9", 186.47, 130.44], ["M9", 186.47, 134.44], ["M9", 186.47, 138.44], ["M9", 186.47, 142.44], ["M9", 186.47, 166.44], ["M9", 186.47, 170.44], ["M9", 186.47, 174.44], ["M9", 186.47, 178.44], ["M9", 186.47, 182.44], ["M9", 186.47, 206.44], ["M9", 186.47, 210.44], ["M9", 186.47, 214.44], ["M9", 186.47, 218.44], ["M9", 186.47, 222.44], ["M9", 186.47, 246.44], ["M9", 186.47, 250.44], ["M9", 186.47, 254.44], ["M9", 186.47, 258.44], ["M9", 186.47, 262.44], ["M9", 186.47, 286.44], ["M9", 186.47, 290.44], ["M9", 186.47, 294.44], ["M9", 186.47, 298.44], ["M9", 186.47, 302.44], ["M9", 251.93, 6.44], ["M9", 251.93, 10.44], ["M9", 251.93, 14.44], ["M9", 251.93, 18.44], ["M9", 251.93, 22.44], ["M9", 251.93, 46.44], ["M9", 251.93, 50.44], ["M9", 251.93, 54.44], ["M9", 251.93, 58.44], ["M9", 251.93, 62.44], ["M9", 251.93, 86.44], ["M9", 251.93, 90.44], ["M9", 251.93, 94.44], ["M9", 251.93, 98.44], ["M9", 251.93, 102.44], ["M9", 251.93, 126.44], ["M9", 251.93, 130.44], ["M9", 251.93, 134.44], ["M9", 251.93, 138.44], ["M9", 251.93, 142.44], ["M9", 251.93, 166.44], ["M9", 251.93, 170.44], ["M9", 251.93, 174.44], ["M9", 251.93, 178.44], ["M9", 251.93, 182.44], ["M9", 251.93, 206.44], ["M9", 251.93, 210.44], ["M9", 251.93, 214.44], ["M9", 251.93, 218.44], ["M9", 251.93, 222.44], ["M9", 251.93, 246.44], ["M9", 251.93, 250.44], ["M9", 251.93, 254.44], ["M9", 251.93, 258.44], ["M9", 251.93, 262.44], ["M9", 251.93, 286.44], ["M9", 251.93, 290.44], ["M9", 251.93, 294.44], ["M9", 251.93, 298.44], ["M9", 251.93, 302.44], ["M9", 259.2, 6.44], ["M9", 259.2, 10.44], ["M9", 259.2, 14.44], ["M9", 259.2, 18.44], ["M9", 259.2, 22.44], ["M9", 259.2, 46.44], ["M9", 259.2, 50.44], ["M9", 259.2, 54.44], ["M9", 259.2, 58.44], ["M9", 259.2, 62.44], ["M9", 259.2, 86.44], ["M9", 259.2, 90.44], ["M9", 259.2, 94.44], ["M9", 259.2, 98.44], ["M9", 259.2, 102.44], ["M9", 259.2, 126.44], ["M9", 259.2, 130.44], ["M9", 259.2, 134.44], ["M9", 259.2, 138.44], ["M9", 259.2, 142.44], ["M9", 259.2, 166.44], ["M9", 259.2, 170.44], ["M9", 259.2, 174.44], ["M9", 259.2, 178.44], ["M9", 259.2, 182.44], ["M9", 259.2, 206.44], ["M9", 259.2, 210.44], ["M9", 259.2, 214.44], ["M9", 259.2, 218.44], ["M9", 259.2, 222.44], ["M9", 259.2, 246.44], ["M9", 259.2, 250.44], ["M9", 259.2, 254.44], ["M9", 259.2, 258.44], ["M9", 259.2, 262.44], ["M9", 259.2, 286.44], ["M9", 259.2, 290.44], ["M9", 259.2, 294.44], ["M9", 259.2, 298.44], ["M9", 259.2, 302.44], ["M9", 266.47, 6.44], ["M9", 266.47, 10.44], ["M9", 266.47, 14.44], ["M9", 266.47, 18.44], ["M9", 266.47, 22.44], ["M9", 266.47, 46.44], ["M9", 266.47, 50.44], ["M9", 266.47, 54.44], ["M9", 266.47, 58.44], ["M9", 266.47, 62.44], ["M9", 266.47, 86.44], ["M9", 266.47, 90.44], ["M9", 266.47, 94.44], ["M9", 266.47, 98.44], ["M9", 266.47, 102.44], ["M9", 266.47, 126.44], ["M9", 266.47, 130.44], ["M9", 266.47, 134.44], ["M9", 266.47, 138.44], ["M9", 266.47, 142.44], ["M9", 266.47, 166.44], ["M9", 266.47, 170.44], ["M9", 266.47, 174.44], ["M9", 266.47, 178.44], ["M9", 266.47, 182.44], ["M9", 266.47, 206.44], ["M9", 266.47, 210.44], ["M9", 266.47, 214.44], ["M9", 266.47, 218.44], ["M9", 266.47, 222.44], ["M9", 266.47, 246.44], ["M9", 266.47, 250.44], ["M9", 266.47, 254.44], ["M9", 266.47, 258.44], ["M9", 266.47, 262.44], ["M9", 266.47, 286.44], ["M9", 266.47, 290.44], ["M9", 266.47, 294.44], ["M9", 266.47, 298.44], ["M9", 266.47, 302.44]]

# the same bench with probes bound to the banks' command ports, the sram write ports and the
# write-ordering tables: the mirror-order assertion (no mirror row written before its primary),
# bank cycles by kind, and the failover payload of each table's oldest waiting failover
[[extra_bench]]
top = "barcoo_sf_tb"
files = ["model/sf_model.sv", "tb/sf_scoreboard.sv", "tb/sf_write_probe.sv", "tb/sf_command_probe.sv", "tb/sf_failover_probe.sv", "tb/barcoo_sf_tb.sv"]
defines = ["SF_WHITE_BOX"]
plusargs = ["+test=ordering,mirror", "+test=workload"]
