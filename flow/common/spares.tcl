proc spare_list_file {stage} {
  return $::env(PNR_BUILD)/$stage/spares.txt
}

# blocks with their halo
proc spare_keepouts {block} {
  set halo [dbu $::macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc spare_group_cells {group clock} {
  set cells [list [list $::spare_tie ${group}_tielo tie]]
  foreach {kind master count} $::spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${group}_${kind}_$index gate]
    }
  }
  if {$clock ne ""} {
    for {set index 0} {$index < $::spare_flop_count} {incr index} {
      lappend cells [list $::spare_flop ${group}_flop_$index flop]
    }
  }
  return $cells
}

# width and height in dbu of a group with flops, the largest kind
proc spare_footprint {} {
  set db [ord::get_db]
  set limit [dbu $::spare_group_width]
  set rows 1
  set used 0
  foreach cell [spare_group_cells spare_g00 any] {
    set master [$db findMaster [lindex $cell 0]]
    set height [$master getHeight]
    if {$used > 0 && $used + [$master getWidth] > $limit} {
      incr rows
      set used 0
    }
    incr used [$master getWidth]
  }
  return [list $limit [expr {$rows * $height}]]
}

proc box_holds {box x y} {
  lassign $box x_min y_min x_max y_max
  return [expr {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max}]
}

# a grid point on a keep-out moves to the nearest point just outside it where the whole group is clear of
# every keep-out and inside the box
proc clear_site {x y box keepouts} {
  lassign [spare_footprint] width height
  set half_x [expr {$width / 2 + [dbu 0.5]}]
  set half_y [expr {$height / 2 + [dbu 0.5]}]
  set bloated [lmap keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    list [expr {$x_min - $half_x}] [expr {$y_min - $half_y}] [expr {$x_max + $half_x}] [expr {$y_max + $half_y}]
  }]
  lassign $box box_x_min box_y_min box_x_max box_y_max
  set low_x [expr {$box_x_min + $half_x}]
  set high_x [expr {$box_x_max - $half_x}]
  set low_y [expr {$box_y_min + $half_y}]
  set high_y [expr {$box_y_max - $half_y}]
  if {$low_x > $high_x || $low_y > $high_y} {
    error "a spare group does not fit in the box $box"
  }
  set candidates [list [list $x $y]]
  set tried {}
  while {[llength $candidates] > 0 && [llength $tried] < 200} {
    set candidates [lsort -integer -index 0 [lmap point $candidates {
      lassign $point px py
      list [expr {abs($px - $x) + abs($py - $y)}] $px $py
    }]]
    lassign [lrange [lindex $candidates 0] 1 2] px py
    set candidates [lmap item [lrange $candidates 1 end] { lrange $item 1 2 }]
    lappend tried [list $px $py]
    set px [expr {min(max($px, $low_x), $high_x)}]
    set py [expr {min(max($py, $low_y), $high_y)}]
    set blocking [lmap keepout $bloated { expr {[box_holds $keepout $px $py] ? $keepout : [continue]} }]
    if {[llength $blocking] == 0} {
      return [list $px $py]
    }
    foreach keepout $blocking {
      lassign $keepout x_min y_min x_max y_max
      foreach point [list [list $x_min $py] [list $x_max $py] [list $px $y_min] [list $px $y_max]] {
        if {$point ni $tried && $point ni $candidates} {
          lappend candidates $point
        }
      }
    }
  }
  error "no place for a spare group near [microns $x] [microns $y] um"
}

proc spare_grid_sites {box columns rows keepouts} {
  lassign $box x_min y_min x_max y_max
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x_min + ($column + 0.5) * ($x_max - $x_min) / $columns)}]
      set y [expr {round($y_min + ($row + 0.5) * ($y_max - $y_min) / $rows)}]
      lappend sites [clear_site $x $y $box $keepouts]
    }
  }
  return $sites
}

# clock port of an ungated clock net, through buffers only
proc ungated_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc register_clock_net {block port} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [ungated_port $net] eq $port} {
        dict incr counts [$net getName]
      }
    }
  }
  if {[dict size $counts] == 0} {
    error "no ungated register on $port"
  }
  return [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]
}

proc manhattan {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest_index {point sites} {
  set best -1
  set distance Inf
  for {set index 0} {$index < [llength $sites]} {incr index} {
    set here [manhattan $point [lindex $sites $index]]
    if {$here < $distance} {
      set distance $here
      set best $index
    }
  }
  return $best
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc functional_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_spare $inst] && [$master getName] ne $::tap_master
        && [$master getName] ni $::fill_cells} {
      lappend found $inst
    }
  }
  return $found
}

