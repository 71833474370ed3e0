set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl

read_stage scan_stitch
set block [ord::get_db_block]
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]

# timing-driven placement from the stitched order
global_placement -timing_driven -skip_initial_place -density $place_density

# tie cells beside their loads
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# buffer trees on wide nets, slew and capacitance
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max
report_tns
report_design_area

write_stage place
