set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_kit
read_verilog $::env(PNR_NETLIST)
link_design $::env(PNR_DESIGN)
read_constraints
set block [ord::get_db_block]

# cell and macro area, with the scan flops that replace the plain ones
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline at the target utilization, height fixed by the strip
lassign $core_margin margin_bottom margin_top margin_left margin_right
set site_width [microns [[[[$db findMaster $tap_master] getLib] findSite $site] getWidth]]
set core_height [expr {$die_height - $margin_bottom - $margin_top}]
set core_area [expr {($cell_area * (1 + $placement_growth) + $macro_area) / $target_utilization}]
if {$die_width eq ""} {
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + $margin_left + $margin_right}]
} else {
  set core_width [expr {floor(($die_width - $margin_left - $margin_right) / $site_width + 1e-6) * $site_width}]
}
puts [format "outline: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# macro columns, stacked and centered in height, from each side of the core inwards
set core [$block getCoreArea]
set edge(west) [microns [$core xMin]]
set edge(east) [microns [$core xMax]]
set core_middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set gap [expr {2 * $macro_halo + $pin_channel}]

foreach column $macro_columns {
  lassign $column side orientation master patterns
  set macros {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend macros $inst
      }
    }
  }
  if {[llength $macros] != [llength $patterns]} {
    error "macro column $patterns matched [llength $macros] macros"
  }
  set width [microns [[[lindex $macros 0] getMaster] getWidth]]
  set height [expr {$macro_stack_gap * ([llength $macros] - 1)}]
  foreach inst $macros {
    set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
  }
  if {$side eq "west"} {
    set x $edge(west)
    set edge(west) [expr {$x + $width + $gap}]
  } else {
    set x [expr {$edge(east) - $width}]
    set edge(east) [expr {$x - $gap}]
  }
  set y [expr {$core_middle - $height / 2}]
  foreach inst $macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_stack_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is in no column"
  }
}

# pins
set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
lassign $clock_pin_span clock_low clock_high
set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:$clock_low-$clock_high

# scan pins of each chain over their own quarter of the core
set band [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set low [expr {$margin_left + $chain * $band}]
  set middle [expr {$low + $band / 2}]
  set_io_pin_constraint -pin_names [get_ports [format $scan_in_pattern $chain]] -region top:$low-$middle
  set_io_pin_constraint -pin_names [get_ports [format $scan_out_pattern $chain]] -region top:$middle-[expr {$low + $band}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_stage floorplan
