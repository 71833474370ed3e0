set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(PNR_ABSTRACT) [expr {[info exists ::env(PNR_ABSTRACT)] ? $::env(PNR_ABSTRACT) : "$root/build/rge_partition/abstract"}]
source $root/flow/settings.tcl
source $root/flow/top/settings.tcl
source $root/flow/common/kit.tcl
source $root/flow/common/scan.tcl
source $root/scripts/spares_list.tcl

set wanted_partitions {u_part0 R0 u_part1 MY u_part2 R0 u_part3 MY}
set widest_channel 12.0
set signal_top_layer M7
set supply_only_layers {M8 M9}
set least_pin_rows 5.0
set clock_pin clk_core
set clock_channel {u_part1 u_part2}
set south_patterns {req%d_* rsp%d_*}
set east_patterns {ni_* axi_* clk_ni clk_axi rst_* scan_* test_mode}
set wanted_chains {16 clk_core 17 clk_core 18 clk_ni 19 clk_axi}
set chains_per_partition 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# spare cells stay off the chains, and without a list every scan flop belongs on one
set spares [dict create]
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
  set spares [read_spares $::env(CHECK_SPARES)]
}

# a file of edits to the database, which shows the check failing
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  source $::env(CHECK_EDITS)
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
# a box that reaches into the area, shared edges allowed
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# settings
set faults $failures
foreach layer [concat $route_layers $clock_route_layers $pin_layer_horizontal $pin_layer_vertical] {
  if {[layer_number $layer] > [layer_number $signal_top_layer]} {
    fail "settings: signal layer $layer is above $signal_top_layer"
  }
}
if {$mesh_layers ne $supply_only_layers} {
  fail "settings: the mesh is on $mesh_layers, not $supply_only_layers"
}
if {$channel_width > $widest_channel} {
  fail "settings: channel of $channel_width um is over $widest_channel um"
}
if {$top_chains ne $wanted_chains || $partition_chains != $chains_per_partition} {
  fail "settings: top chains $top_chains and $partition_chains a partition, not $wanted_chains and $chains_per_partition"
}
if {$failures == $faults} {
  pass "settings: signals on $signal_top_layer and below, mesh on $supply_only_layers, chains as planned"
}

# partitions in a row, west to east, alternately mirrored, with narrow channels
set faults $failures
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]
set order [lmap inst $partitions { $inst getName }]
if {$order ne [dict keys $wanted_partitions]} {
  fail "partitions from west to east are $order"
}
foreach inst $partitions {
  set name [$inst getName]
  if {[dict exists $wanted_partitions $name] && [$inst getOrient] ne [dict get $wanted_partitions $name]} {
    fail "$name is turned [$inst getOrient], not [dict get $wanted_partitions $name]"
  }
  if {[[$inst getBBox] yMin] != [[[lindex $partitions 0] getBBox] yMin]} {
    fail "$name is not in the row of [[lindex $partitions 0] getName]"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [[$inst getBBox] xMin] && [$box xMax] >= [[$inst getBBox] xMax]
        && [$box yMin] <= [[$inst getBBox] yMin] && [$box yMax] >= [[$inst getBBox] yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers $name"
  }
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap <= 0 || $gap > $widest_channel} {
    fail [format "channel between %s and %s is %.3f um" [$west getName] [$east getName] $gap]
  }
}
if {$failures == $faults} {
  pass "partitions [join $order {, }] in a row, orientations [dict values $wanted_partitions], channels at most $widest_channel um, placement blockages over them"
}

# partition pins on the top's tracks, mirrored copies too
set faults $failures
foreach inst $partitions {
  set off_track 0
  set first ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer NULL
    set grid NULL
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$layer eq "NULL" || $grid eq "NULL"} {
          continue
        }
        break
      }
    }
    if {$grid eq "NULL"} {
      fail "[$inst getName] [[$iterm getMTerm] getName] has no shape on a layer with tracks"
      continue
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set tracks [$grid getGridY]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {($center - [lindex $tracks 0]) % $pitch != 0} {
      incr off_track
      if {$first eq ""} {
        set first [[$iterm getMTerm] getName]
      }
    }
  }
  if {$off_track} {
    fail "$off_track pins of [$inst getName] lie off the top's tracks, first $first"
  }
}
if {$failures == $faults} {
  pass "partition pins on the top's tracks"
}

