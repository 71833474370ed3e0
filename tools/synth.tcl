lassign $argv top file_list sdc out_dir threads
set blocks [lrange $argv 5 end]
if {$threads eq ""} {
  error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS \[HARDENED_BLOCK ...\]"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# the 1.2 GHz grade maps to the derived kit's copies of the cell libraries, with its banned cells barred
set cell_lib_dir [expr {[info exists ::env(SYNTH_LIB_DIR)] ? $::env(SYNTH_LIB_DIR) : $lib_dir}]
file mkdir $out_dir
set_thread_count $threads

# slow corner libraries
# lvt comes first, as it sets the time unit and gives the flops, and the macros come last
set libs {}
foreach group {SIMPLE INVBUF AO OA} {
  lappend libs {*}[glob $cell_lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
lappend libs $cell_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {SIMPLE INVBUF AO OA} {
  lappend libs {*}[glob $cell_lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs
set liberty_list [open $out_dir/liberty.txt w]
puts $liberty_list [join $libs \n]
close $liberty_list

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
read_lef -library [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl
# 5% more late derate than the layout's own, as margin for placement and repair
set_layout_estimate -figures {derate 0.05}

# barred cells
# scan flops are swapped in after the floorplan, so only flops with a scan twin are used here.
# slvt is not read at all and is left to the layout repair, which is held to 25% of the cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
if {[info exists ::env(SYNTH_BAN_LIST)]} {
  set banned {}
  foreach line [split [read [set ban_file [open $::env(SYNTH_BAN_LIST)]]] \n] {
    set name [lindex [regsub {#.*$} $line ""] 0]
    if {$name ne ""} {
      lappend banned $name
    }
  }
  close $ban_file
  if {[llength $banned] == 0} {
    error "no banned cell in $::env(SYNTH_BAN_LIST)"
  }
  set_dont_use $banned
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity, as sign-off compares them one by one with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set list_file [open $file_list]
set sources {}
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_file
set blackbox_options {}
foreach block $blocks {
  lappend blackbox_options -blackbox $block
}
read_rtl -top $top {*}$blackbox_options $sources
link_design $top

# an always-enabled clock gate would otherwise be removed
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc
# port budgets count from the registers' mean clock arrival once the tree is built, so the tree's depth stays off the ports
set_clock_latency 0 [all_clocks]

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_check_types > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt

# the netlist comes last, so that a run that stops early leaves none
write_netlist $out_dir/$top.v
