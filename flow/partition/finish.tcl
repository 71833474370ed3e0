set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

# corners
set_thread_count $threads
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_file eco odb]
hold_spares [spare_list_file cts]
set ::clock_tree_built 1
read_constraints
source $rc_script
set block [ord::get_db_block]
set design $::env(PNR_DESIGN)
set out $::env(PNR_BUILD)/final
file mkdir $out

# fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect

# the spares stand where the clock tree stage left them, and their list goes with the layout
check_spares [spare_list_file cts]
file copy -force [spare_list_file cts] [spare_list_file final]
write_db $out/$design.odb
write_def $out/$design.def

# gds: the cells' layouts merged into the streamed def, with the platform's layer map.
# the fakerams have no layout in the kit and stay empty cells.
set technology [open $klayout_tech]
set lyt [read $technology]
close $technology
set lefs [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat <lef-files> $lef </lef-files> }]
regsub {<lef-files>.*</lef-files>} $lyt [join $lefs ""] lyt
set technology [open $out/$design.lyt w]
puts -nonewline $technology $lyt
close $technology
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$design -rd in_def=$out/$design.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$out/$design.gds -rd tech_file=$out/$design.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out/gds.log 2>@1
puts "gds: $out/$design.gds"

# figures of the finished layout, on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
set summary {}

proc corner_slack {corner side} {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}
foreach corner $timing_corners {
  lappend summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    {*}[corner_slack $corner max] {*}[corner_slack $corner min]]
  report_check_types -max_delay -min_delay -scenes $corner -digits 1
}
lappend summary [format "slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# clock arrival at each register and sram, midway between early and late as the port budgets take it
proc midpoint_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  regexp "\\($::clock_port \\^\\) r (\\S+):(\\S+)" $text -> early late
  return [expr {($early + $late) / 2}]
}
foreach corner $timing_corners {
  set registers {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      lappend registers [midpoint_arrival [$inst getName]/CLK $corner]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros [midpoint_arrival [$inst getName]/$macro_clock_pin $corner]
    }
  }
  set early [tcl::mathfunc::min {*}$registers]
  set late [tcl::mathfunc::max {*}$registers]
  lappend summary [format "%s: clock at registers %.1f to %.1f ps (mean %.1f, skew %.1f), at srams %.1f to %.1f ps" \
    $corner $early $late [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {$late - $early}] \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
}

# cells without fill and taps, threshold voltages, utilization
array set count {cell 0 fill 0 tap 0 L 0 R 0 SL 0}
array set area {cell 0.0 tap 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$name in $fill_cells} {
    incr count(fill)
  } elseif {[$master isBlock]} {
    set area(macro) [expr {$area(macro) + $size}]
  } elseif {$name eq $tap_master} {
    incr count(tap)
    set area(tap) [expr {$area(tap) + $size}]
  } else {
    incr count(cell)
    set area(cell) [expr {$area(cell) + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr count($vt)
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
lappend summary [format "cells %d (%.0f um2), fill %d, taps %d; LVT %d, RVT %d, SLVT %d (%.1f %%)" \
  $count(cell) $area(cell) $count(fill) $count(tap) $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $count(cell)}]]
lappend summary [format "utilization %.1f %% (cells, taps and macros over the core)" \
  [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
lappend summary "antenna violations [check_antennas -report_file $out/antenna.rpt]"

set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
