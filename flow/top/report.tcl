set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_stage place
set block [ord::get_db_block]
set out $::env(PNR_BUILD)/report
file mkdir $out
set_wire_rc -signal -layers $signal_estimate_layers
estimate_parasitics -placement

# regions of the strip: the band below the partitions, the channels between them, the top region east of them
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [microns [[$inst getBBox] xMin]] $inst]
  }
}
set partitions [lmap item [lsort -real -index 0 $partitions] { lindex $item 1 }]
set strip_west [microns [$core xMin]]
set strip_east [microns [[[lindex $partitions end] getBBox] xMax]]
set strip_south [microns [[[lindex $partitions 0] getBBox] yMin]]
set regions [dict create \
  top [list $strip_east [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  band [list $strip_west [microns [$core yMin]] $strip_east $strip_south]]
set index 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  dict set regions channel$index [list [microns [[$west getBBox] xMax]] $strip_south [microns [[$east getBBox] xMin]] [microns [$core yMax]]]
  incr index
}
proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return partition
}

# cells, taps and macros by region, and cell counts
dict for {name box} $regions {
  set area($name) 0.0
  set rows($name) 0.0
  set cells($name) 0
}
set area(partition) 0.0
set cells(partition) 0
array set count {macro 0 tap 0 cell 0 flop 0 scan 0 async 0 buffer 0 inverter 0 tie 0 clock_gate 0 L 0 R 0 SL 0}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $partition_master} {
    continue
  }
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  lassign [inst_center $inst] x y
  set region [region_of [microns $x] [microns $y]]
  if {[$master isBlock]} {
    incr count(macro)
    set macro_area [expr {$macro_area + $size}]
    set area($region) [expr {$area($region) + $size}]
    continue
  }
  set area($region) [expr {$area($region) + $size}]
  incr cells($region)
  if {[string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
    incr count(tap)
    continue
  }
  incr count(cell)
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr count($vt)
  }
  if {[is_flop $inst]} {
    incr count(flop)
    if {[is_scan_flop $inst]} {
      incr count(scan)
    } elseif {[is_async_flop $inst]} {
      incr count(async)
    }
  }
  foreach {prefix group} {BUF buffer HB buffer INV inverter TIE tie ICG clock_gate} {
    if {[string match $prefix* $name]} {
      incr count($group)
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {$region ne "partition"} {
    set rows($region) [expr {$rows($region) + [microns [$box dx]] * [microns [$box dy]]}]
  }
}

# setup at the slow corner, ideal clocks, worst and total negative slack by path group
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
# ends at scan ports and at the partitions' scan inputs count apart, since they carry no functional data
foreach path_end $ends {
  set group [$path_end path_group_name]
  set endpoint [get_full_name [[$path_end path] pin]]
  if {[string match scan_out* $endpoint] || [string match */scan_in* $endpoint]} {
    append group " scan"
  }
  set slack [expr {[$path_end slack] * 1e12}]
  if {![info exists worst($group)]} {
    set worst($group) $slack
    set total($group) 0.0
    set failing($group) 0
    set endpoints($group) 0
  }
  set worst($group) [expr {min($worst($group), $slack)}]
  incr endpoints($group)
  if {$slack < 0} {
    set total($group) [expr {$total($group) + $slack}]
    incr failing($group)
  }
}

# first static drop estimate at the slow corner, fed at the bumps: top cells at default activity, blocks as set
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $estimate_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $estimate_power $master]
  }
}
foreach net_name {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net_name -vsrc $::env(PNR_BUILD)/pdn/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv
  set analysis [utl::redirectStringEnd]
  puts -nonewline $analysis
  regexp {Total power\s*:\s*(\S+)} $analysis -> grid_power($net_name)
  regexp {Worstcase IR drop\s*:\s*(\S+)} $analysis -> drop($net_name)
}

set summary [open $out/summary.txt w]
set die [$block getDieArea]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
  [microns [$core dx]] [microns [$core dy]]]
foreach inst $partitions {
  set box [$inst getBBox]
  puts $summary [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  puts $summary [format "channel %s to %s: %.3f um" [$west getName] [$east getName] \
    [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
}
puts $summary "region: area um2, rows um2, cells and taps (count, um2), macros included in area use"
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $summary [format "  %-9s %8.0f %8.0f %6d %7.0f  use %.1f %% of area, cells %.1f %% of rows" $name $region_area \
    $rows($name) $cells($name) $area($name) [expr {100.0 * $area($name) / $region_area}] \
    [expr {$rows($name) > 0 ? 100.0 * ($area($name) - ($name eq "top" ? $macro_area : 0)) / $rows($name) : 0}]]
}
puts $summary [format "cells over the partitions: %d" $cells(partition)]
puts $summary [format "top macros %d, %.0f um2" $count(macro) $macro_area]
puts $summary [format "cells %d; taps and endcaps %d" $count(cell) $count(tap)]
puts $summary [format "flops %d: scan %d, asynchronous %d" $count(flop) $count(scan) $count(async)]
puts $summary [format "buffers %d, inverters %d, ties %d, clock gates %d" $count(buffer) $count(inverter) $count(tie) $count(clock_gate)]
puts $summary [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f %%)" $count(L) $count(R) $count(SL) \
  [expr {100.0 * $count(SL) / $count(cell)}]]
foreach net_name {VDD VSS} {
  puts $summary [format "static drop estimate %s: %.1f mV, %.2f %% of %.2f V, at %.1f mW" $net_name [expr {$drop($net_name) * 1e3}] \
    [expr {100.0 * $drop($net_name) / $supply_voltage}] $supply_voltage [expr {$grid_power($net_name) * 1e3}]]
}
puts $summary "setup at SS, ideal clocks: group, WNS ps, TNS ps, failing of endpoints"
foreach group [lsort [array names worst]] {
  puts $summary [format "  %-18s %8.1f %10.1f %6d of %d" $group $worst($group) $total($group) $failing($group) $endpoints($group)]
}
close $summary

report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end -digits 1 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 1 >> $out/timing.rpt

report_cell_usage -verbose > $out/cells.rpt

# gaps in the constraints and the placement stop the flow
with_output_to_variable gaps { check_setup -verbose }
set checks [open $out/checks.rpt w]
puts $checks $gaps
close $checks
# the resets are bounded by set_max_delay alone, so they are the only inputs allowed to go without an input delay
set open_gaps {}
foreach block_text [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $gaps] {
  set lines [split $block_text \n]
  set names [lmap line [lrange $lines 1 end] { string trim $line }]
  if {[string match {*input ports missing set_input_delay*} [lindex $lines 0]]} {
    set names [lmap name $names { expr {$name in $asynchronous_inputs ? [continue] : $name} }]
    if {[llength $names] == 0} {
      continue
    }
  }
  lappend open_gaps [lindex $lines 0]
}
if {[llength $open_gaps]} {
  error "constraint gaps, listed in $out/checks.rpt: [join $open_gaps {; }]"
}
check_placement -verbose
