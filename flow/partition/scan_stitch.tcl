set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_stage scan_swap
set block [ord::get_db_block]
set db [ord::get_db]

# first placement, only to find where the flops lie
global_placement -density $place_density

# flops of the scan clock, split west to east into chains of equal length
set flops {}
foreach inst [scan_flops $block] {
  if {[clock_source $inst] eq $scan_clock} {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set groups {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  lappend groups [lrange $flops $first $last]
}

# each chain runs down its west half and back up its east half, row band by row band
proc serpentine {members band descending} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {int($y / $band)}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set direction [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $direction $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# the gate, or the port, whose clock a flop takes, through clock buffers
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# flops of one clock gate follow each other in a chain, so that a shift path mostly stays under one
# clock leaf. across gates the capture clock can come 30 ps after the launch clock, and every such
# path took a hold buffer. the gates are visited in the serpentine of their centres, each gate's flops
# in the serpentine of their own places.
proc gate_order {members band descending} {
  set gates [dict create]
  foreach member $members {
    dict lappend gates [clock_gate [lindex $member 0]] $member
  }
  set centres {}
  dict for {gate flops} $gates {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / [llength $flops]}]
    lappend centres [list $gate $x $y]
  }
  set order {}
  foreach gate [serpentine $centres $band $descending] {
    lappend order {*}[serpentine [dict get $gates $gate] $band $descending]
  }
  return $order
}

set band [dbu $scan_band_height]
set orders {}
foreach group $groups {
  set middle [lindex [lindex $group [expr {[llength $group] / 2}]] 1]
  set west {}
  set east {}
  foreach member $group {
    if {[lindex $member 1] < $middle} {
      lappend west $member
    } else {
      lappend east $member
    }
  }
  set order [concat [gate_order $west $band 1] [gate_order $east $band 0]]

  # a chain must not end on the first stage of a synchronizer
  set end [lindex $order end]
  if {[string match $synchronizer_first_stage [$end getName]]} {
    set order [lreplace $order end-1 end $end [lindex $order end-1]]
  }
  lappend orders $order
}

# chain k takes the k-th scan_in pin from the west
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm [format $scan_in_pattern $chain]]
  lappend ports [list $chain [lindex [bterm_center $bterm] 0]]
}
set ports [lsort -real -index 1 $ports]

# stitch, from scan_in through SI to QN; the scan flops invert, so odd chains end on an inverter
lassign $scan_end_cells end_buffer end_inverter
file mkdir $::env(PNR_BUILD)/scan_stitch
set report [open $::env(PNR_BUILD)/scan_stitch/chains.txt w]
foreach port $ports order $orders {
  set chain [lindex $port 0]
  set in_bterm [$block findBTerm [format $scan_in_pattern $chain]]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $net
  }
  set position 0
  foreach flop $order {
    incr position
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
    puts $report [list $chain $position [$flop getName]]
  }

  set out_bterm [$block findBTerm [format $scan_out_pattern $chain]]
  set out_net [$out_bterm getNet]
  set old_driver [$out_net getFirstOutput]
  if {$old_driver ne "NULL"} {
    $old_driver disconnect
    remove_dead_cells [$old_driver getInst]
  }
  set end_master [expr {[llength $order] % 2 ? $end_inverter : $end_buffer}]
  set end_cell [odb::dbInst_create $block [$db findMaster $end_master] scan_out_driver_$chain]
  [$end_cell findITerm A] connect $net
  [$end_cell findITerm Y] connect $out_net
  puts [format "scan chain %d: %d flops, %s to %s, ends on %s" $chain [llength $order] \
    [$in_bterm getName] [$out_bterm getName] $end_master]
}
close $report

# scan enable tree, built here because repair leaves a net under case analysis alone
proc split_by_location {members fanout} {
  if {[llength $members] <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $fanout] \
    [split_by_location [lrange $sorted $half end] $fanout]]
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set buffer_master [$db findMaster $scan_enable_buffer]
set loads [lmap iterm [$enable_net getITerms] { list $iterm {*}[inst_center [$iterm getInst]] }]
set tree {}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach group [split_by_location $loads $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable tree: level $level, [llength $drivers] buffers"
  set loads $drivers
  incr level
}

# repair and placement keep the tree as built
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect

write_stage scan_stitch
