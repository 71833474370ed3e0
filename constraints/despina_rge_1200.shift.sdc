if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# scan shift clocks, 200 MHz each, driven by the tester on all three clock ports
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_axi -period 5000 [get_ports clk_axi]
set_clock_uncertainty -setup 27 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]
create_clock -name clk_ni -period 5000 [get_ports clk_ni]
set_clock_uncertainty -setup 30 [get_clocks clk_ni]
set_clock_uncertainty -hold 8 [get_clocks clk_ni]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds the scan enable on and bypasses the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]
# the tester holds every reset off while it shifts, so the synchronizers' asynchronous pins see no edge
set_case_analysis 1 [get_ports {rst_core_n rst_ni_n rst_axi_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {ni_* axi_*}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the list table and the fifo register files have only a typical view, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ni_outside [at_mean_arrival clk_ni]
set axi_outside [at_mean_arrival clk_axi]

# every port takes 2.0 ns outside, against the clock of its domain or scan chain
set core_scan {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_in [get_ports -filter "direction == input" [concat rst_core_n req* rsp* $core_scan]]
set core_out [get_ports -filter "direction == output" [concat req* rsp* $core_scan]]
set ni_in [get_ports -filter "direction == input" {rst_ni_n ni_* scan_in[18]}]
set ni_out [get_ports -filter "direction == output" {ni_* scan_out[18]}]
set axi_in [get_ports -filter "direction == input" {rst_axi_n axi_* scan_in[19]}]
set axi_out [get_ports -filter "direction == output" {axi_* scan_out[19]}]
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$ni_outside -max 2000 $ni_in
set_input_delay {*}$ni_outside -min 0 $ni_in
set_output_delay {*}$ni_outside -max 2000 $ni_out
set_output_delay {*}$ni_outside -min 0 $ni_out
set_input_delay {*}$axi_outside -max 2000 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 2000 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# core and network crossings, through the fifo gray pointers and the reset sequencing handshakes only
proc synchronizer_inputs {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match *.stage1* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
# the synchronizers still see the other domain while the chains shift, so the functional bound stays
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [synchronizer_inputs clk_ni]
set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs clk_ni]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ni] -to [synchronizer_inputs clk_core]
set_false_path -hold -from [get_clocks clk_ni] -to [synchronizer_inputs clk_core]
