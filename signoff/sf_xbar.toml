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
name = ["cmd_valid*", "cmd_kind*", "cmd_row*", "cmd_entry*"]
modes = ["func"]
output_ns = [-0.025, 0.700]

[[timing.port]]
name = ["cmd_*", "offer_out_*", "failover_out_*"]
modes = ["func"]
output_ns = [-0.025, 0.650]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.025, 0.280]

[[timing.port]]
name = ["offer_in_*", "failover_in_*"]
modes = ["func"]
input_ns = [0.025, 0.450]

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
name = ["offer_out_*", "failover_out_*"]
load_ff = 60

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

# the same bench with probes bound to the banks' command ports, the sram write ports and the
# write-ordering tables: the mirror-order assertion (no mirror row written before its primary),
# bank cycles by kind, and the failover payload of each table's oldest waiting failover
[[extra_bench]]
top = "barcoo_sf_tb"
files = ["rtl/sf_sram_256x64.sv", "rtl/sf_secded_encode.sv", "rtl/sf_secded_decode.sv", "rtl/sf_bank_lowest.sv", "rtl/sf_bank_inject.sv", "rtl/sf_bank_way.sv", "rtl/sf_bank_match.sv", "rtl/sf_bank_answer.sv", "rtl/sf_bank_update.sv", "rtl/sf_bank_victim.sv", "rtl/sf_bank_buffer.sv", "rtl/sf_bank_slots.sv", "rtl/sf_bank.sv", "rtl/sf_top_reset.sv", "rtl/sf_top_req_port.sv", "rtl/sf_top_rsp_port.sv", "rtl/sf_top_link.sv", "rtl/sf_config.sv", "rtl/barcoo_sf.sv", "model/sf_model.sv", "tb/sf_scoreboard.sv", "tb/sf_write_probe.sv", "tb/sf_command_probe.sv", "tb/sf_failover_probe.sv", "tb/barcoo_sf_tb.sv"]
defines = ["SF_WHITE_BOX"]
plusargs = ["+test=ordering,mirror", "+test=workload"]
