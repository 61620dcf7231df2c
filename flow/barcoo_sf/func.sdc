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

# request ports
set requests [get_ports {req*_valid req*_flit* rsp*_credit}]
set_input_delay {*}$outside -max 355 $requests
set_input_delay {*}$outside -min 0 $requests

# response ports
set responses [get_ports {rsp*_valid rsp*_flit* req*_credit}]
set_output_delay {*}$outside -max 355 $responses
set_output_delay {*}$outside -min 0 $responses

# error interrupt, to the RAS controller across the die
set_output_delay {*}$outside -max 490 [get_ports err_irq]
set_output_delay {*}$outside -min 0 [get_ports err_irq]

# reset and scan carry the request budget
set control [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 355 $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max 355 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
