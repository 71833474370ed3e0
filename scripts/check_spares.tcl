set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PNR_ABSTRACT)]} {
  set ::env(PNR_ABSTRACT) $root/build/rge_partition/views
}
source $root/flow/settings.tcl
source $root/flow/top/settings.tcl
source $root/flow/common/scan.tcl
source $root/scripts/spares_limits.tcl
source $root/scripts/spares_list.tcl

set database $::env(SPARES_DB)
set list_file $::env(SPARES_LIST)
set out $::env(SPARES_OUT)
# spares that a metal patch has put to use, one name a line
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

if {![file readable $database]} {
  puts "FAIL cannot read $database"
  exit 1
}
if {[catch { read_db $database } message]} {
  puts "FAIL $database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL $database holds no block"
  exit 1
}
set design [$block getName]
set units [$block getDbUnitsPerMicron]
if {![dict exists $spare_least $design]} {
  puts "FAIL no spare limits for $design"
  exit 1
}

# a file of edits, which may also point list_file at a changed copy of the list
if {[info exists ::env(SPARES_EDITS)] && $::env(SPARES_EDITS) ne ""} {
  source $::env(SPARES_EDITS)
}

if {[catch { read_spares $list_file } spares]} {
  puts "FAIL $spares"
  exit 1
}
set used {}
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    puts "FAIL cannot read $used_file"
    exit 1
  }
  set handle [open $used_file]
  set used [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  foreach name $used {
    if {![dict exists $spares $name] || [dict get $spares $name kind] eq "tie"} {
      fail "$name is listed in use but is no spare gate or flop of $list_file"
    }
  }
}

# every listed cell in place with its master
set present {}
set misplaced 0
set missing [dict create]
dict for {name entry} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend missing [dict get $entry group] $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $entry master]} {
    fail "$name is $master, listed as [dict get $entry master]"
  }
  lassign [$inst getLocation] x y
  if {abs($x - [dict get $entry x] * $units) > 1 || abs($y - [dict get $entry y] * $units) > 1 || ![$inst isPlaced]} {
    fail [format "%s lies at %.3f %.3f (%s), listed at %s %s" $name [expr {double($x) / $units}] \
      [expr {double($y) / $units}] [$inst getPlacementStatus] [dict get $entry x] [dict get $entry y]]
    incr misplaced
  }
  set type [[$inst getMaster] getType]
  set kind [dict get $entry kind]
  if {($kind eq "tie") != ($type in {CORE_TIELOW CORE_TIEHIGH}) || ($kind eq "flop") != [is_flop $inst]} {
    fail "$name is a $master, listed as a $kind"
  }
  dict set spares $name inst $inst
  lappend present $name
}
dict for {group names} $missing {
  fail "group $group: [llength $names] listed spares are not in the layout, first [lindex $names 0]"
}

# connections: inputs on the group's tie cell, outputs without load, flop clocks on an ungated leaf
proc listed_tie {iterm group} {
  set tie [tie_driver $iterm]
  if {$tie eq ""} {
    return 0
  }
  set name [$tie getName]
  return [expr {[dict exists $::spares $name] && [dict get $::spares $name kind] eq "tie"
    && [dict get $::spares $name group] eq $group}]
}

# the port that clocks a pin, and the cells on the way that are not buffers or inverters
proc clock_path {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      lappend gates [$cell getName]
      set input [$cell findITerm CLK]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [list "" $gates]
}

# a spare in use drives logic, and each input is either on logic or still on its group's tie cell
set unused_inputs 0
foreach name $used {
  if {$name ni $present} {
    continue
  }
  set inst [dict get $spares $name inst]
  set group [dict get $spares $name group]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        fail "$name is listed in use, but its [[$iterm getMTerm] getName] drives nothing"
      }
    } elseif {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      fail "$name [[$iterm getMTerm] getName] is listed in use and floats"
    } elseif {[listed_tie $iterm $group]} {
      incr unused_inputs
    }
  }
}
if {[llength $used]} {
  pass "[llength $used] spares in use from $used_file, each driving logic, $unused_inputs of their inputs left on the tie cell"
}

