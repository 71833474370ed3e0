set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/buses.tcl
source $flow_dir/top/timing.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/hold_census.tcl

read_corner_stage route
hold_spares [spare_list_file cts]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set out $::env(PNR_BUILD)/eco
file mkdir $out
set drc_report $::env(PNR_BUILD)/route/drc.rpt

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment

proc extract {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  read_spef $file
}

proc failing_checks {} {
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

# the cells, places and pins on each net, to find the nets whose wires an edit made stale
proc net_terminals {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set cell [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict lappend found [$net getName] [list {*}$cell [[$iterm getMTerm] getName]]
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

extract $out/route.spef
report_corners

# the tree builder balanced the top's registers against the partitions on estimated wires, and on
# extracted wires the long branch to the top region came out 20 to 30 ps early at every corner.
# delay buffers at the root of that branch, as many as the slow corner asks, bring them back.
proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::partition_master} {
      return 1
    }
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_partition [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc top_branch_loads {block clock} {
  set net [[$block findBTerm $clock] getNet]
  while {1} {
    set shared {}
    set own {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && [$candidate isOutputSignal]
            && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {[[$inst getMaster] getName] eq $::partition_master || ($output ne "" && [reaches_partition $output])} {
        lappend shared $output
      } else {
        lappend own $iterm
      }
    }
    if {[llength $own] > 0} {
      return [list $net $own]
    }
    if {[llength $shared] != 1 || [lindex $shared 0] eq ""} {
      puts "$clock splits into [llength $shared] branches that all reach the partitions"
      return {}
    }
    set net [lindex $shared 0]
  }
}

set corner [lindex $timing_corners 0]
set groups [clock_groups $block $corner]
set offset [expr {[mean [dict get $groups "partition pins"]] + [lindex [partition_insertion $corner] 1]
  - [mean [dict get $groups "$core_clock registers"]]}]
set first ${delayed_clock}_delay_buffer_0
set step [expr {[lindex [clock_arrival $first/Y $corner] 1] - [lindex [clock_arrival $first/A $corner] 1]}]
set count [expr {int(round($offset / $step))}]
puts [format "%s: top registers %.1f ps before the partitions' mean, %d delay buffers of %.1f ps" $core_clock \
  $offset $count $step]
# where every branch that reaches the top's registers also reaches the partitions (trials D and H of r18),
# no buffer can delay the first alone; the offset is left as it is, and make clock-tree judges it
set branch {}
if {$count > 0} {
  set branch [top_branch_loads $block $core_clock]
  if {$branch eq ""} {
    puts [format "%s: no branch feeds the top's registers alone, so %.1f ps are left untrimmed" $core_clock $offset]
    set count 0
  }
}
if {$count > 0} {
  set before [net_terminals $block]
  global_route -start_incremental
  lassign $branch feed loads
  set master [[ord::get_db] findMaster $delay_buffer]
  lassign [inst_center [[lindex $loads 0] getInst]] x y
  set trim_cells {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${core_clock}_trim_buffer_$index]
    set net [odb::dbNet_create $block ${core_clock}_trim_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trim_cells [$buffer getName] [$net getName]
    set feed $net
  }
  # a spare flop among the loads is held by dont_touch, which is lifted while it moves to the trimmed net
  foreach iterm $loads {
    set sink [$iterm getInst]
    set held [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $feed
    $sink setDoNotTouch $held
  }
  set_dont_touch $trim_cells
  detailed_placement
  global_connect
  dict for {name terms} [net_terminals $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_trim.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set drc_report $out/drc_trim.rpt
  extract $out/trim.spef
  report_corners
}
report_clocks $block $out/clocks.txt

# partition outputs over their limit on extracted wires get a repeater near the pin, and only the nets
# that this changed are routed again
set before [net_terminals $block]
global_route -start_incremental
set buffered [buffer_partition_outputs $block]
incr buffered [pull_port_buffers $block]
global_connect
dict for {name terms} [net_terminals $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {$buffered > 0} {
  set drc_report $out/drc_outputs.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  extract $out/outputs.spef
  report_corners
}

# each round repairs on extracted wires and routes again only what it changed
for {set round 1} {$round <= $eco_rounds && [failing_checks] > 0} {incr round} {
  set before [net_terminals $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  # hold was lifted to the margin at global route; a round that setup or a design rule started leaves it
  # as routed while it holds (in r16, lifting 11.0 ps back to the 12 ps margin took 705 buffers)
  if {[sta::worst_slack -min] < 0} {
    hold_census_before eco_$round
    repair_hold
    hold_census_after eco_$round
  }
  detailed_placement
  global_connect

  set touched 0
  dict for {name terms} [net_terminals $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
  global_route -end_incremental
  puts "eco round $round: wires of $touched nets taken up"

  set drc_report $out/drc_$round.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  extract $out/eco_$round.spef
  report_corners
}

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
