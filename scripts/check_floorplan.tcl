set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/common/kit.tcl
source $root/flow/common/scan.tcl
source $root/scripts/spares_list.tcl

set utilization_target 53.0
set utilization_tolerance 2.0
set least_pin_rows 5.0
set chains_wanted 4
set chain_clock clk
set top_layer M5
set sides {
  south {req_* rsp_*}
  north {lst_* val_* rel_* cfg_* evt_* sts_* scan_in* scan_out* scan_en test_mode}
  east {clk}
}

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
# a box that reaches into the area, edges shared allowed
proc inside {area box} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# settings
if {abs($target_utilization * 100 - $utilization_target) > 0.01} {
  fail "settings: target utilization $target_utilization, not [expr {$utilization_target / 100}]"
}
if {$scan_chains != $chains_wanted || $scan_clock ne $chain_clock} {
  fail "settings: $scan_chains chains on $scan_clock, not $chains_wanted on $chain_clock"
}
foreach layer [concat $route_layers $clock_route_layers $pin_layer_horizontal $pin_layer_vertical $strap_layer] {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    fail "settings: layer $layer is above $top_layer"
  }
}
if {$pin_channel < $least_pin_rows} {
  fail "settings: pin channel of $pin_channel um is under $least_pin_rows um"
}
foreach column $macro_columns {
  if {[lindex $column 1] ni {R0 MY}} {
    fail "settings: macro column [lindex $column 3] turned [lindex $column 1]"
  }
}
if {$::failures == 0} {
  pass "settings hold the targets"
}

# utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f %%, target %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]
} else {
  pass [format "utilization %.1f %%" $utilization]
}

# macros: orientation, inside the core, halo free of rows and cells, rows in front of the pin edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [dbu $macro_halo]
set macro_faults 0
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fail "$name is turned [$macro getOrient]"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
    incr macro_faults
  }
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other [$block getInsts] {
    if {$other ne $macro && ![[$other getMaster] isBlock] && [$other isPlaced] && [inside $keep_out [$other getBBox]]} {
      fail "[$other getName] lies in the keep-out of $name"
      incr macro_faults
      break
    }
  }
  foreach row [$block getRows] {
    if {[inside $keep_out [$row getBBox]]} {
      fail "a row reaches into the keep-out of $name"
      incr macro_faults
      break
    }
  }

  # the side of the macro that holds its signal pins
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set west_gap [expr {[tcl::mathfunc::min {*}$pin_x] - [$box xMin]}]
  set east_gap [expr {[$box xMax] - [tcl::mathfunc::max {*}$pin_x]}]
  set facing [expr {$west_gap < $east_gap ? "west" : "east"}]
  set edge [expr {$facing eq "west" ? [$box xMin] : [$box xMax]}]

  # every row level beside the pin edge has a row that starts at the halo and runs at least least_pin_rows
  set short 0
  set levels 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
      continue
    }
    if {$facing eq "east" && abs([$row_box xMin] - $edge - $halo) <= [dbu 0.5]} {
      incr levels
      if {[$row_box dx] < [dbu $least_pin_rows]} {
        incr short
      }
    } elseif {$facing eq "west" && abs($edge - $halo - [$row_box xMax]) <= [dbu 0.5]} {
      incr levels
      if {[$row_box dx] < [dbu $least_pin_rows]} {
        incr short
      }
    }
  }
  set wanted [llength [lsort -unique [lmap row [$block getRows] {
    set row_box [$row getBBox]
    expr {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax] ? [$row_box yMin] : [continue]}
  }]]]
  if {$levels < $wanted || $short > 0} {
    fail "$name faces its pins $facing onto $levels of $wanted rows, $short of them under $least_pin_rows um"
    incr macro_faults
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros turned R0 or MY, pins facing at least $least_pin_rows um of rows, keep-outs clear"
}