# each group takes the clock of most of the registers nearer to it than to any other group, or none. a clock
# with too few groups then takes those nearest most of its registers from clocks that can spare them
proc spare_clocks {block sites clocks} {
  set tally [lrepeat [llength $sites] [dict create]]
  set registers [dict create]
  set placed {}
  foreach inst [functional_cells $block] {
    if {![is_flop $inst]} {
      continue
    }
    set clock [clock_source $inst]
    if {$clock ni $clocks} {
      continue
    }
    lappend placed [list $clock [inst_center $inst]]
    set index [nearest_index [inst_center $inst] $sites]
    set counts [lindex $tally $index]
    dict incr counts $clock
    lset tally $index $counts
    dict incr registers $clock
  }
  set assigned [lmap counts $tally {
    expr {[dict size $counts] == 0 ? "" : [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]}
  }]
  foreach clock $clocks {
    if {![dict exists $registers $clock]} {
      continue
    }
    set order {}
    for {set index 0} {$index < [llength $sites]} {incr index} {
      set counts [lindex $tally $index]
      lappend order [list $index [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]]
    }
    set order [lsort -integer -decreasing -index 1 $order]
    foreach item $order {
      if {[llength [lsearch -all -exact $assigned $clock]] >= $::spare_clock_groups} {
        break
      }
      set index [lindex $item 0]
      set current [lindex $assigned $index]
      if {$current ne $clock && ($current eq "" || [llength [lsearch -all -exact $assigned $current]] > $::spare_clock_groups)} {
        lset assigned $index $clock
      }
    }
    if {[llength [lsearch -all -exact $assigned $clock]] < $::spare_clock_groups} {
      error "$clock has fewer than $::spare_clock_groups spare groups"
    }
  }
  if {[info exists ::spare_flop_reach]} {
    set assigned [spare_clocks_in_reach $sites $assigned $placed $clocks]
  }
  return $assigned
}

