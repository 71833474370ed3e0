set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set partition_macro_lefs $macro_lefs
source $root/flow/top/settings.tcl
source $root/flow/common/kit.tcl
package require json

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable: no readable file"
  }
  return $::env($variable)
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set out $::env(IR_OUT)
file mkdir $out
set lines {}

# limits: the top's share, and the sum of both levels' shares per rail
foreach level {top partition} design [list despina_rge $partition_master] variable {IR_LIMITS_TOP IR_LIMITS_PARTITION} {
  set limits_file $root/signoff/$design.limits.toml
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set limits_file [input_file $variable]
    lappend lines "limits $level: $limits_file"
  }
  set limits($level) [read_text $limits_file]
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits($level) -> share($level)]} {
    error "no ir_drop_pct in $limits_file"
  }
}
set top_limit $share(top)
set total_limit [expr {$share(top) + $share(partition)}]

# macro powers added to each instance, as the sign-off adds them
set macro_watts {}
foreach level {top partition} {
  foreach {- master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits($level)] {
    dict set macro_watts $master [expr {$milliwatts * 1e-3}]
  }
}

# sign-off powers of each instance, which must add up to the report's figure
proc read_powers {tsv report} {
  set powers {}
  set sum 0.0
  set rows [split [string trim [read_text $tsv]] \n]
  if {[lindex $rows 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$tsv: unexpected header"
  }
  foreach row [lrange $rows 1 end] {
    lassign [split $row \t] name master - - - watts
    if {![string is double -strict $watts]} {
      error "$tsv: no power in '$row'"
    }
    if {[dict exists $::macro_watts $master]} {
      set watts [expr {$watts + [dict get $::macro_watts $master]}]
    }
    if {$watts > 0.0} {
      dict set powers $name $watts
      set sum [expr {$sum + $watts}]
    }
  }
  set figure [dict get [json::json2dict [read_text $report]] figures power_mw]
  return [list $powers $sum $figure]
}
lassign [read_powers [input_file IR_PARTITION_POWER] [input_file IR_PARTITION_REPORT]] \
  partition_powers partition_watts partition_mw
lassign [read_powers [input_file IR_TOP_POWER] [input_file IR_TOP_REPORT]] top_powers top_watts top_mw

# supply of the typical corner, at which the sign-off analyses the drop
set lib [lindex [dict get $corner_libs TT] 0]
set channel [open $lib rb]
if {[file extension $lib] eq ".gz"} {
  zlib push gunzip $channel
}
set head [read $channel 20000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> supply_volts]} {
  error "no nominal voltage in $lib"
}

