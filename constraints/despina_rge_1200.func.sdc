if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock, 1.2 GHz speed grade
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register clock, divided by 2 from the core clock outside the block with rising edges aligned
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
set_clock_uncertainty -setup 27 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# network clock, 1.0 GHz, asynchronous to the other two
create_clock -name clk_ni -period 1000 [get_ports clk_ni]
set_clock_uncertainty -setup 30 [get_clocks clk_ni]
set_clock_uncertainty -hold 8 [get_clocks clk_ni]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the scan enable and the reset bypass off
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# requesters, south edge, beside each partition
set requester_in [get_ports -filter "direction == input" {req* rsp*}]
set requester_out [get_ports -filter "direction == output" {req* rsp*}]
set_input_delay {*}$core_outside -max 360 $requester_in
set_input_delay {*}$core_outside -min 0 $requester_in
set_output_delay {*}$core_outside -max 360 $requester_out
set_output_delay {*}$core_outside -min 0 $requester_out

# network interface, east edge; ni_engine_id is tied at integration and timed with the rest
set network_in [get_ports -filter "direction == input" ni_*]
set network_out [get_ports -filter "direction == output" ni_*]
set_input_delay {*}$ni_outside -max 450 $network_in
set_input_delay {*}$ni_outside -min 0 $network_in
set_output_delay {*}$ni_outside -max 450 $network_out
set_output_delay {*}$ni_outside -min 0 $network_out

# axi4-lite registers, east edge
set register_in [get_ports -filter "direction == input" axi_*]
set register_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_outside -max 1000 $register_in
set_input_delay {*}$axi_outside -min 0 $register_in
set_output_delay {*}$axi_outside -max 1000 $register_out
set_output_delay {*}$axi_outside -min 0 $register_out

# scan ports, east edge: chains 0 to 17 on clk_core, 18 on clk_ni and 19 on clk_axi
# the tester holds them still in functional mode, so 100 ps lies outside and the rest covers the wire from the east edge
set core_scan {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports -filter "direction == input" $core_scan]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_scan]
set_output_delay {*}$core_outside -max 100 [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$ni_outside -max 100 [get_ports {scan_in[18]}]
set_input_delay {*}$ni_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ni_outside -max 100 [get_ports {scan_out[18]}]
set_output_delay {*}$ni_outside -min 0 [get_ports {scan_out[18]}]
set_input_delay {*}$axi_outside -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[19]}]

# resets
set resets [get_ports {rst_core_n rst_ni_n rst_axi_n}]
# each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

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
# bound to the shorter period so that the bits of a gray pointer keep their order, with no hold check across
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [synchronizer_inputs clk_ni]
set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs clk_ni]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ni] -to [synchronizer_inputs clk_core]
set_false_path -hold -from [get_clocks clk_ni] -to [synchronizer_inputs clk_core]
