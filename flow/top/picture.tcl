set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# display controls need the GUI, so the supply wires are taken out of this copy to show the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# about 2,600 pixels along the strip, the least at which cells are drawn
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / 2600.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $resolution $::env(PICTURE_PNG)