# the top as routed
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $partition_macro_lefs $macro_lefs] {
  read_lef $lef
}
read_def [input_file IR_TOP_DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the top's list gives its partitions no power of their own, and the sign-off counts each as its own run's figure
set partition_count [llength [lsearch -all -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $partition_master]]
foreach {level sum figure} [list partition $partition_watts $partition_mw \
    top [expr {$top_watts + $partition_count * $partition_watts}] $top_mw] {
  if {abs($sum * 1e3 - $figure) > 0.001 * $figure} {
    error [format "%s instance powers add up to %.2f mW, the report gives %.2f mW" $level [expr {$sum * 1e3}] $figure]
  }
}
lappend lines [format "power: %.2f mW, of it %.2f mW in each of %d partitions" $top_mw $partition_mw $partition_count]

# the partition as routed, in a database of its own
set partition_db [odb::dbDatabase_create]
foreach lef [concat [list $tech_lef] $cell_lefs $partition_macro_lefs] {
  odb::read_lef $partition_db $lef
}
set partition_chip [odb::read_def [$partition_db getTech] [input_file IR_PARTITION_DEF]]
if {$partition_chip eq "NULL"} {
  error "cannot read $::env(IR_PARTITION_DEF)"
}
set partition_block [$partition_chip getBlock]
set partition_die [$partition_block getDieArea]
set width [$partition_die xMax]
set master [[ord::get_db] findMaster $partition_master]
if {[$partition_die xMin] != 0 || [$partition_die yMin] != 0 || $width != [$master getWidth]
    || [$partition_die yMax] != [$master getHeight]} {
  error "the partition's die differs from its abstract's outline"
}

# the partition's vias, under names of their own in the top
foreach via [$partition_block getVias] {
  set copy [odb::dbVia_create $block partition_[$via getName]]
  if {[$via hasParams]} {
    set source [$via getViaParams]
    set params [odb::dbViaParams]
    foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure
                   YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset
                   YBottomOffset} {
      $params set$field [$source get$field]
    }
    foreach layer {Top Bottom Cut} {
      $params set${layer}Layer [$tech findLayer [[$source get${layer}Layer] getName]]
    }
    $copy setViaParams $params
  } else {
    foreach box [$via getBoxes] {
      odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set bounds [$copy getBBox]
  if {[$bounds xMin] != -[$bounds xMax]} {
    error "via [$via getName] is not symmetric in x, so it cannot be mirrored in place"
  }
  set vias([$via getName]) $copy
}

# each partition instance: its cells at their place in the top, and its grid with the top's
set mirror_orient {R0 MY MX R180 MY R0 R180 MX}
set partitions {}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "$name is placed $orient, only R0 and MY are mapped"
  }
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set mirrored [expr {$orient eq "MY"}]
  lappend partitions $name
  dict set partition_boxes $name [list $origin_x $origin_y [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  odb::dbInst_destroy $inst

  set created 0
  foreach cell [$partition_block getInsts] {
    set cell_name [string map {\\ {}} [$cell getName]]
    if {![dict exists $partition_powers $cell_name]} {
      continue
    }
    set cell_orient [$cell getOrient]
    set bounds [$cell getBBox]
    lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax]] x0 y0 x1
    if {$mirrored} {
      if {![dict exists $mirror_orient $cell_orient]} {
        error "$cell_name is placed $cell_orient, which is not mapped under a mirrored partition"
      }
      set cell_orient [dict get $mirror_orient $cell_orient]
      set x [expr {$origin_x + $width - $x1}]
    } else {
      set x [expr {$origin_x + $x0}]
    }
    set y [expr {$origin_y + $y0}]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster [[$cell getMaster] getName]] $name/$cell_name]
    $copy setOrient $cell_orient
    $copy setLocation $x $y
    $copy setPlacementStatus FIRM
    if {[[$copy getBBox] xMin] != $x || [[$copy getBBox] yMin] != $y} {
      error "$name/$cell_name is not placed where its partition puts it"
    }
    incr created
  }

  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach swire [[$partition_block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set x [expr {$mirrored ? $origin_x + $width - $x : $origin_x + $x}]
          set y [expr {$origin_y + $y}]
          if {[$box getTechVia] ne "NULL"} {
            set via [$tech findVia [[$box getTechVia] getName]]
          } else {
            set via $vias([[$box getBlockVia] getName])
          }
          odb::dbSBox_create $wire $via $x $y $shape
        } else {
          lassign [list [$box xMin] [$box xMax]] x0 x1
          if {$mirrored} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] \
            [expr {$origin_x + $x0}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + $x1}] [expr {$origin_y + [$box yMax]}] $shape
        }
      }
    }
  }
  lappend lines [format "%s: %d cells and the routed grid at %.3f %.3f %s" $name $created \
    [microns $origin_x] [microns $origin_y] $orient]
}
odb::dbDatabase_destroy $partition_db

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

if {[info exists ::env(IR_EDITS)] && $::env(IR_EDITS) ne ""} {
  puts "edits: $::env(IR_EDITS)"
  source $::env(IR_EDITS)
}

# sources: each bump's points on the M9 straps, as the sign-off feeds the top. the grid's own M9 pins
# become plain wires, because the solver feeds a net over all of its pins
set bumps [read_text [input_file IR_BUMPS]]
set source_size [dbu $mesh_width]
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name\\s*=\\s*\\\[(\[^=\]*)" $bumps -> text]} {
    error "no sources.$net_name in $::env(IR_BUMPS)"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  set points 0
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $text] {
    set x [dbu $x]
    set y [dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $source_size / 2}] [expr {$y - $source_size / 2}] \
      [expr {$x + $source_size / 2}] [expr {$y + $source_size / 2}]
    incr points
  }
  if {$points == 0} {
    error "no $net_name source points in $::env(IR_BUMPS)"
  }
  $pin setPlacementStatus FIRM
  lappend lines "$net_name: $points source points"
}

