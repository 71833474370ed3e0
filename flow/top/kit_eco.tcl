set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/timing.tcl
source $flow_dir/common/kit_eco.tcl
source $flow_dir/common/spares.tcl

set design $::env(PNR_DESIGN)
set step $::env(ECO_STEP)
set eco_steps {swap repair fix}
# the top's core area counts the partitions and macros, so a utilization limit stops hold repair at once
set eco_hold_options {}
set inputs [dict create swap $::env(ECO_START) repair [stage_file eco_swap odb] fix [stage_file eco_repair odb] \
  final [stage_file eco_fix odb] views $::env(PNR_BUILD)/final/$design.odb]
set out $::env(PNR_BUILD)/[expr {$step in $eco_steps ? "eco_$step" : $step}]
file mkdir $out
set_thread_count $threads

# the partition's view of each corner after its own eco; the views are written one corner a session
set kit_macro_libs [lmap lib $macro_libs { expr {[string match *$partition_master* $lib] ? [continue] : $lib} }]
if {$step eq "views"} {
  set corner $::env(PNR_CORNER)
  foreach lib [concat [eco_corner_libs $corner] $kit_macro_libs [list $partition_views/${partition_master}_$corner.lib]] {
    read_liberty $lib
  }
} else {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    set partition_lib $partition_views/${partition_master}_$corner.lib
    foreach lib [concat [eco_corner_libs $corner] $kit_macro_libs [list $partition_lib]] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db [dict get $inputs $step]
set block [ord::get_db_block]

# the spares of the signed-off layout are held as there, and none may be a banned cell
set spare_list [file dirname $::env(ECO_START)]/spares.txt
hold_spares $spare_list
foreach line [read_spare_list $spare_list] {
  if {[lindex $line 1] in $banned_cells} {
    error "spare [lindex $line 0] is a banned [lindex $line 1]"
  }
}
set ::clock_tree_built 1

# the views are modelled without driving cells, which would count each clock port's driver into every arc
if {$step eq "views"} {
  set sdc_in [open $::env(PNR_SDC)]
  set sdc_out [open $out/${design}_$corner.sdc w]
  foreach line [split [read $sdc_in] \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  set ::env(PNR_SDC) $out/${design}_$corner.sdc
}
read_constraints
source $eco_rc_script
set_dont_use $dont_use
set_dont_use [lmap name $banned_cells { expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]} }]
lassign $route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment $bottom_layer-$top_layer $layer_adjustment

# worst slow-corner path on the buses of each partition, west to east: the value flits in, the lists out
proc bus_lines {block} {
  set corner [lindex $::timing_corners 0]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend partitions [list [[$inst getBBox] xMin] [$inst getName]]
    }
  }
  set lines {}
  foreach item [lsort -integer -index 0 $partitions] {
    set name [lindex $item 1]
    foreach {bus pins} {in val_* out lst_*} {
      set path [lindex [find_timing_paths -path_delay max -scenes $corner -through [get_pins $name/$pins] -sort_by_slack] 0]
      lappend lines [format "%s %s (%s): slack %.1f ps, %s to %s" $name $bus $pins [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $lines
}

# swap: banned cells replaced, legalized in place and their nets routed again
if {$step eq "swap"} {
  remove_fillers
  eco_extract $out/start.spef
  write_lines $out/start.txt [concat [slack_lines] [bus_lines $block] [list [vt_line $block]]]

  set snapshot [placement_snapshot $block]
  set before [net_terminals $block]
  global_route -start_incremental
  set changes [replace_banned $block]
  if {[llength [banned_instances $block]] > 0} {
    error "[llength [banned_instances $block]] banned instances left after the swap"
  }
  legalize_changed $block $snapshot
  global_connect
  set touched [take_up_stale_wires $block $before]
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  eco_extract $out/eco_swap.spef

  set lines [lmap change $changes { join $change " " }]
  lappend lines "changes: [placement_changes $snapshot $block], wires of $touched nets taken up"
  lappend lines {*}[slack_lines] {*}[bus_lines $block] [vt_line $block] \
    "routing violations [routing_violations $out/drc.rpt]"
}

# repair and fix: the repeaters of the buses in the channels and the east region are sized and added
# on extracted wires with the derived capacitance. fix is the last stage, and takes what repair left
if {$step in {repair fix}} {
  set snapshot [placement_snapshot $block]
  eco_extract $out/start.spef
  set lines [concat [slack_lines] [bus_lines $block]]
  set drc_report ""
  # repair always runs one round, which takes the design back to the base flow's margins and takes slew
  # 10% under its limits, since the higher capacitance erodes both; fix acts only on what still fails
  set below [expr {$step eq "repair" ? "below_margins" : "failing_checks"}]
  for {set round 1} {$round <= $eco_rounds && (($step eq "repair" && $round == 1) || [$below] > 0)} {incr round} {
    lappend lines "round $round: [repair_round $block $out round_$round]"
    set drc_report $out/drc_round_$round.rpt
  }
  if {$step eq "fix" && [routing_violations $drc_report] > 0} {
    detailed_route -output_drc $out/drc_last.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    set drc_report $out/drc_last.rpt
    eco_extract $out/last.spef
  }
  lappend lines "changes: [placement_changes $snapshot $block]"
  lappend lines {*}[slack_lines] {*}[bus_lines $block] [vt_line $block] \
    "routing violations [routing_violations $drc_report]"
}

# final: fill, database, netlist, gds with the partition's eco layout merged in, and parasitics
if {$step eq "final"} {
  if {[llength [banned_instances $block]] > 0} {
    error "[llength [banned_instances $block]] banned instances in the finished layout"
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_spares $spare_list
  file copy -force $spare_list $out/spares.txt
  write_db $out/$design.odb
  write_def $out/$design.def
  write_verilog -remove_cells $fill_cells $out/$design.v

  set technology [open $klayout_tech]
  set lyt [read $technology]
  close $technology
  set lefs [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat <lef-files> $lef </lef-files> }]
  regsub {<lef-files>.*</lef-files>} $lyt [join $lefs ""] lyt
  set technology [open $out/$design.lyt w]
  puts -nonewline $technology $lyt
  close $technology
  exec klayout -zz -rd partition_file=$::env(PNR_PARTITION_GDS) -rd kit_files=[join $cell_gds] \
    -rd out_file=$out/$partition_master.gds -r $flow_dir/top/partition_gds.py > $out/gds.log 2>@1
  set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
  exec klayout -zz -rd design_name=$design -rd in_def=$out/$design.def \
    -rd in_files=[join [concat $cell_gds [list $out/$partition_master.gds]]] \
    -rd seal_file= -rd out_file=$out/$design.gds -rd tech_file=$out/$design.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >> $out/gds.log 2>@1

  eco_extract $out/$design.spef
  foreach corner $timing_corners {
    report_check_types -max_delay -min_delay -scenes $corner -digits 1
  }
  report_clocks $block $out/clocks.txt
  set lines [concat [slack_lines] [bus_lines $block] [list [vt_line $block]]]
}

# views: timing model and parasitics of one corner; the first corner also writes the lef and netlist
if {$step eq "views"} {
  eco_extract $out/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  set lines [list [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]]
  if {$corner eq [lindex $timing_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells $fill_cells $out/$design.v
  }
}

write_lines $out/[expr {$step eq "views" ? "summary_$corner.txt" : "summary.txt"}] $lines
if {$step in $eco_steps} {
  write_stage eco_$step
}
