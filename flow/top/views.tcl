set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/spares.tcl

set design $::env(PNR_DESIGN)
set corner $::env(PNR_CORNER)
set out $::env(PNR_BUILD)/views
file mkdir $out

# one corner a session, the partitions' timing views of the same corner included
set_thread_count $threads
set corner_macro_libs [lmap lib $macro_libs {
  string map [list ${partition_master}_SS.lib ${partition_master}_$corner.lib] $lib
}]
foreach lib [concat [dict get $corner_libs $corner] $corner_macro_libs] {
  read_liberty $lib
}
read_db $::env(PNR_BUILD)/final/$design.odb
hold_spares [spare_list_file final]

# the models are written without driving cells, which would count each clock port's driver into every arc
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
set ::clock_tree_built 1
read_constraints
source $rc_script

# parasitics of the top's own wires; each partition copy brings its own spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq [lindex $timing_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells $fill_cells $out/$design.v
}