# farthest register of a clock from the groups that the assignment gives that clock
proc spare_clock_reach {sites assigned placed clock} {
  set indices [lsearch -all -exact $assigned $clock]
  set farthest 0
  foreach register $placed {
    lassign $register register_clock center
    if {$register_clock ne $clock} {
      continue
    }
    set nearest Inf
    foreach index $indices {
      set nearest [expr {min($nearest, [manhattan $center [lindex $sites $index]])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

# a register out of reach of every group on its clock takes the nearest group that another clock can spare:
# one with more than spare_clock_groups groups, which keeps its own registers in reach without it. the
# majority rule alone leaves a lone register far from its clock's groups.
proc spare_clocks_in_reach {sites assigned placed clocks} {
  set reach [expr {$::spare_flop_reach * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  foreach register $placed {
    lassign $register clock center
    set nearest Inf
    foreach index [lsearch -all -exact $assigned $clock] {
      set nearest [expr {min($nearest, [manhattan $center [lindex $sites $index]])}]
    }
    if {$nearest <= $reach} {
      continue
    }
    set order {}
    for {set index 0} {$index < [llength $sites]} {incr index} {
      lappend order [list $index [manhattan $center [lindex $sites $index]]]
    }
    set taken 0
    foreach item [lsort -real -index 1 $order] {
      lassign $item index distance
      if {$distance > $reach} {
        break
      }
      set current [lindex $assigned $index]
      if {$current ne "" && [llength [lsearch -all -exact $assigned $current]] <= $::spare_clock_groups} {
        continue
      }
      set trial [lreplace $assigned $index $index $clock]
      if {$current ne "" && [spare_clock_reach $sites $trial $placed $current] > $reach} {
        continue
      }
      puts [format "spare group %d moves from %s to %s, %.1f um from a register out of reach" $index \
        [expr {$current eq "" ? "none" : $current}] $clock [microns $distance]]
      set assigned $trial
      set taken 1
      break
    }
    if {!$taken} {
      puts [format "a register on %s is %.1f um from its nearest spare flops, and no group within reach can be spared" \
        $clock [microns $nearest]]
    }
  }
  return $assigned
}

# every input tied low, outputs open
proc create_spare_group {block group x y clock clock_net} {
  set db [ord::get_db]
  set cells [spare_group_cells spare_$group $clock]
  lassign [spare_footprint] width height
  set left [expr {$x - $width / 2}]
  set bottom [expr {$y - $height / 2}]
  set low [odb::dbNet_create $block spare_${group}_low]
  set used 0
  set row 0
  set made {}
  foreach cell $cells {
    lassign $cell master_name name kind
    set master [$db findMaster $master_name]
    foreach pattern $::dont_use {
      if {[string match $pattern $master_name]} {
        error "spare master $master_name is barred by $pattern"
      }
    }
    if {$used > 0 && $used + [$master getWidth] > $width} {
      incr row
      set used 0
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$left + $used}] [expr {$bottom + $row * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    incr used [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $low
      }
    }
    lappend made [list $inst $kind $group [expr {$kind eq "flop" ? $clock : "-"}]]
  }
  return $made
}

# the flops are left without dont_touch, which stops the tree builder on a sink, and are returned to be
# held once the tree is built
proc create_spares {block sites regions clocks} {
  set assigned [spare_clocks $block [lmap site $sites { lrange $site 0 1 }] $clocks]
  set nets [dict create]
  foreach clock $clocks {
    dict set nets $clock [register_clock_net $block $clock]
  }
  set cells {}
  set index 0
  foreach site $sites clock $assigned {
    lassign $site x y
    set clock_net [expr {$clock eq "" ? "NULL" : [dict get $nets $clock]}]
    lappend cells {*}[create_spare_group $block [format g%02d $index] $x $y $clock $clock_net]
    incr index
  }

  # legalized with the rest, then locked
  detailed_placement
  set held {}
  set flops {}
  set lines {}
  foreach cell $cells {
    lassign $cell inst kind group clock
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $kind $group \
      $clock [microns $x] [microns $y]]
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
    } else {
      lappend held [$inst getName]
    }
    if {$kind eq "tie"} {
      lappend held [[[$inst findITerm L] getNet] getName]
    }
  }
  set_dont_touch $held

  file mkdir [file dirname [spare_list_file cts]]
  set file [open [spare_list_file cts] w]
  puts $file [join $lines \n]
  close $file
  set reach [spare_reach $block $cells $regions]
  set file [open $::env(PNR_BUILD)/cts/spare_reach.txt w]
  puts $file [join $reach \n]
  close $file
  puts [join $reach \n]
  return $flops
}

# farthest functional cell of each region from a group, and register from a group on its clock
proc spare_reach {block cells regions} {
  set centres [dict create]
  foreach cell $cells {
    lassign $cell inst kind group clock
    dict lappend centres $group [inst_center $inst]
    if {$kind eq "flop"} {
      dict set group_clock $group $clock
    }
  }
  set gate_sites {}
  set flop_sites [dict create]
  dict for {group points} $centres {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend gate_sites [list $x $y]
    if {[info exists group_clock] && [dict exists $group_clock $group]} {
      dict lappend flop_sites [dict get $group_clock $group] [list $x $y]
    }
  }
  set lines {}
  set functional [functional_cells $block]
  foreach region $regions {
    lassign $region name boxes
    set count 0
    set farthest 0
    set flops [dict create]
    foreach inst $functional {
      set centre [inst_center $inst]
      set inside 0
      foreach box $boxes {
        incr inside [box_holds $box {*}$centre]
      }
      if {!$inside} {
        continue
      }
      incr count
      set farthest [expr {max($farthest, [manhattan $centre [lindex $gate_sites [nearest_index $centre $gate_sites]]])}]
      if {[is_flop $inst]} {
        set clock [clock_source $inst]
        set distance Inf
        if {[dict exists $flop_sites $clock]} {
          set sites [dict get $flop_sites $clock]
          set distance [manhattan $centre [lindex $sites [nearest_index $centre $sites]]]
        }
        dict lappend flops $clock $distance
      }
    }
    set line [format "%s: %d cells, gates within %.1f um" $name $count [microns $farthest]]
    dict for {clock distances} $flops {
      set worst [tcl::mathfunc::max {*}$distances]
      append line [format "; %s %d registers, spare flops within %s um" $clock [llength $distances] \
        [expr {$worst == Inf ? "none" : [format %.1f [microns $worst]]}]]
    }
    lappend lines $line
  }
  return $lines
}

proc read_spare_list {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    error "no spare in $file_name"
  }
  foreach line $lines {
    if {[llength $line] != 7} {
      error "$file_name: unreadable line '$line'"
    }
  }
  return $lines
}

proc check_spares {file_name} {
  set block [ord::get_db_block]
  set names {}
  foreach line [read_spare_list $file_name] {
    lassign $line name master kind group clock x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare $name of $file_name is missing"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "spare $name is [[$inst getMaster] getName], listed as $master"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != [dbu $x] || $at_y != [dbu $y]} {
      error [format "spare %s is at %.3f %.3f um, listed at %s %s" $name [microns $at_x] [microns $at_y] $x $y]
    }
    lappend names $name
  }
  return $names
}

# dont_touch keeps repair from using, resizing or removing a spare or its tie net
proc hold_spares {file_name} {
  set block [ord::get_db_block]
  set held [check_spares $file_name]
  foreach name $held {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      error "spare $name is [$inst getPlacementStatus], not LOCKED"
    }
  }
  foreach line [read_spare_list $file_name] {
    if {[lindex $line 2] eq "tie"} {
      lappend held [[[[$block findInst [lindex $line 0]] findITerm L] getNet] getName]
    }
  }
  set_dont_touch $held
  puts "[llength [read_spare_list $file_name]] spare cells held from $file_name"
}
