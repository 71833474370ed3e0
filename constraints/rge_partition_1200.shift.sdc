if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# scan shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# shift mode holds the scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 35 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have only a typical view, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, tester to pin through the top
set shift_in [get_ports -filter "direction == input" {rst_n req_* rsp_* lst_* val_* cfg_* scan_in*}]
set_input_delay {*}$outside -max 2000 $shift_in
set_input_delay {*}$outside -min 0 $shift_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
