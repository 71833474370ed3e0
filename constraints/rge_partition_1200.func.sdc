if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock, 1.2 GHz speed grade
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# functional mode holds the scan enable and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# the top-facing outputs drive the wire to the first repeater in the nearest channel. a pin 95 um from the
# channel, as u_part0's lst_data[17] is, sees 29 to 31 fF on the routed top, and the derived kit adds to it
set_load 35 [get_ports -filter "direction == output" {lst_* rel_* val_credit evt_* sts_* scan_out*}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have only a typical view, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requester, south edge
# 420 ps outside = 360 ps budget of the top port + 60 ps of top wire and port buffer
set requester_in [get_ports -filter "direction == input" {req_* rsp_*}]
set requester_out [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$outside -max 420 $requester_in
set_input_delay {*}$outside -min 0 $requester_in
set_output_delay {*}$outside -max 420 $requester_out
set_output_delay {*}$outside -min 0 $requester_out

# buses to the top, north edge, with the reset and scan ports that run beside them
# 480 ps outside = top register, repeaters and wire across the strip (550 ps at 1.1 GHz); the split at 0.833 ns
# is derived in the specification (Timing at the partition boundary)
set top_in [get_ports -filter "direction == input" {rst_n lst_* val_* cfg_* scan_in*}]
set top_out [get_ports -filter "direction == output" {lst_* val_* rel_* evt_* sts_* scan_out*}]
set_input_delay {*}$outside -max 480 $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max 480 $top_out
set_output_delay {*}$outside -min 0 $top_out
