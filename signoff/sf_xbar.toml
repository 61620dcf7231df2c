include = "signoff/sf_xbar.limits.toml"
design = "designs/sf_xbar.json"

[files]
synth = "build/sf_xbar/1_2_yosys.v"
odb = "build/sf_xbar_eco/6_final.odb"
gds = "build/sf_xbar_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sf_xbar/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sf_xbar/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["port_req_flit[0]", "port_req_flit[1]", "port_req_flit[2]", "port_req_flit[64]", "port_req_flit[65]", "port_req_flit[66]", "port_req_flit[128]", "port_req_flit[129]", "port_req_flit[130]", "port_req_flit[192]", "port_req_flit[193]", "port_req_flit[194]"]
reason = "bits [2:0] of each port's request flit are ignored by the interface, so the crossbar reads none of them"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# port budgets, derived in the crossbar's physical design
[[timing.port]]
name = ["cmd_*", "mirror_in_*"]
modes = ["func"]
output_ns = [-0.025, 0.580]

[[timing.port]]
name = ["res_*", "mirror_out_*"]
modes = ["func"]
input_ns = [0.025, 0.280]

[[timing.port]]
name = ["port_req_credit*", "port_rsp_valid*", "port_rsp_flit*", "cfg_req_*", "err_*"]
modes = ["func"]
output_ns = [-0.025, 0.550]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.600]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.025, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [-0.025, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the bench tests the crossbar where it stands, beside the banks and their srams
[[macro]]
name = "fakeram_256x64"

# the bench's sustained run, over its measured window of 3,000 cycles after reset, set-up and warm-up,
# as at the bank; the crossbar holds no SRAM
[power]
workload = "test=workload"
from_ns = 700
to_ns = 3360
