set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/buses.tcl
source $flow_dir/top/timing.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/hold_census.tcl

read_corner_stage place
set block [ord::get_db_block]
set out $::env(PNR_BUILD)/cts
file mkdir $out
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -clock -layers $clock_route_layers
set_wire_rc -signal -layers $signal_estimate_layers

# spare groups: a grid over the top region, then groups along each channel and along the band below the partitions
set partitions [partitions_west_to_east $block]
set core [$block getCoreArea]
set strip_south [[[lindex $partitions 0] getBBox] yMin]
set strip_east [[[lindex $partitions end] getBBox] xMax]
set region_box [list $strip_east [$core yMin] [$core xMax] [$core yMax]]
set band_box [list [$core xMin] [$core yMin] $strip_east $strip_south]
set channel_boxes {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channel_boxes [list [[$west getBBox] xMax] $strip_south [[$east getBBox] xMin] [$core yMax]]
}
set keepouts [spare_keepouts $block]
set spare_sites [spare_grid_sites $region_box {*}$spare_region_grid $keepouts]
foreach box $channel_boxes {
  lappend spare_sites {*}[spare_grid_sites $box 1 $spare_channel_groups $keepouts]
}
lappend spare_sites {*}[spare_grid_sites $band_box $spare_band_groups 1 $keepouts]
set regions [list [list region [list $region_box]] [list channels $channel_boxes] [list band [list $band_box]]]
set spare_flops [create_spares $block $spare_sites $regions $spare_clock_ports]

# a tree for each clock; the core clock's reaches the partitions' clk pins early by their own insertion,
# which their views give as the clock tree paths of the pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_dont_touch $spare_flops

# the top's own chains, stitched by place alone, are walked again clock gate by gate and leaf by leaf
reorder_chains_by_leaf $block [dict keys $top_chains] $out/chains.txt

# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# delay at the root of the register clock: buffers go in one at a time next to its port until its
# registers' mean arrival at the slow corner is within half a buffer of the partitions' registers
proc registers_mean {block clock corner} {
  return [mean [dict get [clock_groups $block $corner] "$clock registers"]]
}
set corner [lindex $timing_corners 0]
set pins [dict get [clock_groups $block $corner] "partition pins"]
set target [expr {[mean $pins] + [lindex [partition_insertion $corner] 1]}]
set port [$block findBTerm $delayed_clock]
set location [bterm_center $port]
set master [[ord::get_db] findMaster $delay_buffer]
set arrival [registers_mean $block $delayed_clock $corner]
set step 0.0
set delay_cells {}
while {$arrival + $step / 2 < $target} {
  set count [llength $delay_cells]
  if {$count == $delay_buffer_limit} {
    error [format "%s reaches %.1f ps with %d buffers, short of %.1f ps" $delayed_clock $arrival $count $target]
  }
  set root [$port getNet]
  set buffer [odb::dbInst_create $block $master ${delayed_clock}_delay_buffer_$count]
  set net [odb::dbNet_create $block ${delayed_clock}_delay_$count]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend delay_cells [$buffer getName] [$net getName]
  detailed_placement
  estimate_parasitics -placement
  set before $arrival
  set arrival [registers_mean $block $delayed_clock $corner]
  set step [expr {$arrival - $before}]
}
puts [format "%s: %d delay buffers, registers at %.1f ps against %.1f ps in the partitions" $delayed_clock \
  [expr {[llength $delay_cells] / 2}] $arrival $target]
# repair would size or remove them
set_dont_touch $delay_cells
global_connect

# repair at every corner with the trees as built
repair_design
repair_timing -setup -setup_margin $setup_margin
# hold repair with the delay cells alone. the partitions fill most of the core, so a limit on its
# use would say nothing of the top's own rows and is left out
hold_census_before cts
repair_hold
hold_census_after cts
spread_buses $block
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner $timing_corners {
  report_check_types -max_delay -min_delay -scenes $corner -digits 1
}
report_tns -digits 1
report_design_area
report_clocks $block $out/clocks.txt

write_stage cts
