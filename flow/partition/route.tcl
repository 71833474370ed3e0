set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/hold_census.tcl

# corners
set_thread_count $threads
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_file cts odb]
hold_spares [spare_list_file cts]
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $dont_use
set out $::env(PNR_BUILD)/route
file mkdir $out

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -clock -layers $clock_route_layers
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

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_scan
repair_timing -setup -setup_margin $setup_margin
hold_census_before route
repair_hold -max_utilization $max_utilization
hold_census_after route
detailed_placement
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
set summary [list [format "global route: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]]
puts [lindex $summary 0]
write_db $out/global_route.odb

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
set antennas [check_antennas -report_file $out/antenna.rpt]
lappend summary "detailed route: $violations violations, $antennas antenna violations"
puts [lindex $summary end]
set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file

write_stage route
