set patch_nets {}
set patch_spares {}
set patch_pins {}

# bounding box of a pin and the metal layers that it is drawn on
proc pin_box {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join [lsort $layers] ,]]
}

proc patch_net {name} {
  if {$name ni $::patch_nets} {
    lappend ::patch_nets $name
  }
}

# a spare named in the patch must be listed, still tied, and used once
proc spare {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $::spare_masters $name]} {
    error "$name is no spare of this layout"
  }
  if {$name in $::patch_spares} {
    error "spare $name is used twice"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $::spare_ties($name))} {
      error "spare $name input [[$iterm getMTerm] getName] is no longer tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "spare $name output [[$iterm getMTerm] getName] already drives [$net getName]"
    }
  }
  # the spare and its tie net were held from repair; the patch takes them out of that hold
  $inst setDoNotTouch 0
  set tie [$block findNet $::spare_ties($name)]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
  }
  lappend ::patch_spares $name
  return $name
}

# moves one pin to a net, creating the net if it is new; both nets are routed again
proc join_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    patch_net [$old getName]
    lappend ::patch_pins [list [$old getName] $inst_name $pin lost [pin_box $iterm]]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  patch_net $net_name
  lappend ::patch_pins [list $net_name $inst_name $pin gained [pin_box $iterm]]
  puts "patch: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# names the net on a pin, so that the patch reads from the logic it joins
proc net_of {inst_name pin} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return [$net getName]
}

# distance from each used spare to the nearest other pin of every net it joins
proc spare_reach_lines {} {
  set block [ord::get_db_block]
  set lines {}
  foreach name $::patch_spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set parts {}
    set total 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] eq $::spare_ties($name) || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set nearest -1
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] eq $name} {
          continue
        }
        lassign [[$other getInst] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      set um [expr {$nearest < 0 ? 0.0 : [microns $nearest]}]
      set total [expr {$total + $um}]
      lappend parts [format "%s %s %.1f" [[$iterm getMTerm] getName] [$net getName] $um]
    }
    lappend lines [format "%s %s at (%.3f %.3f): %.1f um in all; %s" $name [[$inst getMaster] getName] \
      [microns $x] [microns $y] $total [join $parts ", "]]
  }
  return $lines
}

# the spare list: master and tie net of every spare
proc read_spares {file_name} {
  set block [ord::get_db_block]
  set ::spare_masters [dict create]
  array unset ::spare_ties
  foreach line [read_spare_list $file_name] {
    lassign $line name master kind
    dict set ::spare_masters $name $master
    set tie_net ""
    set inst [$block findInst $name]
    if {$kind ne "tie" && $inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK}} {
          set tie_net [[$iterm getNet] getName]
          break
        }
      }
    }
    set ::spare_ties($name) $tie_net
  }
}

# fixed shapes of a net from its wire, which the router routes round and never moves
proc wire_to_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# the routing session: every net outside the patch becomes special with its wires fixed, so that the router
# moves none of them. a patch net that only lost pins and is wired above the patch's top layer is held too,
# with its pruned wires, since its wires would raise the router's top layer for the new nets. the other patch
# nets keep their wires, which the router loads and completes
proc hold_wires {block nets_file top_layer} {
  set routed {}
  set gained {}
  foreach line [split [string trim [read [open $nets_file]]] \n] {
    if {[lindex $line 0] eq "net"} {
      lappend routed [lindex $line 1]
      if {[lindex $line 2] eq "new"} {
        lappend gained [lindex $line 1]
      }
    } elseif {[lindex $line 0] eq "pin" && [lindex $line 4] eq "gained"} {
      lappend gained [lindex $line 1]
    }
  }
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set routed [lmap name $routed {
    set level [[[ord::get_db_tech] findLayer [wire_top_layer $block [list $name] M1]] getRoutingLevel]
    expr {$name in $gained || $level <= $top_level ? $name : [continue]}
  }]
  set held 0
  foreach net [$block getNets] {
    if {[$net getName] in $routed || [$net isSpecial]} {
      continue
    }
    wire_to_shapes $net
    $net setSpecial
    incr held
  }
  return [list $held $routed]
}

