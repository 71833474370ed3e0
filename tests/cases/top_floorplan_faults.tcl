# edits that each break one target of the top floorplan or its scan chains
set die [$block getDieArea]

# u_part1 not mirrored
set part1 [$block findInst u_part1]
set corner [list [[$part1 getBBox] xMin] [[$part1 getBBox] yMin]]
$part1 setPlacementStatus PLACED
$part1 setOrient R0
$part1 setLocation {*}$corner

# u_part3 moved east, which widens its channel to 18 um
set part3 [$block findInst u_part3]
$part3 setPlacementStatus PLACED
$part3 setLocation [expr {[[$part3 getBBox] xMin] + 6000}] [[$part3 getBBox] yMin]

# u_part2 half a track east, off the top's tracks
set part2 [$block findInst u_part2]
$part2 setPlacementStatus PLACED
$part2 setLocation [expr {[[$part2 getBBox] xMin] + 24}] [[$part2 getBBox] yMin]

# clk_core on the east edge and req2_valid under u_part0
proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
move_pin clk_core M4 [expr {[$die xMax] - 84}] 60000 [$die xMax] 60024
move_pin req2_valid M5 20016 [$die yMin] 20040 [expr {[$die yMin] + 84}]

# a repeater over u_part2
set part2 [[$block findInst u_part2] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$part2 xMin] + 50000}] [expr {[$part2 yMin] + 50000}]
    break
  }
}

# an inbound fifo macro mirrored about the x axis
set fifo [$block findInst u_fifo_ram5.u_macro]
set corner [list [[$fifo getBBox] xMin] [[$fifo getBBox] yMin]]
$fifo setPlacementStatus PLACED
$fifo setOrient MX
$fifo setLocation {*}$corner

# the first scan input of chain 17 cut, found through the port buffer
set net [[$block findBTerm scan_in\[17\]] getNet]
set cut 0
while {!$cut && $net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      set cut 1
      break
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}

# signals allowed up to M8
set route_layers {M2 M8}

# an ordinary scan flop parked off its chain as a spare would be
source [file join [file dirname [info script]] scan_flop_off_chain.tcl]