# ohms per square and per cut: the kit's RC rules (setRC.tcl) at each layer's width, with M8 and M9 as M7,
# as the top's sign-off IR-drop run takes them
set layer_ohms {
  M1 1.268 V1 17.2
  M2 0.832 V2 17.2
  M3 0.654 V3 17.2
  M4 0.487 V4 11.8
  M5 0.463 V5 11.8
  M6 0.380 V6 8.2
  M7 0.401 V7 8.2
  M8 0.401 V8 6.3
  M9 0.401
}
dict for {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# instance powers
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set scene [sta::cmd_scene]
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^/]+)/(.*)$} $name -> partition cell_name] && $partition in $partitions} {
    set powers $partition_powers
    set name $cell_name
  } else {
    set powers $top_powers
  }
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst $scene [dict get $powers $name]
    set total [expr {$total + [dict get $powers $name]}]
    incr loaded
  }
}
if {abs($total * 1e3 - $top_mw) > 0.001 * $top_mw} {
  error [format "%.2f mW loaded on %d instances, the top's report gives %.2f mW" [expr {$total * 1e3}] $loaded $top_mw]
}
lappend lines [format "loaded: %.2f mW on %d instances, at %.2f V" [expr {$total * 1e3}] $loaded $supply_volts]

# drop of each rail: at the top's own cells and macros against the top's share, at the partitions' cells
# against the whole budget
set failures {}
foreach net_name {VDD VSS} {
  utl::redirectStringBegin
  set failed [catch {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
      {*}[expr {[info exists ::env(IR_CURRENTS)] ? [list -enable_em -em_outfile $out/$net_name.current.csv] : {}}]
  } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed || ![regexp {Worstcase IR drop: (\S+) V} $text -> drop]} {
    lappend lines "$net_name: no solution ($message)"
    lappend failures "$net_name not solved"
    continue
  }
  if {![regexp {All shapes on net \S+ are connected} $text]} {
    lappend lines "$net_name: the grid is not connected"
    lappend failures "$net_name not connected"
  }

  set worst {}
  set file [open $out/$net_name.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name - - x y volts
    set pin_drop [expr {$net_name eq "VSS" ? $volts : $supply_volts - $volts}]
    set group top
    if {[regexp {^([^/]+)/} $name -> partition] && $partition in $partitions} {
      set group $partition
    }
    if {![dict exists $worst $group] || $pin_drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $pin_drop $name $x $y]
    }
  }
  close $file

  set partition_worst {}
  foreach group [concat top $partitions] {
    if {![dict exists $worst $group]} {
      lappend failures "$net_name: no node of $group in the solution"
      continue
    }
    lassign [dict get $worst $group] pin_drop name x y
    lappend lines [format "%s %-8s worst %.2f mV (%.2f%%) at %s (%.2f %.2f)" $net_name $group \
      [expr {$pin_drop * 1e3}] [expr {100.0 * $pin_drop / $supply_volts}] $name $x $y]
    if {$group ne "top" && ($partition_worst eq "" || $pin_drop > [lindex $partition_worst 0])} {
      set partition_worst [dict get $worst $group]
    }
  }
  set top_worst [expr {[dict exists $worst top] ? [dict get $worst top] : {}}]
  foreach {what result limit} [list "top's own nodes" $top_worst $top_limit \
      "partition cells" $partition_worst $total_limit] {
    if {$result eq ""} {
      continue
    }
    set percent [expr {100.0 * [lindex $result 0] / $supply_volts}]
    lappend lines [format "%s %s: %.2f%% (limit %.1f%%)" $net_name $what $percent $limit]
    if {$percent > $limit} {
      lappend failures [format "%s %s %.2f%% over %.1f%%" $net_name $what $percent $limit]
    }
  }
  lappend lines [format "%s whole grid: %.2f mV (%.2f%%)" $net_name [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $supply_volts}]]
}

if {[llength $failures]} {
  lappend lines "ir die: FAIL, [join $failures {, }]"
} else {
  lappend lines "ir die: PASS, the top's nodes within $top_limit% and the partitions' cells within $total_limit% on both rails"
}
set file [open $out/ir_die.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
