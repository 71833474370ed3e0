set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(REV2_LEVEL)
source $flow_dir/settings.tcl
if {$level eq "top"} {
  source $flow_dir/top/settings.tcl
}
source $flow_dir/common/kit.tcl
source $flow_dir/common/kit_eco.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/rev2.tcl
if {$level eq "top"} {
  source $flow_dir/top/timing.tcl
}
# the router's own commands for layer ranges and the wiring check
source $::env(REV2_HOOK)

set design $::env(PNR_DESIGN)
set step $::env(REV2_STEP)
set start_dir $::env(REV2_START)
set out $::env(PNR_BUILD)/$step
file mkdir $out
set_thread_count $threads
lassign $::env(REV2_ROUTE_LAYERS) bottom_layer top_layer

# the partition's views after its own patch take the place of the kit's partition library at the top
set kit_macro_libs $macro_libs
if {$level eq "top"} {
  set kit_macro_libs [lmap lib $macro_libs { expr {[string match *$partition_master* $lib] ? [continue] : $lib} }]
}
proc level_libs {corner} {
  set libs [concat [eco_corner_libs $corner] $::kit_macro_libs]
  if {$::level eq "top"} {
    lappend libs $::partition_views/${::partition_master}_$corner.lib
  }
  return $libs
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_timing {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [level_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [level_libs $corners] {
      read_liberty $lib
    }
  }
}

proc read_level_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  source $::eco_rc_script
}

# patch: the netlist edits on the kit-update ECO's final database, with the pins that each touched net keeps,
# gains and loses
if {$step eq "patch"} {
  read_timing $timing_corners
  read_db $start_dir/$design.odb
  set block [ord::get_db_block]
  read_level_constraints
  read_spares $start_dir/spares.txt
  eco_extract $out/start.spef
  set lines [concat [list "before the patch:"] [slack_lines]]

  source $flow_dir/$level/rev2_patch.tcl
  write_lines $out/nets.txt [patch_pin_lines $block]
  write_lines $out/spares_used.txt $patch_spares
  lappend lines "spares used:" {*}[spare_reach_lines] "nets to route: [llength $patch_nets]"
  write_db $out/$design.odb
  write_def $out/$design.def
}

# route: in sessions of their own, every other net held as fixed shapes, the patch's new connections routed on the
# layers that it may change. the router routes a net anew where its kept wires lie above its top layer, so nets
# whose kept wires reach above the patch's top layer route first (route_high, from the pruned DEF), with the
# router's top layer at their highest wire. the others route next (route, from the DEF with the first ones spliced
# in), round the first ones' wires, with the router held to the patch's layers: allowed higher, it took long
# branches of them up to the layers that revision 2 keeps
if {$step in {route_high route}} {
  read_lefs
  if {$step eq "route_high"} {
    read_def $::env(PNR_BUILD)/prune/$design.def
  } else {
    read_def $::env(PNR_BUILD)/route_high/$design.def
  }
  set block [ord::get_db_block]
  lassign [hold_wires $block $::env(PNR_BUILD)/patch/nets.txt $top_layer] held routed
  set high [lmap name $routed { expr {[wire_top_layer $block [list $name] $top_layer] ne $top_layer ? $name : [continue]} }]
  set low [lmap name $routed { expr {$name in $high ? [continue] : $name} }]
  set session [expr {$step eq "route_high" ? $high : $low}]
  foreach name $routed {
    if {$name ni $session} {
      set net [$block findNet $name]
      wire_to_shapes $net
      $net setSpecial
      incr held
    }
  }
  write_lines $out/nets.txt [net_lines $::env(PNR_BUILD)/patch/nets.txt $session]
  set_routing_layers -signal $bottom_layer-$top_layer
  set route_top [wire_top_layer $block $session $top_layer]
  set violations 0
  if {[llength $session]} {
    patch_net_layers $session $bottom_layer $top_layer
    global_route -verbose
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $route_top \
      -verbose 1
    set violations [routing_violations $out/drc.rpt]
    # markers between nets that the next session routes, such as a tie net's stub left at a moved spare pin,
    # are that session's to clear
    if {$step eq "route_high"} {
      set violations [session_violations $out/drc.rpt $session]
    }
  }
  write_def $out/routed.def
  set lines [list "nets held as fixed shapes: $held" \
    "nets routed: [llength $session], held to $bottom_layer to $top_layer, kept wires up to $route_top" \
    "routing violations $violations"]
}

# final: the spliced layout, its netlist, gds and parasitics
if {$step eq "final"} {
  read_timing $timing_corners
  read_lefs
  read_def $::env(PNR_BUILD)/splice/$design.def
  set block [ord::get_db_block]
  read_level_constraints
  check_spares $start_dir/spares.txt
  file copy -force $start_dir/spares.txt $out/spares.txt
  file copy -force $::env(PNR_BUILD)/patch/spares_used.txt $out/spares_used.txt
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
  set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
  set gds_files $cell_gds
  if {$level eq "top"} {
    exec klayout -zz -rd partition_file=$::env(PNR_PARTITION_GDS) -rd kit_files=[join $cell_gds] \
      -rd out_file=$out/$partition_master.gds -r $flow_dir/top/partition_gds.py > $out/gds.log 2>@1
    lappend gds_files $out/$partition_master.gds
  }
  exec klayout -zz -rd design_name=$design -rd in_def=$out/$design.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$out/$design.gds -rd tech_file=$out/$design.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >> $out/gds.log 2>@1

  eco_extract $out/$design.spef
  set lines [concat [list "after the patch:"] [slack_lines] \
    [list "antenna violations [check_antennas -report_file $out/antenna.rpt]"]]
  # the spliced wiring is checked as one layout: opens and dead ends by metal, and the routing rules
  set patch_spares [split [string trim [read [open $out/spares_used.txt]]] \n]
  lappend lines "through the patch:" {*}[patch_path_lines]
  lappend lines "wiring faults [wiring_faults]"
  drt::check_drc -output_file $out/drc.rpt
  lappend lines "routing violations [routing_violations $out/drc.rpt]"
}

# views: timing model and parasitics of one corner a session; the first corner also writes the lef and netlist
if {$step eq "views"} {
  set corner $::env(PNR_CORNER)
  read_timing $corner
  read_db $::env(PNR_BUILD)/final/$design.odb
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
  read_level_constraints
  eco_extract $out/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  set lines [list [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]]
  if {$corner eq [lindex $timing_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells $fill_cells $out/$design.v
  }
}

write_lines $out/[expr {$step eq "views" ? "summary_$corner.txt" : "summary.txt"}] $lines