set floating 0
set loaded 0
set scan_faults 0
set clock_faults 0
foreach name $present {
  if {$name in $used} {
    continue
  }
  set inst [dict get $spares $name inst]
  set kind [dict get $spares $name kind]
  set group [dict get $spares $name group]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set terms [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$kind eq "tie"} {
        foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
          set other [[$load getInst] getName]
          if {$other ne $name && (![dict exists $spares $other] || [dict get $spares $other group] ne $group)} {
            fail "tie $name of group $group also drives $other [[$load getMTerm] getName]"
            incr loaded
          }
        }
      } elseif {$terms > 0} {
        fail "$name $pin drives $terms loads, first [lindex [lmap load [$net getITerms] {
          expr {[$load getInst] eq $inst ? [continue] : "[[$load getInst] getName] [[$load getMTerm] getName]"}
        }] 0]"
        incr loaded
        if {$kind eq "flop"} {
          incr scan_faults
        }
      }
      continue
    }
    if {[$iterm getSigType] eq "CLOCK" || ($kind eq "flop" && $pin eq "CLK")} {
      lassign [clock_path $iterm] port gates
      if {$port ne [dict get $spares $name clock] || [llength $gates] > 0} {
        fail "$name $pin is clocked from '$port'[expr {[llength $gates] ? " through [join $gates {, }]" : ""}],\
          listed on [dict get $spares $name clock]"
        incr clock_faults
      }
      continue
    }
    if {![listed_tie $iterm $group]} {
      set driver [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      fail "$name $pin is not tied to the tie cell of group $group, it is on $driver"
      incr floating
      if {$kind eq "flop" && $pin in {SI SE}} {
        incr scan_faults
      }
    }
  }
}
set counts [dict create gate 0 flop 0 tie 0]
dict for {name entry} $spares {
  dict incr counts [dict get $entry kind]
}
if {$misplaced == 0 && [llength $present] == [dict size $spares]} {
  pass "all [dict size $spares] listed spares in place with their masters"
}
if {$floating == 0 && $loaded == 0} {
  pass "every spare input not in use on its group's tie cell, every such output without load, every spare tie cell for its group alone"
}
if {$scan_faults == 0} {
  set placed_flops [llength [lmap name $present { expr {[dict get $spares $name kind] eq "flop" ? 1 : [continue]} }]]
  pass "no spare flop in a scan chain: $placed_flops with scan input and scan enable tied and QN without load"
}
if {$clock_faults == 0} {
  pass "every spare flop clocked from its listed clock port through buffers alone"
}

# regions, each a list of boxes: the quarters of the partition's core, and at the top the east region and
# its quarters, the channels, the band under the partitions and the thin edges of the strip around them
proc quarters {name class x0 y0 x1 y1} {
  set middle_x [expr {($x0 + $x1) / 2}]
  set middle_y [expr {($y0 + $y1) / 2}]
  return [list "$name SW" $class [list [list $x0 $y0 $middle_x $middle_y]] \
    "$name SE" $class [list [list $middle_x $y0 $x1 $middle_y]] \
    "$name NW" $class [list [list $x0 $middle_y $middle_x $y1]] \
    "$name NE" $class [list [list $middle_x $middle_y $x1 $y1]]]
}
set core [$block getCoreArea]
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]} }]]
if {[llength $partitions] == 0} {
  set regions [quarters quarter quarter [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
} else {
  set strip_east [[[lindex $partitions end] getBBox] xMax]
  set strip_south [[[lindex $partitions 0] getBBox] yMin]
  set strip_north [[[lindex $partitions 0] getBBox] yMax]
  set regions [list east east [list [list $strip_east [$core yMin] [$core xMax] [$core yMax]]]]
  lappend regions {*}[quarters east east_quarter $strip_east [$core yMin] [$core xMax] [$core yMax]]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend regions "channel [$west getName]-[$east getName]" channel \
      [list [list [[$west getBBox] xMax] $strip_south [[$east getBBox] xMin] $strip_north]]
  }
  lappend regions band band [list [list [$core xMin] [$core yMin] $strip_east $strip_south]]
  lappend regions edge edge [list [list [$core xMin] $strip_north $strip_east [$core yMax]] \
    [list [$core xMin] $strip_south [[[lindex $partitions 0] getBBox] xMin] $strip_north]]
}
proc regions_at {x y} {
  set found {}
  foreach {name class boxes} $::regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# group centres, of the gates and of the flops on each clock
set centres [dict create]
foreach name $present {
  set kind [dict get $spares $name kind]
  if {$kind eq "tie" || $name in $used} {
    continue
  }
  set key [expr {$kind eq "gate" ? "gates" : "flops [dict get $spares $name clock]"}]
  dict lappend centres $key [dict get $spares $name group] [inst_center [dict get $spares $name inst]]
}
set group_centres [dict create]
dict for {key members} $centres {
  set sums [dict create]
  foreach {group centre} $members {
    dict lappend sums $group $centre
  }
  dict for {group points} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict lappend group_centres $key [list $x $y]
  }
}
proc reach {key x y} {
  if {![dict exists $::group_centres $key]} {
    return ""
  }
  set best ""
  foreach centre [dict get $::group_centres $key] {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# spares by region, and the longest distance from a functional cell, or a register of each clock, to a group
set tally [dict create]
set group_points [dict create]
foreach name $present {
  if {$name in $used} {
    continue
  }
  set entry [dict get $spares $name]
  lassign [inst_center [dict get $entry inst]] x y
  set inside [regions_at $x $y]
  if {[llength $inside] == 0} {
    fail "$name lies in no region of the core"
  }
  set kind [dict get $entry kind]
  foreach region $inside {
    if {$kind eq "flop"} {
      dict incr tally "$region flops [dict get $entry clock]"
    } else {
      dict incr tally "$region ${kind}s"
    }
  }
  dict lappend group_points [dict get $entry group] [list $x $y]
}
dict for {group points} $group_points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  foreach region [regions_at $x $y] {
    dict set tally "$region group $group" 1
  }
}
set farthest [dict create]
set clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [dict exists $spares [$inst getName]]} {
    continue
  }
  if {[llength [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]} }]] == 0} {
    continue
  }
  lassign [inst_center $inst] x y
  set keys gates
  if {[is_flop $inst]} {
    set clock [clock_source $inst]
    if {$clock eq ""} {
      fail "register [$inst getName] is clocked from no port"
    } else {
      lappend keys "flops $clock"
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
  }
  foreach key $keys {
    set distance [reach $key $x $y]
    if {$distance eq ""} {
      set distance Inf
    }
    foreach region [regions_at $x $y] {
      if {![dict exists $farthest "$region $key"] || $distance > [lindex [dict get $farthest "$region $key"] 0]} {
        dict set farthest "$region $key" [list $distance [$inst getName]]
      }
    }
  }
}

