# Hold census in another mode: the database that a stage saved before its hold repair (hold_census_before),
# timed with that mode's constraints (PNR_SDC) on the wires that the stage timed on: placement estimates for
# the clock-tree stage, a global route again for the route stage. It writes hold_census/LABEL_MODE beside
# the stage's own census, and changes no design. PNR_LEVEL is partition or top; PNR_CENSUS_LABEL names the
# stage's census, PNR_CENSUS_MODE the mode.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
set level $::env(PNR_LEVEL)
if {$level eq "top"} {
  source $flow_dir/top/settings.tcl
}
source $flow_dir/common/kit.tcl
source $flow_dir/common/hold_census.tcl
set label $::env(PNR_CENSUS_LABEL)
set mode $::env(PNR_CENSUS_MODE)
set saved $::env(PNR_BUILD)/hold_census/$label/before.odb
if {![file readable $saved]} {
  error "no database saved before the hold repair of $label: $saved"
}

set_thread_count $threads
define_corners {*}$timing_corners
set libs $macro_libs
if {$level eq "top"} {
  set libs [lmap lib $macro_libs { expr {[string match *$partition_master* $lib] ? [continue] : $lib} }]
}
foreach corner $timing_corners {
  set extra [expr {$level eq "top" ? [list $partition_views/${partition_master}_$corner.lib] : {}}]
  foreach lib [concat [dict get $corner_libs $corner] $libs $extra] {
    read_liberty -corner $corner $lib
  }
}
read_db $saved
set ::clock_tree_built 1
read_constraints
source $rc_script

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -clock -layers $clock_route_layers
if {$level eq "top"} {
  set_wire_rc -signal -layers $signal_estimate_layers
}
if {[string match route* $label]} {
  set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {[string match cts* $label]} {
  estimate_parasitics -placement
} else {
  error "no census in another mode for $label"
}
set ::hold_census_no_save 1
set ::env(PNR_CENSUS_MODE) $mode
hold_census_before ${label}_$mode
