set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_kit
read_verilog $::env(PNR_NETLIST)
link_design $::env(PNR_DESIGN)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# partitions, west to east by instance name
set partitions {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
}]] {
  lappend partitions [$block findInst $name]
}
if {[llength $partitions] != [llength $partition_orientations]} {
  error "[llength $partitions] partitions, [llength $partition_orientations] orientations set"
}
set partition_width [microns [[$db findMaster $partition_master] getWidth]]
set partition_height [microns [[$db findMaster $partition_master] getHeight]]

# the top's own cell area, with the scan flops that replace the plain ones, and its macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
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

# outline: partitions and channels, then a top region sized for the top's cells and macros
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $partition_origin partition_x partition_y
set site_width [microns [[[[$db findMaster $tap_master] getLib] findSite $site] getWidth]]
set die_height [expr {$partition_y + $partition_height + $north_margin}]
set core_height [expr {$die_height - $margin_bottom - $margin_top}]
set count [llength $partitions]
set strip_east [expr {$partition_x + $count * $partition_width + ($count - 1) * $channel_width}]
set region_width [expr {($cell_area * (1 + $placement_growth) + $macro_area) / $top_utilization / $core_height}]
set core_width [expr {ceil(($strip_east + $region_width - $margin_left) / $site_width) * $site_width}]
# a frozen outline keeps its die width
if {[info exists top_die_width]} {
  set core_width [expr {floor(($top_die_width - $margin_left - $margin_right) / $site_width + 1e-6) * $site_width}]
}
set die_width [expr {$core_width + $margin_left + $margin_right}]
puts [format "outline: top cells %.0f um2 (scan), top macros %.0f um2, top region %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $region_width $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set tech [$db getTech]

# partition pins stay on the top's tracks: the origin of an R0 copy sits on the track pitch,
# and that of a mirrored copy is offset so that its pins fold back onto the tracks
set vertical_grid [$block findTrackGrid [$tech findLayer $pin_layer_vertical]]
lassign [lrange [$vertical_grid getGridX] 0 1] track_first track_second
set pitch [microns [expr {$track_second - $track_first}]]
set offset [microns $track_first]
set horizontal_grid [$block findTrackGrid [$tech findLayer $pin_layer_horizontal]]
lassign [lrange [$horizontal_grid getGridY] 0 1] track_first track_second
set pitch_y [microns [expr {$track_second - $track_first}]]
set y [expr {round($partition_y / $pitch_y) * $pitch_y}]
set x $partition_x
foreach inst $partitions orientation $partition_orientations {
  set residue [expr {$orientation eq "MY" ? 2 * $offset - $partition_width : 0.0}]
  set x [expr {floor(($x - $residue) / $pitch + 1e-6) * $pitch + $residue}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
  set x [expr {$x + $partition_width + $channel_width}]
}

# no top cell over a partition: its rows are cut in the grid stage, and this keeps the placer off them too
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# channels and the band below the partitions are for repeaters, port buffers and the clock trunk:
# a low density limit keeps the placer's logic out of them, while repair and legalization still use their rows
set die [$block getDieArea]
set strip_box [[lindex $partitions 0] getBBox]
set areas [list [list [$die xMin] [$die yMin] [[[lindex $partitions end] getBBox] xMax] [$strip_box yMin]]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend areas [list [[$west getBBox] xMax] [$die yMin] [[$east getBBox] xMin] [$die yMax]]
}
foreach area $areas {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setMaxDensity $channel_density
}

# top macros, columns stacked and centered in height from the east edge of the core
set core [$block getCoreArea]
set edge [microns [$core xMax]]
set core_middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set gap [expr {2 * $macro_halo + $pin_channel}]
foreach column $top_macro_columns {
  lassign $column orientation patterns
  set macros {}
  foreach pattern $patterns {
    set found [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
      error "macro pattern $pattern matched [llength $found] instances"
    }
    lappend macros [lindex $found 0]
  }
  set width 0.0
  set height [expr {([llength $macros] - 1) * $top_macro_gap}]
  foreach inst $macros {
    set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
    set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
  }
  set x [expr {floor(($edge - $width) / $site_width) * $site_width}]
  set y [expr {$core_middle + $height / 2}]
  # each macro drops onto the track pitch, so its M4 pins lie on the top's tracks
  foreach inst $macros {
    set y [expr {floor(($y - [microns [[$inst getMaster] getHeight]]) / $pitch_y) * $pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $top_macro_gap}]
  }
  set edge [expr {$x - $gap}]
}
set logic_width [expr {$edge - [microns [[[lindex $partitions end] getBBox] xMax]] - $macro_halo}]
puts [format "top region: %.2f um of rows west of the macro columns" $logic_width]
if {$logic_width < $pin_channel} {
  error "the macro columns leave no room for the top logic"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is in no column"
  }
}

# requester pins on the south edge under their partition
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set patterns [lmap pattern $requester_patterns { format $pattern $index }]
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region bottom:[microns [$box xMin]]-[microns [$box xMax]]
}

# clk_core in the middle of its channel, so the trunk to both clock channels is symmetric
lassign $core_clock_channel west east
set channel_west [microns [[[$block findInst $west] getBBox] xMax]]
set channel_east [microns [[[$block findInst $east] getBBox] xMin]]
set channel_middle [expr {($channel_west + $channel_east) / 2}]
set channel_middle [expr {round(($channel_middle - $offset) / $pitch) * $pitch + $offset}]
place_pin -pin_name $core_clock -layer $pin_layer_vertical -location [list $channel_middle 0] -force_to_die_boundary

# network, registers, the other clocks and resets, and test on the east edge
foreach band $east_pin_bands {
  lassign $band patterns low high
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region right:[expr {$low * $die_height}]-[expr {$high * $die_height}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# a grade that drops into another's place on the die takes every signal pin's place and layer from its layout
if {[info exists top_pin_def]} {
  set file [open $top_pin_def]
  set text [read $file]
  close $file
  set pins [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set copied 0
  foreach {entry name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+(?: \+ DIRECTION \S+)?(?: \+ USE SIGNAL)?\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (\d+) (\d+) \) N ;} $pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $top_pin_def is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
  if {$copied != $signals} {
    error "$copied pin places copied from $top_pin_def for $signals signal ports"
  }
  puts "pins: $copied places copied from $top_pin_def"
}

write_stage floorplan
