set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
if {$::env(PICTURE_LEVEL) eq "top"} {
  source $flow_dir/top/settings.tcl
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the patch's nets keep their wires and every other wire is taken out of this copy, so the picture shows the
# patch over the cells. the picture spans the pins that the patch moved, with a margin
set patched {}
set boxes {}
foreach line [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
  if {[lindex $line 0] eq "net"} {
    lappend patched [lindex $line 1]
  } elseif {[lindex $line 0] eq "pin" && [lindex $line 4] in {gained lost}} {
    lappend boxes [lrange $line 5 8]
  }
}
foreach net [$block getNets] {
  if {[$net getName] ni $patched} {
    $net destroySWires
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]

# the area of the patched pins with a margin, about 900 pixels across
set units [$block getDbUnitsPerMicron]
set margin [expr {3 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
set resolution [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) / 900.0}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
