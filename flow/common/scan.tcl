proc scan_twin {master_name} {
  lassign $::scan_twin_map pattern twin
  if {![regexp $pattern $master_name]} {
    return ""
  }
  return [regsub $pattern $master_name $twin]
}

proc is_scan_flop {inst} {
  return [regexp $::scan_flop_pattern [[$inst getMaster] getName]]
}

proc is_async_flop {inst} {
  return [regexp $::async_flop_pattern [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp $::flop_pattern [[$inst getMaster] getName]]
}

# dbInst swapMaster needs equal pin lists, so the flop is made anew under its own name
proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port that clocks a flop, through clock gates and clock buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a cell whose outputs drive nothing goes, and then the cells that fed only it
proc remove_dead_cells {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms == 0} {
      odb::dbNet_destroy $net
    } elseif {$terms == 1 && $driver ne "NULL"} {
      remove_dead_cells [$driver getInst]
    }
  }
}

# the clock gate, or the clock port, above a flop through clock buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan data pin that a net reaches through buffers and pairs of inverters, which placement repair may
# have put in: the next flop's SI, or the input of a chain's end cell
proc scan_successor {net} {
  set queue [list [list $net 0]]
  set found {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!$inverted && [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {!$inverted && [string match scan_out_driver_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master] && ![string match spare_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {[regexp {^(INV|CKINVDC)} $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}

# a chain from its scan input port: the net that feeds its first SI, its flops in order, and the end cell's input
proc trace_chain {block port} {
  set net [[$block findBTerm [format $::scan_in_pattern $port]] getNet]
  set flops {}
  set head ""
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      error "chain $port: [llength $next] scan data pins after [$net getName]"
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    if {[string match scan_out_driver_* [$inst getName]]} {
      return [list $head $flops $iterm]
    }
    if {[llength $flops] > 100000} {
      error "chain $port does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# a greedy walk over points {name x y}, from a start point to the nearest point not yet visited
proc nearest_walk {points x y} {
  set order {}
  while {[llength $points]} {
    set best 0
    set distance Inf
    set index 0
    foreach point $points {
      set d [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend order [lindex $point 0]
    lassign [lrange $point 1 2] x y
  }
  return $order
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# with the clock tree built, each chain keeps its flops and is walked again clock gate by clock gate,
# and under each gate leaf net by leaf net, each from the nearest one not yet visited: a shift path then
# mostly runs between flops of one leaf, whose clocks differ by their wires alone. a chain still ends
# on no synchronizer's first stage, and its length, ports and end cell stay.
proc reorder_chains_by_leaf {block ports report} {
  set file [open $report w]
  foreach port $ports {
    lassign [trace_chain $block $port] head flops end_pin
    set gates [dict create]
    foreach flop $flops {
      dict lappend gates [clock_gate_of $flop] $flop
    }
    lassign [bterm_center [$block findBTerm [format $::scan_in_pattern $port]]] x y
    set gate_points [lmap {gate members} $gates { list $gate {*}[centre_of $members] }]
    set order {}
    set leaves_before 0
    set previous ""
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf ne $previous} {
        incr leaves_before
      }
      set previous $leaf
    }
    foreach gate [nearest_walk $gate_points $x $y] {
      set leaves [dict create]
      foreach flop [dict get $gates $gate] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
      }
      set leaf_points [lmap {leaf members} $leaves { list $leaf {*}[centre_of $members] }]
      foreach leaf [nearest_walk $leaf_points $x $y] {
        set points [lmap flop [dict get $leaves $leaf] { list $flop {*}[inst_center $flop] }]
        foreach flop [nearest_walk $points $x $y] {
          lappend order $flop
          lassign [inst_center $flop] x y
        }
      }
    }
    set end [lindex $order end]
    if {[string match $::synchronizer_first_stage [$end getName]]} {
      set order [lreplace $order end-1 end $end [lindex $order end-1]]
    }
    set net $head
    set leaves_after 0
    set previous ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf ne $previous} {
        incr leaves_after
      }
      set previous $leaf
    }
    $end_pin disconnect
    $end_pin connect $net
    set line [format "scan chain %s: %d flops under %d clock gates, leaf changes %d before and %d after" \
      $port [llength $order] [dict size $gates] $leaves_before $leaves_after]
    puts $line
    puts $file $line
  }
  close $file
  # buffers and inverters that fed a scan data input alone now drive nothing
  set names [lmap inst [$block getInsts] {
    expr {[regexp {^(BUF|INV|CKINVDC|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]
      ? [$inst getName] : [continue]}
  }]
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      remove_dead_cells $inst
      incr removed
    }
  }
  puts "scan reorder: $removed buffers and inverters that drove nothing removed"
}
