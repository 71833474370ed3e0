set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl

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

# scan enable, the long buses and other wide nets get buffer trees here
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# the buses leave the partitions on their north edges and would crowd M6 along the top of the strip,
# where global routing overflowed 6,000 gcell edges: each bit gets a height of its own, the same in
# every channel, by the register or pin that drives it, and its repeaters move to that height
proc bus_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return [$net getName]
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return [$cell getName]/[[$driver getMTerm] getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return [$inst getName]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]

proc spread_buses {block partitions} {
  set south [[[lindex $partitions 0] getBBox] yMin]
  set north [[[lindex $partitions 0] getBBox] yMax]
  set repeaters {}
  set heights [dict create]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_edge [[$west getBBox] xMax]
    set east_edge [[$east getBBox] xMin]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![$inst isFixed] && [$box xMin] >= $west_edge && [$box xMax] <= $east_edge && [$box yMin] >= $south} {
        set source [expr {[$inst findITerm A] eq "NULL" ? [$inst getName] : [bus_source $inst]}]
        if {[string match $::scan_source_pattern $source]} {
          continue
        }
        dict set heights $source 0
        lappend repeaters [list $inst $source]
      }
    }
  }
  set sources [lsort -dictionary [dict keys $heights]]
  set rank 0
  foreach source $sources {
    dict set heights $source [expr {round($north - ($north - $south) * ($rank + 0.5) / [llength $sources])}]
    incr rank
  }
  foreach item $repeaters {
    lassign $item inst source
    $inst setLocation [[$inst getBBox] xMin] [dict get $heights $source]
  }
  puts "[llength $repeaters] cells in the channels, on [llength $sources] bus heights"
  detailed_placement
}
spread_buses $block $partitions

# setup repair at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# repair adds repeaters along the straight routes, so they are spread once more; the last setup repair
# only sizes cells, since its buffers would fall back onto the straight routes
spread_buses $block $partitions
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max
report_tns
report_design_area

write_stage place
