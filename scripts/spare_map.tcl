# Map of the spare groups of one level, for the run records: die outline, hard blocks (macros, and the
# partitions at the top) in grey, every listed spare as a dot coloured by kind on a disc a group. Writes an SVG.
#   SPARE_MAP_DEF   final DEF of the level
#   SPARE_MAP_LIST  the spare list that the clock-tree stage wrote (final/spares.txt)
#   SPARE_MAP_SVG   output
#   SPARE_MAP_TOP   1 for the top (reads the partition abstract as the layout pictures do)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
if {[info exists ::env(SPARE_MAP_TOP)] && $::env(SPARE_MAP_TOP) eq "1"} {
  source $flow_dir/top/settings.tcl
}
source $flow_dir/common/kit.tcl
source $flow_dir/common/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARE_MAP_DEF)

set block [ord::get_db_block]
set per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width_um [expr {[$die dx] / double($per_um)}]
set height_um [expr {[$die dy] / double($per_um)}]
# pixels per micron: about 1,400 pixels along the longer side
set scale [expr {1400.0 / max($width_um, $height_um)}]
set margin 20

proc px {value_dbu} {
  return [format %.1f [expr {$value_dbu / double($::per_um) * $::scale}]]
}
# SVG's y runs down
proc py {value_dbu} {
  return [format %.1f [expr {($::height_um - $value_dbu / double($::per_um)) * $::scale}]]
}

set colours {gate #1f77b4 flop #d62728 tie #2ca02c}
set out [open $::env(SPARE_MAP_SVG) w]
set svg_w [expr {round($width_um * $scale) + 2 * $margin}]
set svg_h [expr {round($height_um * $scale) + 2 * $margin + 30}]
puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='$svg_w' height='$svg_h'>"
puts $out "<rect width='100%' height='100%' fill='white'/>"
puts $out "<g transform='translate($margin $margin)'>"
puts $out "<rect x='0' y='0' width='[px [$die dx]]' height='[py 0]' fill='#f4f4f4' stroke='black'/>"

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "<rect x='[px [$box xMin]]' y='[py [$box yMax]]' width='[px [$box getDX]]' height='[px [$box getDY]]' fill='#bbbbbb' stroke='#777777'/>"
    incr macros
  }
}

# every listed spare must be in the layout where the list puts it
check_spares $::env(SPARE_MAP_LIST)
set counts {}
array set group_x {}
array set group_y {}
array set group_n {}
set spares [read_spare_list $::env(SPARE_MAP_LIST)]
foreach line $spares {
  lassign $line name master kind group clock x y
  if {![dict exists $colours $kind]} {
    error "spare $name has kind '$kind', which the map does not know"
  }
  dict incr counts $kind
  if {![info exists group_n($group)]} {
    set group_x($group) 0.0
    set group_y($group) 0.0
    set group_n($group) 0
  }
  set group_x($group) [expr {$group_x($group) + $x}]
  set group_y($group) [expr {$group_y($group) + $y}]
  incr group_n($group)
}
# a yellow disc under each group, at the mean place of its cells
foreach group [lsort [array names group_n]] {
  set gx [expr {$group_x($group) / $group_n($group) * $scale}]
  set gy [expr {($height_um - $group_y($group) / $group_n($group)) * $scale}]
  puts $out [format "<circle cx='%.1f' cy='%.1f' r='18' fill='#ffd700'/>" $gx $gy]
}
foreach line $spares {
  lassign $line name master kind group clock x y
  set cx [expr {$x * $scale}]
  set cy [expr {($height_um - $y) * $scale}]
  puts $out [format "<circle cx='%.1f' cy='%.1f' r='2.5' fill='%s'/>" $cx $cy [dict get $colours $kind]]
}
set legend [format "%s: %d groups (yellow), %d gates, %d flip-flops, %d ties; grey: %s" \
  [$block getName] [array size group_n] [dict get $counts gate] [dict get $counts flop] [dict get $counts tie] \
  [expr {$macros ? "hard blocks" : "none"}]]
puts $out "<text x='0' y='[expr {round($height_um * $scale) + 22}]' font-family='DejaVu Sans' font-size='22'>$legend</text>"
puts $out "</g></svg>"
close $out
puts "spare map: [array size group_n] groups, $macros macros, written to $::env(SPARE_MAP_SVG)"
