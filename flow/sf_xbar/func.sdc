create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the flow leaves scan enable free, so that its net is buffered and shift paths get hold repair
if {![info exists ::env(SCAN_EN_FREE)]} {
  # scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request and response ports, configuration
set from_top [get_ports {port_req_valid* port_req_flit* port_rsp_credit* cfg_enable cfg_way_disable* cfg_rsp_*}]
set_input_delay {*}$outside -max 300 $from_top
set_input_delay {*}$outside -min 25 $from_top

set to_top [get_ports {port_req_credit* port_rsp_valid* port_rsp_flit* cfg_req_* err_*}]
set_output_delay {*}$outside -max 550 $to_top
set_output_delay {*}$outside -min -25 $to_top

# bank commands, from registers beside the pins. Those that reach the bank's srams in the bank's
# own cycle leave the bank 170 ps, and the rest, which reach only flops in the bank, 220 ps
set sram_commands [get_ports {cmd_valid* cmd_kind* cmd_row* cmd_entry*}]
set_output_delay {*}$outside -max 700 $sram_commands
set_output_delay {*}$outside -min -25 $sram_commands

set commands [get_ports {cmd_opcode* cmd_source* cmd_tag* cmd_bank* cmd_port* cmd_txn* cmd_size*
  cmd_way_enable* cmd_pointer* cmd_primary_bad* cmd_send_* cmd_answer_take*}]
set_output_delay {*}$outside -max 650 $commands
set_output_delay {*}$outside -min -25 $commands

set results [get_ports {res_*}]
set_input_delay {*}$outside -max 280 $results
set_input_delay {*}$outside -min 25 $results

# payloads that the top carries over the banks: 212 ps to leave the crossbar, and 238 ps for the
# top's wire
set relay_out [get_ports {offer_out_* failover_out_*}]
set_output_delay {*}$outside -max 650 $relay_out
set_output_delay {*}$outside -min -25 $relay_out

# each relay output drives about 300 um of the top's M6 with no buffer on the way
set_load 60 $relay_out

set relay_in [get_ports {offer_in_* failover_in_*}]
set_input_delay {*}$outside -max 450 $relay_in
set_input_delay {*}$outside -min 25 $relay_in

# reset and scan
set control [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $control
set_input_delay {*}$outside -min 25 $control
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
