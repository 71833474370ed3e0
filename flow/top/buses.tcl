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

proc partitions_west_to_east {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# repair leaves its repeaters near the pins on the north edge, so this runs after every repair that buffers.
# the heights fill a band under the north edge at the set share of the M6 tracks, and the buses that reach
# farthest west lie nearest the pins
proc spread_buses {block} {
  set partitions [partitions_west_to_east $block]
  set south [[[lindex $partitions 0] getBBox] yMin]
  set north [[[lindex $partitions 0] getBBox] yMax]
  set repeaters {}
  set reach [dict create]
  set channel 0
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_edge [[$west getBBox] xMax]
    set east_edge [[$east getBBox] xMin]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] || [$box xMin] < $west_edge || [$box xMax] > $east_edge || [$box yMin] < $south} {
        continue
      }
      if {[on_clock_net $inst]} {
        continue
      }
      set source [expr {[$inst findITerm A] eq "NULL" ? [$inst getName] : [bus_source $inst]}]
      if {[string match $::scan_source_pattern $source]} {
        continue
      }
      if {![dict exists $reach $source]} {
        dict set reach $source $channel
      }
      lappend repeaters [list $inst $source]
    }
    incr channel
  }

  set tech_layer [[[ord::get_db] getTech] findLayer $::bus_layer]
  set grid [$block findTrackGrid $tech_layer]
  lassign [lrange [$grid getGridY] 0 1] first second
  set depth [expr {min($north - $south, [dict size $reach] * ($second - $first) / $::bus_track_share)}]
  set order [lsort -integer -stride 2 -index 1 [lsort -dictionary -stride 2 -index 0 $reach]]
  set heights [dict create]
  set rank 0
  foreach {source channel} $order {
    dict set heights $source [expr {round($north - $depth * ($rank + 0.5) / [dict size $reach])}]
    incr rank
  }
  foreach item $repeaters {
    lassign $item inst source
    $inst setLocation [[$inst getBBox] xMin] [dict get $heights $source]
  }
  puts [format "%d cells in the channels, on %d bus heights in %.1f um under the north edge" [llength $repeaters] \
    [dict size $reach] [microns $depth]]
  detailed_placement
}

# a net of a partition pin gets one repeater in each channel that it crosses, and repair keeps them.
# left to repair, such a net was buffered along its route over the partitions, and legalizing dropped
# the buffers into the nearest channel in chains of up to four, which cost up to 200 ps from u_part0
proc terminal_x {term} {
  set box [$term getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc plan_bus_repeaters {block} {
  set partitions [partitions_west_to_east $block]
  set channels {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  }
  set master [[ord::get_db] findMaster $::bus_repeater]
  set strip [[lindex $partitions 0] getBBox]
  set height [expr {([$strip yMin] + [$strip yMax]) / 2}]
  set kept {}
  set segments {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] - 1 > $::bus_repeater_fanout} {
      continue
    }
    set on_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
        set on_partition 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$on_partition || $driver eq "NULL"} {
      continue
    }

    # on each side of the driver, the channels crossed in order away from it
    set driver_x [terminal_x $driver]
    set loads {}
    foreach term $terms {
      if {$term ne $driver && !([string match *dbBTerm* $term] && [$term getIoType] eq "INPUT")} {
        lappend loads [list $term [terminal_x $term]]
      }
    }
    foreach sign {1 -1} {
      set crossed {}
      foreach channel $channels {
        lassign $channel low high
        set middle [expr {($low + $high) / 2}]
        set beyond 0
        foreach load $loads {
          incr beyond [expr {$sign * ([lindex $load 1] - $middle) > 0}]
        }
        if {$sign * ($middle - $driver_x) > 0 && $beyond > 0} {
          lappend crossed [list [expr {$sign * ($middle - $driver_x)}] $middle]
        }
      }

      # each repeater takes over the loads beyond its channel
      set feed $net
      foreach item [lsort -real -index 0 $crossed] {
        lassign $item distance middle
        set repeater [odb::dbInst_create $block $master bus_repeater_$count]
        set segment [odb::dbNet_create $block bus_segment_$count]
        incr count
        foreach load $loads {
          lassign $load term x
          if {$sign * ($x - $middle) > 0} {
            $term disconnect
            $term connect $segment
          }
        }
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $segment
        $repeater setLocation [expr {$middle - [$master getWidth] / 2}] $height
        $repeater setPlacementStatus PLACED
        lappend kept [$repeater getName]
        lappend segments $segment
        set feed $segment
      }
    }
  }
  # a segment that ends at the top's own cells stays free, so that repair can buffer it in the top region
  foreach segment $segments {
    set inner 1
    foreach iterm [$segment getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] getName] ni [list $::partition_master $::bus_repeater]} {
        set inner 0
      }
    }
    if {$inner} {
      lappend kept [$segment getName]
    }
  }
  puts "[llength $segments] bus repeaters in the channels"
  set_dont_touch $kept
}

