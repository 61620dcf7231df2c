create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# every input, scan enable included, is given 3 ns of the shift cycle outside
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 25 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min -25 $outputs