# every row piece holds a tap
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set found 0
  if {[dict exists $taps [$row_box yMin]]} {
    foreach span [dict get $taps [$row_box yMin]] {
      if {[lindex $span 0] >= [$row_box xMin] && [lindex $span 1] <= [$row_box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
if {$untapped} {
  fail "$untapped row pieces have no tap"
} else {
  pass "every one of [llength [$block getRows]] row pieces holds a tap"
}

# pin sides
set die [$block getDieArea]
set pin_faults 0
foreach {side patterns} $sides {
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set pin_box [$bterm getBBox]
    set on_side [dict create \
      south [expr {[$pin_box yMin] == [$die yMin]}] \
      north [expr {[$pin_box yMax] == [$die yMax]}] \
      east [expr {[$pin_box xMax] == [$die xMax]}] \
      west [expr {[$pin_box xMin] == [$die xMin]}]]
    if {![dict get $on_side $side]} {
      fail "pin $name is not on the $side edge"
      incr pin_faults
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
          fail "pin $name is on [[$shape getTechLayer] getName]"
          incr pin_faults
        }
      }
    }
  }
  if {$pins == 0} {
    fail "no pin matches $patterns"
    incr pin_faults
  }
}
lassign $clock_pin_span low high
set clock_box [[$block findBTerm $chain_clock] getBBox]
if {[microns [$clock_box yMin]] > [microns [$die yMin]] + $high} {
  fail "pin $chain_clock is not low on the east edge"
  incr pin_faults
}
if {$pin_faults == 0} {
  pass "requester pins south, top-facing pins north, $chain_clock low on the east edge"
}

# supply wires no higher than the top layer
set layer_faults 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $top_layer]} {
        fail "[$net getName] has wires on [$layer getName]"
        incr layer_faults
        break
      }
    }
  }
}
if {$layer_faults == 0} {
  pass "routing layers, pins and supply wires within M1 to $top_layer"
}

# scan chains, followed from each scan_in through the SI pins to scan_out
proc next_in_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set following {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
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

set stitched [dict create]
set chain_faults 0
set found_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last ""
  while {$net ne "NULL"} {
    set step [next_in_chain $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $stitched [$object getName]]} {
      fail "[$object getName] is stitched twice"
      incr chain_faults
      break
    }
    dict set stitched [$object getName] 1
    if {[clock_source $object] ne $chain_clock} {
      fail "[$object getName] in the chain from [$bterm getName] is not clocked by $chain_clock"
      incr chain_faults
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  set index [string range [$bterm getName] [string first \[ [$bterm getName]] end]
  if {$end ne "scan_out$index"} {
    fail "the chain from [$bterm getName] ends at '$end' after $length flops"
    incr chain_faults
    continue
  }
  if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
    fail "the chain from [$bterm getName] ends on a synchronizer's first stage"
    incr chain_faults
  }
  incr found_chains
  puts "  chain [$bterm getName] to $end: $length flops"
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
      incr chain_faults
    }
  } elseif {![dict exists $stitched $name]} {
    incr loose
    if {[scan_tied $inst] && [incr parked] <= 5} {
      fail "$name is in no chain with its scan input and enable tied, but is not on the spare list"
    }
  }
}
if {$loose} {
  fail "$loose scan flops are in no chain"
  incr chain_faults
}
if {$found_chains != $chains_wanted} {
  fail "$found_chains whole chains, not $chains_wanted"
  incr chain_faults
}
if {$chain_faults == 0} {
  pass "$found_chains chains on $chain_clock hold all [dict size $stitched] scan flops[expr {$spare_flops ? ", $spare_flops listed spare flops off them" : ""}]"
}

# scan enable reaches every scan flop through a tree of buffers or inverter pairs
set front [list [list [[$block findBTerm $scan_enable] getNet] 0]]
set reached 0
set inverted 0
set widest 0
while {[llength $front]} {
  set following {}
  foreach entry $front {
    lassign $entry net parity
    set loads [llength [$net getITerms]]
    if {[$net getFirstOutput] ne "NULL"} {
      incr loads -1
    }
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SE" && [is_scan_flop $inst]} {
        incr reached
        incr inverted $parity
        if {[dict exists $spares [$inst getName]]} {
          fail "$scan_enable reaches spare [$inst getName]"
        }
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master -> kind]} {
        lappend following [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$parity : $parity}]]
      }
    }
  }
  set front $following
}
set scan_count [expr {[llength [scan_flops $block]] - $spare_flops}]
if {$reached != $scan_count || $inverted || $widest > $scan_enable_fanout} {
  fail "$scan_enable reaches $reached of $scan_count scan enables ($inverted inverted), widest net $widest loads"
} else {
  pass "$scan_enable reaches all $scan_count scan enables through a tree, at most $widest loads a net"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
