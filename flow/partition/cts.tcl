set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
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
read_db [stage_file place odb]
read_constraints
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -clock -layers $clock_route_layers

# spare groups in a grid over the core, placed before anything else is added
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set spare_sites [spare_grid_sites $core_box {*}$spare_grid [spare_keepouts $block]]
set spare_flops [create_spares $block $spare_sites [list [list core [list $core_box]]] [list $clock_port]]

# port buffers
buffer_ports -inputs -outputs
detailed_placement

# srams are taken off the clock while the tree is built, so that the builder makes no macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_dont_touch $spare_flops

# with the chains ordered by clock gate alone, every scan input under the hold margin at this stage's
# repair had its launch and capture flops on different leaves (hold census of r17): each chain is walked
# again, leaf by leaf, with the tree built
file mkdir $::env(PNR_BUILD)/cts
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ports $chain
}
reorder_chains_by_leaf $block $chain_ports $::env(PNR_BUILD)/cts/chains.txt

# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints

# each sram gets a clock buffer of its own, fed from the ungated register tree. its pin loads as much
# as 40 flops, so a register leaf that drove it would come late. the buffer stands at the feed's
# terminal nearest the sram, so the long wire to the pin is its own and slows no register.
proc ungated_feeds {net} {
  set feeds {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend feeds $net
  }
  return $feeds
}

proc midpoint_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  regexp "\\($::clock_port \\^\\) r (\\S+):(\\S+)" $text -> early late
  return [expr {($early + $late) / 2}]
}

set feeds {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    foreach feed [ungated_feeds [[$inst findITerm CLK] getNet]] {
      if {$feed ni $feeds} {
        lappend feeds $feed
      }
    }
  }
}

# of the ungated nets nearest the sram, the feed is the one that brings it closest to its aim at every
# corner, the registers' mean arrival less the advance (macro_clock_advance). wire is a larger share of
# the delay at the fast corner, so a feed from far away arrives late there. arrivals are taken on global
# routes: a wire into the channel between macro columns runs round them, over twice as long as a placement
# estimate has it.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
set targets {}
foreach corner $timing_corners {
  dict set targets $corner [expr {(1.0 - $macro_clock_advance) * [mean_clock_arrival $clock_port $corner]}]
}
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearby {}
  foreach feed $feeds {
    set nearest Inf
    foreach terminal [$feed getITerms] {
      lassign [inst_center [$terminal getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set location [list $x $y]
      }
    }
    lappend nearby [list $nearest $feed $location]
  }

  set macro [$iterm getInst]
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setPlacementStatus PLACED

  set input [$buffer findITerm A]
  set chosen {}
  set error Inf
  foreach candidate [lrange [lsort -real -index 0 $nearby] 0 $macro_clock_feeds-1] {
    lassign $candidate distance feed location
    global_route -start_incremental
    $buffer setLocation {*}$location
    $input connect $feed
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrivals {}
    set worst 0
    dict for {corner target} $targets {
      set arrival [midpoint_arrival [$macro getName]/$macro_clock_pin $corner]
      lappend arrivals [format %.1f $arrival]
      set worst [expr {max($worst, abs($arrival - $target))}]
    }
    if {$worst < $error} {
      set error $worst
      set chosen [list $feed $location $arrivals]
    }
    global_route -start_incremental
    $input disconnect
    global_route -end_incremental
  }
  lassign $chosen feed location arrivals
  global_route -start_incremental
  $buffer setLocation {*}$location
  $input connect $feed
  global_route -end_incremental
  puts "[$macro getName]: clock from [$feed getName] at $arrivals ps,\
    aimed at [lmap target [dict values $targets] { format %.1f $target }] ps"
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -scenes $corner -digits 1
}

# repair at every corner with the tree as built
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_census_before cts
repair_hold -max_utilization $max_utilization
hold_census_after cts
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -scenes $corner -digits 1
  report_check_types -max_delay -min_delay -scenes $corner -digits 1
}
report_tns -digits 1
report_design_area

write_stage cts