# the lines of a patch's nets file for some of its nets
proc net_lines {nets_file names} {
  set lines {}
  foreach line [split [string trim [read [open $nets_file]]] \n] {
    if {[lindex $line 0] in {net pin anchor} && [lindex $line 1] in $names} {
      lappend lines $line
    }
  }
  return $lines
}

# router markers with at least one of some nets among their sources, or with no net among them
proc session_violations {file_name names} {
  set report [open $file_name]
  set text [read $report]
  close $report
  set count 0
  foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets [regexp -all -inline {net:([^\s]+)} $marker]
    set mine [expr {[llength $nets] == 0}]
    foreach {match name} $nets {
      if {$name in $names} {
        set mine 1
      }
    }
    incr count $mine
  }
  return $count
}

# the instance that drives a net
proc driver_of {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "net $net_name has no driving instance"
}

# the net ahead of a chain of buffers and inverters that drives a net, and the number of inverters in it
proc through_buffers {net_name} {
  set inversions 0
  while 1 {
    set stage [driver_of $net_name]
    set master [[[[ord::get_db_block] findInst $stage] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list $net_name $inversions]
    }
    set net_name [net_of $stage A]
  }
}

# the output of an inverter that a net feeds
proc inverted {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      return [net_of [$inst getName] Y]
    }
  }
  error "net $net_name feeds no inverter"
}

# the patch rests on this part of the netlist; a rebuilt layout that differs stops it
proc expect_cell {inst_name master_pattern} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![string match $master_pattern [[$inst getMaster] getName]]} {
    error "the patch expects $inst_name to be a $master_pattern cell"
  }
}

proc expect_net {inst_name pin net_name} {
  if {[net_of $inst_name $pin] ne $net_name} {
    error "the patch expects $inst_name/$pin on $net_name, found [net_of $inst_name $pin]"
  }
}

# every pin of the patch's nets as the wiring step needs them: pins kept, gained and lost, and for a net that
# existed, the kept pin nearest its first gained pin, from which the new wiring branches
proc patch_pin_lines {block} {
  set lines {}
  foreach name $::patch_nets {
    set net [$block findNet $name]
    set gained [lmap pin $::patch_pins { expr {[lindex $pin 0] eq $name && [lindex $pin 3] eq "gained" ? $pin : [continue]} }]
    set lost [lmap pin $::patch_pins { expr {[lindex $pin 0] eq $name && [lindex $pin 3] eq "lost" ? $pin : [continue]} }]
    set gained_keys [lmap pin $gained { string cat [lindex $pin 1] / [lindex $pin 2] }]
    set existed [expr {[$net getWire] ne "NULL"}]
    lappend lines "net $name [expr {$existed ? "existing" : "new"}]"
    set anchor ""
    set nearest -1
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      if {"$inst_name/$pin" in $gained_keys} {
        continue
      }
      set box [pin_box $iterm]
      lappend lines [concat pin $name $inst_name $pin kept $box]
      if {$existed && [llength $gained]} {
        lassign [lindex $gained 0 4] gx gy
        set distance [expr {abs([lindex $box 0] - $gx) + abs([lindex $box 1] - $gy)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set anchor "anchor $name $inst_name $pin"
        }
      }
    }
    foreach pin [concat $gained $lost] {
      lappend lines [concat pin [lrange $pin 0 3] [lindex $pin 4]]
    }
    if {$anchor ne ""} {
      lappend lines $anchor
    }
  }
  return $lines
}

# worst setup and hold through each spare the patch uses, at every corner
proc patch_path_lines {} {
  set lines {}
  foreach name $::patch_spares {
    set parts {}
    foreach corner $::timing_corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through [get_pins $name/Y] \
          -sort_by_slack] 0]
        if {$path eq ""} {
          error "no timed path through $name/Y at $corner"
        }
        lappend parts [format "%s %s %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
          [expr {[get_property $path slack]}]]
      }
    }
    lappend lines "$name: [join $parts ", "] ps"
  }
  return $lines
}

# the highest routing layer among the wires of some nets, and at least the given layer
proc wire_top_layer {block names lowest} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $lowest] getRoutingLevel]
  set shape [odb::dbShape]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
        set top [[$shape getTechLayer] getRoutingLevel]
      }
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top} {
      return [$layer getName]
    }
  }
}
