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
# the sram has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
# the mirror link leaves for a register in the top on the far side of the crossbar, about 190 um away
set_load 40 [get_ports mirror_out_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar commands, from registers at the crossbar's edge straight across the channel, and the
# diagonal bank's mirror link, from the top's link registers beside these pins. Those that reach
# the srams' pins in this cycle leave the outside 700 ps, and the rest, which reach only flops
# here, 650 ps
set sram_commands [get_ports {cmd_valid cmd_kind* cmd_row* cmd_entry* mirror_in_data* mirror_in_way*}]
set_input_delay {*}$outside -max 170 $sram_commands
set_input_delay {*}$outside -min 25 $sram_commands

set commands [get_ports {cmd_opcode* cmd_source* cmd_tag* cmd_bank* cmd_port* cmd_txn* cmd_size
  cmd_way_enable* cmd_pointer* cmd_primary_bad* cmd_send_* cmd_answer_take* mirror_in_valid
  mirror_in_failover mirror_in_entry* mirror_in_set* mirror_in_write mirror_in_evicted
  mirror_in_port* mirror_in_two mirror_in_size mirror_in_flit* mirror_in_second*}]
set_input_delay {*}$outside -max 220 $commands
set_input_delay {*}$outside -min 25 $commands

# results, head answers and the mirror link to the crossbar
set results [get_ports {res_* mirror_out_*}]
set_output_delay {*}$outside -max 600 $results
set_output_delay {*}$outside -min -25 $results

# configuration
set configuration [get_ports cfg_*]
set_input_delay {*}$outside -max 500 $configuration
set_input_delay {*}$outside -min 25 $configuration

# reset and scan
set control [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 250 $control
set_input_delay {*}$outside -min 25 $control
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