# no top cell over a partition, so repeaters stand only in the channels, the band and the top region
set over [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach partition $partitions {
    if {[overlaps [$inst getBBox] [corners [$partition getBBox]]]} {
      dict lappend over [$partition getName] [$inst getName]
      break
    }
  }
}
dict for {name cells} $over {
  fail "[llength $cells] top cells lie over $name, first [lindex $cells 0]"
}
if {[dict size $over] == 0} {
  pass "no top cell lies over a partition"
}

# top macros: east of the partitions, R0 or MY, pins away from the east edge, rows in front of the pins, halo clear
set faults $failures
set strip_east [[[lindex $partitions end] getBBox] xMax]
set halo [dbu $macro_halo]
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq $partition_master} {
    continue
  }
  incr macros
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fail "$name is turned [$macro getOrient]"
  }
  if {[$box xMin] < $strip_east} {
    fail "$name lies west of the top region"
  }
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set west_gap [expr {[tcl::mathfunc::min {*}$pin_x] - [$box xMin]}]
  set east_gap [expr {[$box xMax] - [tcl::mathfunc::max {*}$pin_x]}]
  if {$east_gap < $west_gap} {
    fail "$name faces its pins to the east edge"
    continue
  }
  # a row counts when it ends at the halo, within half a micron, and runs at least least_pin_rows
  set row_levels {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]
        && abs([$box xMin] - $halo - [$row_box xMax]) <= [dbu 0.5] && [$row_box dx] >= [dbu $least_pin_rows]} {
      lappend row_levels [$row_box yMin]
    }
  }
  set wanted_levels [expr {int([$box getDY] / [[[lindex [$block getRows] 0] getBBox] dy])}]
  if {[llength [lsort -unique $row_levels]] < $wanted_levels - 2} {
    fail "$name has rows in front of its pins at [llength [lsort -unique $row_levels]] of $wanted_levels levels"
  }
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [$other isPlaced] && [overlaps [$other getBBox] $keep_out]} {
      fail "[$other getName] lies in the keep-out of $name"
      break
    }
  }
}
if {$macros == 0} {
  fail "no top macro found"
}
if {$failures == $faults} {
  pass "$macros top macros east of the partitions, R0 or MY, pins facing the logic over $least_pin_rows um of rows, keep-outs clear"
}

# pins
set faults $failures
set die [$block getDieArea]
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  return [$bterm getBBox]
}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set patterns [lmap pattern $south_patterns { format $pattern $index }]
  set box [$inst getBBox]
  set found 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {![matches [$bterm getName] $patterns]} {
      continue
    }
    incr found
    set pin [$bterm getBBox]
    if {[$pin yMin] != [$die yMin] || [$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      lappend misplaced [$bterm getName]
    }
  }
  if {$found == 0} {
    fail "no pin matches $patterns"
  } elseif {[llength $misplaced]} {
    fail "[llength $misplaced] of $found pins of $patterns are not on the south edge under [$inst getName], first [lindex $misplaced 0]"
  }
}
set clock_box [pin_box $clock_pin]
lassign $clock_channel west east
set channel_west [[[$block findInst $west] getBBox] xMax]
set channel_east [[[$block findInst $east] getBBox] xMin]
if {$clock_box eq "" || [$clock_box yMin] != [$die yMin] || [$clock_box xMin] < $channel_west || [$clock_box xMax] > $channel_east} {
  fail "pin $clock_pin is not on the south edge in the channel between $west and $east"
}
set east_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $signal_top_layer]} {
        fail "pin $name is on [[$shape getTechLayer] getName]"
      }
    }
  }
  if {[matches $name $east_patterns]} {
    incr east_pins
    if {[[$bterm getBBox] xMax] != [$die xMax]} {
      fail "pin $name is not on the east edge"
    }
  }
}
if {$east_pins == 0} {
  fail "no pin matches $east_patterns"
}
if {$failures == $faults} {
  pass "requester pins south under their partition, $clock_pin south in the middle channel, $east_pins pins east, all on $signal_top_layer or below"
}

