set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/top/buses.tcl

read_stage scan_stitch
set block [ord::get_db_block]
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -signal -layers $signal_estimate_layers

# timing-driven placement from the stitched order
global_placement -timing_driven -skip_initial_place -density $place_density

# the density limits over the channels and the band only steer global placement, and legalization
# takes them for hard blockages, so they go before any cell is added there
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# the timing-driven placer leaves strings of small buffers on the buses from the partitions, up to 90 ps
# on one path, so all its buffers go and the placed netlist is buffered anew
remove_buffers

# a buffer on every port; those of the requester ports land in the band below their partition
buffer_ports -inputs -outputs

# tie cells beside their loads
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# repeaters of the buses between the partitions and the top region
plan_bus_repeaters $block
spread_buses $block

# scan enable and other wide nets get buffer trees here
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffering
spread_buses $block
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max
report_tns
report_design_area

write_stage place
