set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl

set design $::env(PNR_DESIGN)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# one corner a session, or every view takes the slow clock-to-output
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
# the srams have only a typical view, which every corner reads
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# write_timing_model counts the clock port's driving cell into every arc, so the view is made without driving cells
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
read_constraints
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the layers the block uses are closed over its whole area, so the top routes across it on M6 and M7 only
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
