set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_stage scan_swap
set block [ord::get_db_block]
set db [ord::get_db]

# first placement, only to find where the flops lie
global_placement -density $place_density

# the top's scan flops by the clock port that reaches them
set by_clock [dict create]
foreach inst [scan_flops $block] {
  lassign [inst_center $inst] x y
  dict lappend by_clock [clock_source $inst] [list $inst $x $y]
}
set ports_of [dict create]
foreach {port clock} $top_chains {
  dict lappend ports_of $clock $port
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $ports_of $clock]} {
    error "[llength [dict get $by_clock $clock]] scan flops on $clock, which has no chain"
  }
}

# the flops of a clock are cut into bands of equal count from the north, one chain a band,
# and each chain runs through its band row by row, turning at each row band
set band [dbu $scan_band_height]
set chains {}
dict for {clock ports} $ports_of {
  if {![dict exists $by_clock $clock]} {
    error "no scan flop on $clock for chains $ports"
  }
  set flops [lsort -real -decreasing -index 2 [dict get $by_clock $clock]]
  set total [llength $flops]
  set count [llength $ports]
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {-int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

    # a chain must not end on the first stage of a synchronizer
    set end [lindex $order end]
    if {[string match $synchronizer_first_stage [$end getName]]} {
      set order [lreplace $order end-1 end $end [lindex $order end-1]]
    }
    lappend chains [list [lindex $ports $index] $clock $order]
  }
}

# a scan output is taken off its tie cell, which goes with the cells that fed only it
proc free_scan_out {block port} {
  set bterm [$block findBTerm [format $::scan_out_pattern $port]]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set driver [$old_net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_dead_cells [$driver getInst]
    }
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  return $bterm
}

# stitch, from scan_in through SI to QN; the scan flops invert, so odd chains end on an inverter
lassign $scan_end_cells end_buffer end_inverter
file mkdir $::env(PNR_BUILD)/scan_stitch
set report [open $::env(PNR_BUILD)/scan_stitch/chains.txt w]
foreach chain $chains {
  lassign $chain port clock order
  set in_bterm [$block findBTerm [format $scan_in_pattern $port]]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $net
  }
  set position 0
  foreach flop $order {
    incr position
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
    puts $report "$port $position [$flop getName]"
  }

  set out_bterm [free_scan_out $block $port]
  set out_net [odb::dbNet_create $block [$out_bterm getName]]
  $out_bterm connect $out_net
  set end_master [expr {[llength $order] % 2 ? $end_inverter : $end_buffer}]
  set end_cell [odb::dbInst_create $block [$db findMaster $end_master] scan_out_driver_$port]
  [$end_cell findITerm A] connect $net
  [$end_cell findITerm Y] connect $out_net
  puts [format "scan chain %d on %s: %d flops, ends on %s" $port $clock [llength $order] $end_master]
}
close $report

# partition chains: u_partK chain c on port 4K + c, scan_in already wired by the netlist
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
}]]
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set inst [$block findInst $name]
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set port [expr {$index * $partition_chains + $chain}]
    set in_net [[$block findBTerm [format $scan_in_pattern $port]] getNet]
    if {$in_net ne [[$inst findITerm [format $scan_in_pattern $chain]] getNet]} {
      error "[format $scan_in_pattern $port] does not reach $name [format $scan_in_pattern $chain]"
    }
    set out_bterm [free_scan_out $block $port]
    set chain_pin [$inst findITerm [format $scan_out_pattern $chain]]
    set chain_net [$chain_pin getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block ${name}_scan_out_$chain]
      $chain_pin connect $chain_net
    }
    if {[llength [$chain_net getITerms]] + [llength [$chain_net getBTerms]] > 1} {
      error "$name [format $scan_out_pattern $chain] already drives other pins"
    }
    $out_bterm connect $chain_net
    puts "scan port $port: $name chain $chain"
  }
}
global_connect

write_stage scan_stitch
