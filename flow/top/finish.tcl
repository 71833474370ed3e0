set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/top/timing.tcl
source $flow_dir/common/spares.tcl

read_corner_stage eco
hold_spares [spare_list_file cts]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set design $::env(PNR_DESIGN)
set out $::env(PNR_BUILD)/final
file mkdir $out

# fill every gap in the top's rows
filler_placement $fill_cells
check_placement -verbose
global_connect

# the spares stand where the clock tree stage left them, and their list goes with the layout
check_spares [spare_list_file cts]
file copy -force [spare_list_file cts] [spare_list_file final]
write_db $out/$design.odb
write_def $out/$design.def

# gds: the streamed def with the kit's cell layouts and the partition's own layout as the partition cell.
# the technology file takes the lefs of this design, and the fakerams stay empty cells as the kit has no layout of them.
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
puts "gds: $out/$design.gds"

# figures of the finished layout, on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
set summary {}
foreach corner $timing_corners {
  set setup [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
  lappend summary [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [get_property $setup slack] [get_property $hold slack]]
  report_check_types -max_delay -min_delay -scenes $corner -digits 1
}
lappend summary [format "setup TNS %.1f ps, hold TNS %.1f ps over the corners" \
  [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
lappend summary [format "slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_clocks $block $out/clocks.txt
set clock_file [open $out/clocks.txt]
lappend summary [string trimright [read $clock_file]]
close $clock_file

# the top's own cells without fill and taps, and threshold voltages
array set count {cell 0 fill 0 tap 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fill_cells} {
    incr count(fill)
  } elseif {[$master isBlock]} {
    continue
  } elseif {$name eq $tap_master} {
    incr count(tap)
  } else {
    incr count(cell)
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr count($vt)
    }
  }
}
lappend summary [format "cells %d, fill %d, taps %d; LVT %d, RVT %d, SLVT %d (%.1f %%)" $count(cell) $count(fill) \
  $count(tap) $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $count(cell)}]]

set file [open $out/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
