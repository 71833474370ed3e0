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
read_db [stage_file route odb]
hold_spares [spare_list_file cts]
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set out $::env(PNR_BUILD)/eco
file mkdir $out

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment

proc extract {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  read_spef $file
}

proc violations {} {
  return [expr {([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < $::eco_hold_floor)
    + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_corners {} {
  foreach corner $::timing_corners {
    report_check_types -max_delay -min_delay -scenes $corner -digits 1
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# place, size and pins of every cell and port, to find the nets that an edit touched
proc connections {block} {
  set found {}
  foreach inst [$block getInsts] {
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict lappend found [$net getName] [list [$inst getName] [[$iterm getMTerm] getName] $cell]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict lappend found [$net getName] [$bterm getName]
    }
  }
  return [dict map {name terms} $found { lsort $terms }]
}

file delete $out/drc.rpt
extract $out/route.spef
report_corners

# each round repairs on extracted wires and routes again only what it changed
for {set round 1} {$round <= $eco_rounds && [violations] > 0} {incr round} {
  set before [connections $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  hold_census_before eco_$round
  repair_hold -max_utilization $max_utilization
  hold_census_after eco_$round
  detailed_placement
  global_connect

  set after [connections $block]
  set touched 0
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  global_route -end_incremental
  puts "eco round $round: wires of $touched nets taken up"

  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  extract $out/eco_$round.spef
  report_corners
}

# the last detailed route's own count, which is the route stage's where no round was needed
set drc_report [expr {[file exists $out/drc.rpt] ? "$out/drc.rpt" : "$::env(PNR_BUILD)/route/drc.rpt"}]
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set summary [format "eco: %d rounds, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d routing violations" \
  [expr {$round - 1}] [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] $violations]
puts $summary
set file [open $out/summary.txt w]
puts $file $summary
close $file

write_stage eco