proc um {value} {
  return [expr {$value eq "Inf" ? "none" : [format %.1f [expr {$value / double($::units)}]]}]
}

# the table, then each figure against its limit
set report [list "$design: [dict size $spares] spares in [llength [lsort -unique [lmap name [dict keys $spares] {
  dict get $spares $name group }]]] groups, [dict get $counts gate] gates, [dict get $counts flop] flops,\
  [dict get $counts tie] tie cells, from $list_file; [llength $used] in use"]
if {[llength $used]} {
  lappend report "in use: [join $used {, }]"
}
set masters [dict create]
set flop_clocks [dict create]
dict for {name entry} $spares {
  dict incr masters [dict get $entry master]
  if {[dict get $entry kind] eq "flop"} {
    dict incr flop_clocks [dict get $entry clock]
  }
}
lappend report "by master: [join [lmap {master count} [lsort -stride 2 $masters] { string cat "$master $count" }] {, }]"
lappend report "flops by clock: [join [lmap {clock count} [lsort -stride 2 $flop_clocks] { string cat "$clock $count" }] {, }]"
lappend report [format "%-30s %6s %6s %-32s %10s %s" region groups gates "flops by clock" "gate reach" "flop reach by clock"]
set least [dict get $spare_least $design]
foreach {region class boxes} $regions {
  set groups [llength [lmap key [dict keys $tally] { expr {[string match "$region group *" $key] ? 1 : [continue]} }]]
  set gates [expr {[dict exists $tally "$region gates"] ? [dict get $tally "$region gates"] : 0}]
  set flop_counts {}
  foreach clock [dict keys $flop_clocks] {
    set count [expr {[dict exists $tally "$region flops $clock"] ? [dict get $tally "$region flops $clock"] : 0}]
    lappend flop_counts "$clock $count"
  }
  set gate_reach [expr {[dict exists $farthest "$region gates"] ? [um [lindex [dict get $farthest "$region gates"] 0]] : "-"}]
  set flop_reach {}
  foreach clock [lsort $clocks] {
    if {[dict exists $farthest "$region flops $clock"]} {
      lappend flop_reach "$clock [um [lindex [dict get $farthest "$region flops $clock"] 0]]"
    }
  }
  lappend report [format "%-30s %6d %6d %-32s %10s %s" $region $groups $gates [join $flop_counts {, }] $gate_reach \
    [expr {[llength $flop_reach] ? [join $flop_reach {, }] : "-"}]]

  if {[dict exists $least $class]} {
    set limit [dict get $least $class]
    if {$gates < [dict get $limit gates]} {
      fail "$design $region holds $gates spare gates, least [dict get $limit gates]"
    }
    dict for {clock wanted} [dict get $limit flops] {
      set count [expr {[dict exists $tally "$region flops $clock"] ? [dict get $tally "$region flops $clock"] : 0}]
      if {$count < $wanted} {
        fail "$design $region holds $count spare flops on $clock, least $wanted"
      }
    }
  }
  if {[dict exists $farthest "$region gates"]} {
    lassign [dict get $farthest "$region gates"] distance cell
    if {$distance > $spare_reach * $units} {
      fail "$design $region: $cell is [um $distance] um from the nearest group of gates, most $spare_reach"
    }
  }
  foreach clock $clocks {
    if {![dict exists $farthest "$region flops $clock"]} {
      continue
    }
    lassign [dict get $farthest "$region flops $clock"] distance cell
    if {$distance > $spare_reach * $units} {
      fail "$design $region: register $cell is [um $distance] um from the nearest group of flops on $clock, most $spare_reach"
    }
  }
}

set handle [open $out w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: all checks pass"
exit 0
