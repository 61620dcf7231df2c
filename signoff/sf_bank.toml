include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/1_2_yosys.v"
odb = "build/sf_bank_fix/6_final.odb"
gds = "build/sf_bank_fix/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sf_bank/shift.sdc"]

# port budgets of the partition, from its register-to-pin delays
[[timing.port]]
name = ["cmd_valid", "cmd_kind*", "cmd_row*", "cmd_entry*", "mirror_in_data*", "mirror_in_way*"]
modes = ["func"]
input_ns = [0.025, 0.170]

[[timing.port]]
name = ["cmd_*", "mirror_in_*"]
modes = ["func"]
input_ns = [0.025, 0.220]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.025, 0.250]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.025, 0.500]

[[timing.port]]
name = ["res_*", "mirror_out_*", "scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [-0.025, 3.0]

[[timing.port]]
name = ["mirror_out_*"]
load_ff = 40

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chain is stitched by placement after synthesis"

# the bench's sustained run, over its measured window of 3,000 cycles after reset, set-up and warm-up;
# each sram is brought to 4.5 mW at full activity (derived in the bank's physical design document)
[power]
workload = "test=workload"
from_ns = 700
to_ns = 3360
macro_mw.fakeram_256x64 = 1.33

# the same bench with probes bound to the banks' command ports, the sram write ports and the
# write-ordering tables: the mirror-order assertion (no mirror row written before its primary),
# bank cycles by kind, and the failover payload of each table's oldest waiting failover
[[extra_bench]]
top = "barcoo_sf_tb"
files = ["rtl/sf_xbar_queue.sv", "rtl/sf_xbar_arbiter.sv", "rtl/sf_xbar_wot.sv", "rtl/sf_xbar_command.sv", "rtl/sf_xbar_barrier.sv", "rtl/sf_xbar_response.sv", "rtl/sf_xbar_error.sv", "rtl/sf_xbar.sv", "rtl/sf_top_reset.sv", "rtl/sf_top_req_port.sv", "rtl/sf_top_rsp_port.sv", "rtl/sf_top_link.sv", "rtl/sf_config.sv", "rtl/barcoo_sf.sv", "model/sf_model.sv", "tb/sf_scoreboard.sv", "tb/sf_write_probe.sv", "tb/sf_command_probe.sv", "tb/sf_failover_probe.sv", "tb/barcoo_sf_tb.sv"]
defines = ["SF_WHITE_BOX"]
plusargs = ["+test=ordering,mirror", "+test=workload"]
