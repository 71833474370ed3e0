# Hold census of the top at the route stage: takes the clock-tree database through the route stage's steps
# up to its hold repair (global route, design and setup repair on global-route parasitics) and counts the
# endpoints whose hold slack lies under the flow's margin, by corner, endpoint kind, clock and start; then
# runs that hold repair and sorts the cells that it adds by the kind of endpoints they drive.
# It writes nothing back; the report goes to $env(CENSUS_OUT)/hold_census.txt.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/buses.tcl
source $flow_dir/top/timing.tcl
source $flow_dir/common/spares.tcl

read_corner_stage cts
if {[file exists [spare_list_file cts]]} {
  hold_spares [spare_list_file cts]
}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
  source $::env(PNR_ROUTE_HOOK)
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set out $::env(CENSUS_OUT)
file mkdir $out

lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_wire_rc -clock -layers $clock_route_layers
set_wire_rc -signal -layers $signal_estimate_layers
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design_scan
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -global_routing

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set name [get_property [get_property $pin liberty_port] name]
  if {![string match *DFF* $cell] && ![string match SDF* $cell] && ![string match DHL* $cell]} {
    return "macro or partition"
  }
  return [expr {$name eq "SI" ? "scan input" : "data input"}]
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  return [expr {[regexp {^u_part[0-9]/} $name] ? "partition output" : "top register or macro"}]
}

set lines [list "hold census at the route stage, under the margin of $hold_margin ps, before hold repair"]
set total_cells [llength [$block getInsts]]
lappend lines "instances $total_cells"
foreach corner $timing_corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set counts [dict create]
  set bins [dict create]
  set deficit 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set clock [get_property [get_property $path endpoint_clock] name]
    dict incr counts "[endpoint_kind $end], $clock, from [start_kind $start]"
    dict incr bins [expr {int(floor($slack / 2.0)) * 2}]
    set deficit [expr {$deficit + $hold_margin - $slack}]
  }
  lappend lines "$corner: [llength $paths] endpoints under the margin, deficit summed [format %.0f $deficit] ps"
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "  %6d  %s" [dict get $counts $key] $key]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    lappend lines [format "  slack %4d to %4d ps: %6d" $bin [expr {$bin + 2}] [dict get $bins $bin]]
  }
}
# the route stage's hold repair, as the flow runs it, and the endpoints that each buffer it adds drives
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set added [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
}]
set kinds [dict create]
set buses [dict create]
foreach name $added {
  set found [dict create]
  set queue [list [$block findInst $name]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        dict set found port 1
        dict incr buses [regsub {\[\d+\]$} [$bterm getName] {}]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend queue $sink
        } elseif {[regexp {^(SDF|DFF|DHL)} $master]} {
          dict set found [expr {[[$load getMTerm] getName] eq "SI" ? "scan input" : "data input"}] 1
        } elseif {[[$sink getMaster] isBlock]} {
          dict set found "macro or partition" 1
        } else {
          dict set found logic 1
        }
      }
    }
  }
  dict incr kinds [expr {[dict size $found] ? [join [lsort [dict keys $found]] " and "] : "no endpoint"}]
}
lappend lines "the repair adds [llength $added] cells; by the endpoints they drive:"
foreach key [lsort [dict keys $kinds]] {
  lappend lines [format "  %6d  %s" [dict get $kinds $key] $key]
}
lappend lines "output ports behind an added cell, by bus:"
foreach bus [lsort [dict keys $buses]] {
  lappend lines [format "  %6d  %s" [dict get $buses $bus] $bus]
}
lappend lines [format "FF hold after the repair: %.1f ps" [sta::worst_slack -min]]

set file [open $out/hold_census.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
