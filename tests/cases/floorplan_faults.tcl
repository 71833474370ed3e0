# edits that each break one floorplan or scan target
proc first_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# clock pin on the north edge
set die [$block getDieArea]
set clock_pin [$block findBTerm clk]
foreach pin [$clock_pin getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $clock_pin]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [$tech findLayer M5] $middle [expr {[$die yMax] - 100}] [expr {$middle + 24}] [$die yMax]
$pin setPlacementStatus PLACED

# tag macro mirrored about the x axis
set tag [first_inst $block *u_tag_ram0*]
$tag setPlacementStatus PLACED
$tag setOrient MX

# a cell in the keep-out of a bank
set bank [[first_inst $block *u_bank0*] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$bank xMin] - [dbu 1.0]}] [$bank yMin]
    break
  }
}

# one scan input cut, which splits a chain
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# routing up to M6
set route_layers {M2 M6}

# an ordinary scan flop parked off its chain as a spare would be
source [file join [file dirname [info script]] scan_flop_off_chain.tcl]
