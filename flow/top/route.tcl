set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/buses.tcl
source $flow_dir/top/timing.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/hold_census.tcl

read_corner_stage cts
hold_spares [spare_list_file cts]
# settings of the router's own, kept with the tools
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set out $::env(PNR_BUILD)/route
file mkdir $out

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -clock -layers $clock_route_layers
set_wire_rc -signal -layers $signal_estimate_layers
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment

# global route, with the overflow read off its congestion table
proc route_globally {args} {
  utl::redirectStringBegin
  if {[catch {global_route -verbose {*}$args} failure]} {
    puts -nonewline [utl::redirectStringEnd]
    error $failure
  }
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "the global route printed no congestion table"
  }
  return $overflow
}
route_globally -allow_congestion -congestion_report_file $out/congestion.rpt

# repair on global routes; the repeaters that it adds in the channels go to their bus heights
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_scan
repair_timing -setup -setup_margin $setup_margin
# delay cells serve hold alone: freed for repair as buffers, they ended up as the first repeaters of long buses
hold_census_before route
repair_hold
hold_census_after route
spread_buses $block
check_placement -verbose
global_connect
global_route -end_incremental

# a full route again, so that its table gives the overflow that detailed routing starts from
set overflow [route_globally -allow_congestion -congestion_report_file $out/congestion.rpt]
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach corner $timing_corners {
  report_check_types -max_delay -min_delay -scenes $corner -digits 1
}
report_tns -digits 1
report_design_area
report_clocks $block $out/clocks_global.txt
set summary [list [format "global route: overflow %d, setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $overflow \
  $setup $hold [sta::total_negative_slack -max]]]
write_db $out/global_route.odb
puts [lindex $summary 0]

if {[info exists ::env(PNR_ROUTE_STEP)] && $::env(PNR_ROUTE_STEP) eq "global"} {
  exit
}
if {$overflow > 0 || $setup < $route_slack_floor || $hold < $route_slack_floor} {
  error "detailed routing skipped after [lindex $summary 0]"
}

# detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set report [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
lappend summary "detailed route: $violations violations"
puts [lindex $summary end]
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file

write_stage route