# layers: supply straps on the mesh layers, no signal wire above the signal layers, M6 and M7 kept for signals
set faults $failures
set mesh_found [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {!$supply} {
        fail "signal net [$net getName] has special wires on $layer"
        break
      }
      if {$layer in $supply_only_layers} {
        dict set mesh_found [$net getName]/$layer 1
      } elseif {[layer_number $layer] > [layer_number $strap_layer] && max([$wire getDX], [$wire getDY]) > [dbu $mesh_width] + 1} {
        fail "[$net getName] has a strap on $layer, which is kept for the top's buses"
        break
      }
    }
  }
  if {$supply} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $signal_top_layer]} {
        fail "signal net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach layer $supply_only_layers {
    if {![dict exists $mesh_found $net_name/$layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
}
if {$failures == $faults} {
  pass "VDD and VSS meshes on [join $supply_only_layers { and }], no signal wire above $signal_top_layer, no supply strap on M6 or M7"
}

# scan chains, followed from each scan_in through buffers and SI pins to scan_out
proc follow {net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set following {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] getName] eq $::partition_master && [string match scan_in* $pin]} {
          return [list partition $iterm]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
    set front [lsearch -all -inline -not $following NULL]
  }
  return {}
}

set faults $failures
set stitched [dict create]
foreach {port clock} $wanted_chains {
  set net [[$block findBTerm [format $scan_in_pattern $port]] getNet]
  set length 0
  set end ""
  set last ""
  while {$net ne "NULL"} {
    lassign [follow $net] kind object
    if {$kind ne "flop"} {
      if {$kind eq "port"} {
        set end [$object getName]
      }
      break
    }
    if {[dict exists $stitched [$object getName]]} {
      fail "[$object getName] is stitched twice"
      break
    }
    dict set stitched [$object getName] 1
    if {[clock_source $object] ne $clock} {
      fail "[$object getName] in chain $port is not clocked by $clock"
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne [format $scan_out_pattern $port] || $length == 0} {
    fail "chain $port ends at '$end' after $length flops"
  } elseif {[string match $synchronizer_first_stage [$last getName]]} {
    fail "chain $port ends on a synchronizer's first stage"
  } else {
    puts "  chain $port on $clock: $length flops"
  }
}
# listed spares stay off the chains with scan input and enable tied, and an unlisted flop parked so is a fault
set loose 0
set parked 0
set spare_flops 0
foreach inst [scan_flops $block] {
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    incr spare_flops
    if {[dict exists $stitched $name] || ![scan_tied $inst]} {
      fail "spare $name is on a chain or has its scan input or scan enable untied"
    }
  } elseif {![dict exists $stitched $name]} {
    incr loose
    if {[scan_tied $inst] && [incr parked] <= 5} {
      fail "$name is in no chain with its scan input and enable tied, but is not on the spare list"
    }
  }
}
if {$loose} {
  fail "$loose top scan flops are in no chain"
}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  for {set chain 0} {$chain < $chains_per_partition} {incr chain} {
    set port [expr {$index * $chains_per_partition + $chain}]
    lassign [follow [[$block findBTerm [format $scan_in_pattern $port]] getNet]] kind object
    if {$kind ne "partition" || [$object getInst] ne $inst || [[$object getMTerm] getName] ne [format $scan_in_pattern $chain]} {
      fail "[format $scan_in_pattern $port] does not reach [$inst getName] [format $scan_in_pattern $chain]"
    }
    lassign [follow [[$inst findITerm [format $scan_out_pattern $chain]] getNet]] kind object
    if {$kind ne "port" || [$object getName] ne [format $scan_out_pattern $port]} {
      fail "[$inst getName] [format $scan_out_pattern $chain] does not reach [format $scan_out_pattern $port]"
    }
  }
}
if {$failures == $faults} {
  pass "chains [join [dict keys $wanted_chains] {, }] hold all [dict size $stitched] top scan flops by clock[expr {$spare_flops ? ", $spare_flops listed spare flops off them" : ""}], ports 0 to [expr {[llength $partitions] * $chains_per_partition - 1}] reach the partitions in order"
}

if {$failures} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: all checks pass"
exit 0