# an output of a partition whose load on the present parasitics passes the limit gets a repeater under
# the north edge, at the nearest end of a channel or of the top region, so that it drives only the wire to
# there. the bus heights can put the first repeater of a net 90 um down its channel, which the partition
# otherwise sees as load
proc buffer_partition_outputs {block} {
  set partitions [partitions_west_to_east $block]
  set spans {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend spans [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  }
  lappend spans [list [[[lindex $partitions end] getBBox] xMax] [[$block getCoreArea] xMax]]
  set master [[ord::get_db] findMaster $::bus_repeater]
  set scene [sta::cmd_scene]
  set kept {}
  set count 0
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set load [expr {([[get_nets -of_objects $pin] capacitance $scene max] \
        - [[$pin liberty_port] capacitance NULL max]) * 1e15}]
      if {$load <= $::partition_output_limit} {
        continue
      }

      set pin_x [terminal_x $iterm]
      set nearest {}
      foreach span $spans {
        lassign $span low high
        set x [expr {min(max($pin_x, $low), $high - [$master getWidth])}]
        lappend nearest [list [expr {abs($x - $pin_x)}] $x]
      }
      set x [lindex [lsort -real -index 0 $nearest] 0 1]
      set y [expr {[[$inst getBBox] yMax] - [$master getHeight]}]

      set repeater [odb::dbInst_create $block $master partition_output_repeater_$count]
      set segment [odb::dbNet_create $block partition_output_$count]
      incr count
      # the loads can be bus repeaters held by dont_touch, which is lifted while they move to the new net
      set held_net [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach term [$net getITerms] {
        if {$term ne $iterm} {
          set sink [$term getInst]
          set held [$sink isDoNotTouch]
          $sink setDoNotTouch 0
          $term disconnect
          $term connect $segment
          $sink setDoNotTouch $held
        }
      }
      $net setDoNotTouch $held_net
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $segment
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      lappend kept [$repeater getName] [$net getName]
      puts [format "%s/%s: %.1f fF, repeater at %.1f %.1f um" [$inst getName] [[$iterm getMTerm] getName] $load \
        [microns $x] [microns $y]]
    }
  }
  puts "$count partition outputs over $::partition_output_limit fF buffered at their pins"
  if {$count > 0} {
    detailed_placement
    set_dont_touch $kept
  }
  return $count
}

# an output of a partition on its requester edge whose load on the present parasitics passes the limit, and
# whose one load is the port buffer of a top port, gets that buffer moved under its pin: the wire along the
# band to the port is then the buffer's, and the partition drives only the stub. only a flow that sets
# requester_output_limit runs this (the 1.2 GHz grade, whose requester outputs keep the 1.1 GHz grade's
# places on the derived kit's heavier wires)
proc pull_port_buffers {block} {
  if {![info exists ::requester_output_limit]} {
    return 0
  }
  set scene [sta::cmd_scene]
  set moved 0
  foreach inst [partitions_west_to_east $block] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach term [$net getITerms] {
        if {[[$term getInst] getName] ne [$inst getName]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set sink [[lindex $loads 0] getInst]
      set out_term [$sink findITerm Y]
      if {$out_term eq "NULL"} {
        continue
      }
      set out_net [$out_term getNet]
      if {$out_net eq "NULL" || [llength [$out_net getBTerms]] != 1 || [llength [$out_net getITerms]] != 1} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set load [expr {([[get_nets -of_objects $pin] capacitance $scene max] \
        - [[$pin liberty_port] capacitance NULL max]) * 1e15}]
      if {$load <= $::requester_output_limit} {
        continue
      }
      lassign [$sink getLocation] old_x y
      set x [expr {[terminal_x $iterm] - [[$sink getMaster] getWidth] / 2}]
      $sink setLocation $x $y
      $sink setPlacementStatus PLACED
      incr moved
      puts [format "%s/%s: %.2f fF, port buffer %s moved from %.2f to %.2f um" [$inst getName] \
        [[$iterm getMTerm] getName] $load [$sink getName] [microns $old_x] [microns $x]]
    }
  }
  puts "$moved partition outputs over $::requester_output_limit fF with their port buffers moved under their pins"
  if {$moved > 0} {
    detailed_placement
  }
  return $moved
}
