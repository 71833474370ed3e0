# derived kit of the technology update
set eco_kit_dir $::env(KIT_ECO)
set eco_rc_script $eco_kit_dir/setRC_eco.tcl
set eco_rcx_rules $eco_kit_dir/rcx_eco.rules
foreach file [list $eco_rc_script $eco_rcx_rules $eco_kit_dir/ban_list.txt] {
  if {![file readable $file]} {
    error "derived kit file $file is missing"
  }
}

set banned_cells {}
set file [open $eco_kit_dir/ban_list.txt]
foreach line [split [read $file] \n] {
  set name [lindex [regsub {#.*$} $line ""] 0]
  if {$name ne ""} {
    lappend banned_cells $name
  }
}
close $file
if {[llength $banned_cells] == 0} {
  error "no banned cell in $eco_kit_dir/ban_list.txt"
}

# the derived copy of a kit library: the kit file's own name, else its name up to the corner
proc eco_liberty {lib} {
  set stem [regsub {_nldm.*$} [file tail $lib] ""]
  foreach pattern [list [file tail $lib] ${stem}_* ${stem}.lib*] {
    set found {}
    foreach folder {. * */*} {
      lappend found {*}[glob -nocomplain -directory $::eco_kit_dir -- $folder/$pattern]
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
  }
  error "no single derived library for [file tail $lib] in $::eco_kit_dir"
}

proc eco_corner_libs {corner} {
  return [lmap lib [dict get $::corner_libs $corner] { eco_liberty $lib }]
}

proc allowed_master {name} {
  if {$name in $::banned_cells || [[ord::get_db] findMaster $name] eq "NULL"} {
    return 0
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc banned_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} {
      lappend found $inst
    }
  }
  return $found
}

proc drive_strength {name} {
  regexp {x(p?)(\d+)} $name -> fraction digits
  return [expr {$fraction eq "p" ? "0.$digits" : $digits}]
}

# the smallest allowed cell of a family and threshold voltage, above a drive strength where one is given
proc smallest_master {family vt {above -1}} {
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name] || ![allowed_master $name]} {
        continue
      }
      set drive [drive_strength $name]
      if {$drive > $above && ($best eq "" || $drive < [drive_strength $best])} {
        set best $name
      }
    }
  }
  return $best
}

proc new_cell {block master name location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# pins of an and-or-invert cell by group: A1 A2 for a pair, B for a single input
proc group_pins {letter size} {
  if {$size == 1} {
    return [list $letter]
  }
  return [lmap index [lsequence 1 $size] { string cat $letter $index }]
}

proc lsequence {first last} {
  set values {}
  for {set value $first} {$value <= $last} {incr value} {
    lappend values $value
  }
  return $values
}

# a banned AOI or OAI cell: its largest input group, of equal ones that with the most setup slack, goes
# through an AND (or OR) of its own until the rest names an allowed cell. all groups taken leave a NOR (or NAND)
proc split_complex_gate {block inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {^(AOI|OAI)(\d+)(x[0-9p]+)_ASAP7_75t_(\w+)$} $master -> kind digits drive vt
  set letters {A B C D E F}
  set groups {}
  foreach size [split $digits ""] letter [lrange $letters 0 [string length $digits]-1] {
    set nets [lmap pin [group_pins $letter $size] { [$inst findITerm $pin] getNet }]
    set slack 1e30
    foreach pin [group_pins $letter $size] {
      set value [get_property [get_pins $name/$pin] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    lappend groups [list $size $slack $nets]
  }
  set output [[$inst findITerm Y] getNet]
  set location [$inst getLocation]
  set added {}
  set gate [expr {$kind eq "AOI" ? "AND" : "OR"}]
  set reduced [expr {$kind eq "AOI" ? "NOR" : "NAND"}]
  while {1} {
    set groups [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $groups]]
    set sizes [join [lmap group $groups { lindex $group 0 }] ""]
    if {[string trim $sizes 1] eq ""} {
      set target [smallest_master $reduced[string length $sizes] $vt]
    } else {
      set target ${kind}${sizes}${drive}_ASAP7_75t_$vt
      if {![allowed_master $target]} {
        set target [smallest_master ${kind}${sizes} $vt]
      }
    }
    if {$target ne ""} {
      break
    }
    set position [lsearch -integer -not [lmap group $groups { lindex $group 0 }] 1]
    if {$position < 0} {
      error "no allowed cell for $master ($name)"
    }
    lassign [lindex $groups $position] size slack nets
    set cell [smallest_master $gate$size $vt]
    if {$cell eq ""} {
      error "no allowed $gate$size cell for $master ($name)"
    }
    set index [llength $added]
    set part [new_cell $block $cell ${name}_split$index $location]
    # verilog keeps cells and nets in one name space, so the net must not take the cell's name
    set net [odb::dbNet_create $block ${name}_split${index}_y]
    foreach pin [lrange {A B C D E} 0 $size-1] input $nets {
      [$part findITerm $pin] connect $input
    }
    [$part findITerm Y] connect $net
    lappend added [$part getName]
    lset groups $position [list 1 $slack [list $net]]
  }

  odb::dbInst_destroy $inst
  set inst [new_cell $block $target $name $location]
  set inputs {}
  foreach group $groups letter $letters {
    if {$group eq ""} {
      break
    }
    lassign $group size slack nets
    if {[string match N* $target]} {
      lappend inputs {*}$nets
    } else {
      foreach pin [group_pins $letter $size] net $nets {
        [$inst findITerm $pin] connect $net
      }
    }
  }
  foreach pin [lrange {A B C D E F} 0 [llength $inputs]-1] net $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return [list $master $target {*}$added]
}

# a banned buffer or inverter takes the next drive of its own flavour, else the same drive in another
proc swap_weak_cell {inst} {
  set master [[$inst getMaster] getName]
  regexp {^(BUF|INV)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} $master -> family drive vt
  set target [smallest_master $family $vt [drive_strength $drive]]
  if {$target eq ""} {
    foreach other {L R} {
      if {[allowed_master ${family}${drive}_ASAP7_75t_$other]} {
        set target ${family}${drive}_ASAP7_75t_$other
        break
      }
    }
  }
  if {$target eq ""} {
    error "no allowed cell for $master ([$inst getName])"
  }
  $inst swapMaster [[ord::get_db] findMaster $target]
  return [list $master $target]
}

proc replace_banned {block} {
  set changes {}
  foreach inst [banned_instances $block] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(AOI|OAI)} $master]} {
      lappend changes [list $name {*}[split_complex_gate $block $inst]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend changes [list $name {*}[swap_weak_cell $inst]]
    } else {
      error "no replacement rule for $master ($name)"
    }
  }
  return $changes
}

# master, place and status of every cell, to tell the changed cells from the rest
proc placement_snapshot {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $found
}

# cells unchanged since the snapshot are locked while the legalizer runs, so only new, resized and
# moved cells find new sites; macros stay FIXED throughout
proc legalize_changed {block snapshot} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
      continue
    }
    lassign [dict get $snapshot $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# cells, places and pins on each net, to find the nets whose wires an edit made stale
proc net_terminals {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set cell [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict lappend found [$net getName] [list {*}$cell [[$iterm getMTerm] getName]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict lappend found [$net getName] [$bterm getName]
    }
  }
  return [dict map {name terms} $found { lsort $terms }]
}

proc take_up_stale_wires {block before} {
  set touched 0
  dict for {name terms} [net_terminals $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
  return $touched
}

proc eco_extract {file} {
  extract_parasitics -ext_model_file $::eco_rcx_rules
  write_spef $file
  read_spef $file
}

# the margins that the base flow repairs to, read on the derived parasitics
proc below_margins {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach corner $::timing_corners {
    incr count [expr {[lindex [corner_slack $corner max] 0] < $::setup_margin}]
    incr count [expr {[lindex [corner_slack $corner min] 0] < $::hold_margin}]
  }
  return $count
}

proc failing_checks {} {
  return [expr {([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < 0)
    + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
  return [list $worst $total [llength $paths]]
}

proc slack_lines {} {
  set lines {}
  foreach corner $::timing_corners {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d ends; hold WNS %.1f ps, TNS %.1f ps, %d ends" \
      $corner {*}[corner_slack $corner max] {*}[corner_slack $corner min]]
  }
  lappend lines [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $lines
}

proc vt_line {block} {
  array set count {cell 0 L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $::fill_cells || $name eq $::tap_master} {
      continue
    }
    incr count(cell)
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr count($vt)
    }
  }
  return [format "cells %d; LVT %d, RVT %d, SLVT %d (%.1f %%); banned %d" $count(cell) $count(L) $count(R) \
    $count(SL) [expr {100.0 * $count(SL) / $count(cell)}] [llength [banned_instances $block]]]
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# one repair round on extracted wires: design rules, setup, hold, then the changed cells legalized
# and only their nets routed again
proc repair_round {block out name} {
  set snapshot [placement_snapshot $block]
  set before [net_terminals $block]
  global_route -start_incremental
  repair_design_scan
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning
  # hold as the flow repairs it (repair_hold): delay cells first with buffers barred, the router's own
  # options from the tools' hook, and buffers in a second pass where endpoints stay under the margin. the
  # derived kit's bans are set again each time the buffers are freed. with buffers free and no such option,
  # the repair put 830 cells in front of the partition's endpoints for 23 under the margin (r18)
  set banned [lmap name $::banned_cells { expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]} }]
  set_dont_use $::hold_blocked_cells
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin {*}$::eco_hold_options {*}$::hold_repair_options
  unset_dont_use $::hold_blocked_cells
  set_dont_use $::dont_use
  set_dont_use $banned
  if {[sta::worst_slack -min] < $::hold_margin - 0.5} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin {*}$::eco_hold_options {*}$::hold_repair_options
    set_dont_use $::dont_use
    set_dont_use $banned
  }
  legalize_changed $block $snapshot
  global_connect
  set touched [take_up_stale_wires $block $before]
  global_route -end_incremental
  puts "$name: wires of $touched nets taken up"
  detailed_route -output_drc $out/drc_$name.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
  eco_extract $out/$name.spef
  return [placement_changes $snapshot $block]
}

# cells added, removed, resized and moved since a snapshot
proc placement_changes {snapshot block} {
  set now [placement_snapshot $block]
  set added 0
  set resized 0
  set moved 0
  dict for {name cell} $now {
    if {![dict exists $snapshot $name]} {
      incr added
      continue
    }
    lassign [dict get $snapshot $name] master x y
    lassign $cell now_master now_x now_y
    if {$master ne $now_master} {
      incr resized
    }
    if {$x != $now_x || $y != $now_y} {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $snapshot] { expr {[dict exists $now $name] ? [continue] : $name} }]]
  return [list added $added removed $removed resized $resized moved $moved]
}

proc routing_violations {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set report [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
