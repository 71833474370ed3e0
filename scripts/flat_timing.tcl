set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# macros with a typical view only, timed at every corner with 10% derate each way
set typical_macros {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable: no readable file"
  }
  return $::env($variable)
}

# every driver with loads must have parasitics; tie cells have none in an estimate and need none
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach name [split $text \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 0} {
      continue
    }
    lappend missing $name
  }
  return $missing
}

# both levels linked from Liberty, the partition's parasitics read once for each copy
proc read_flat_design {mode corner} {
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set partition_netlist [input_file FLAT_PARTITION_NETLIST]
  set top_spef [input_file FLAT_TOP_SPEF]
  set partition_spef [input_file FLAT_PARTITION_SPEF]
  set stem despina_rge
  if {[info exists ::env(FLAT_SDC_STEM)] && $::env(FLAT_SDC_STEM) ne ""} {
    set stem $::env(FLAT_SDC_STEM)
  }
  set sdc $::root/constraints/$stem.$mode.sdc
  if {![file readable $sdc]} {
    error "no constraints for mode $mode"
  }

  set_thread_count $::threads
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  foreach master $::typical_macros {
    read_liberty $::kit_dir/lib/NLDM/$master.lib
  }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design despina_rge

  # fill, decap and tap cells have no timing view and are the only cells allowed without one
  set physical [concat $::fill_cells [list $::tap_master]]
  set unknown {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    if {[get_property $cell liberty_cell] in {"" NULL} && [get_property $cell ref_name] ni $physical} {
      lappend unknown [get_full_name $cell]
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] instances have no Liberty cell, first [lindex $unknown 0]"
  }

  set partitions [lsort [lmap cell [get_cells -filter "ref_name == rge_partition" *] { get_full_name $cell }]]
  if {[llength $partitions] != 4} {
    error "found [llength $partitions] instances of rge_partition, expected 4"
  }
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  }

  if {[info exists ::env(FLAT_EDITS)] && $::env(FLAT_EDITS) ne ""} {
    puts "edits: $::env(FLAT_EDITS)"
    source $::env(FLAT_EDITS)
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set macro_cells [get_lib_cells [lmap master $::typical_macros { string cat */ $master }]]
  if {[llength $macro_cells] != [llength $::typical_macros]} {
    error "found [llength $macro_cells] of the [llength $::typical_macros] typical-only macros in Liberty"
  }
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
  return $partitions
}

# clock_tree.tcl reads the design through the procedure above and reports no slack
if {[info exists flat_design_only]} {
  return
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions [read_flat_design $mode $corner]
set lines [list "flat timing, mode $mode, corner $corner"]
lappend lines "top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
lappend lines "partition on [join $partitions {, }]: $::env(FLAT_PARTITION_NETLIST), $::env(FLAT_PARTITION_SPEF)"
lappend lines ""

# worst and total negative slack by path group, in ps
proc group_slack {group side} {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
  if {$worst eq ""} {
    return {}
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total]
}

set failing {}
lappend lines [format "%-14s %12s %12s %12s %12s" "group" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [format "%-14s" $group]
  foreach side {max min} {
    set slack [group_slack $group $side]
    if {$slack eq ""} {
      append row [format " %12s %12s" - -]
      continue
    }
    append row [format " %12.1f %12.1f" {*}$slack]
    if {[lindex $slack 0] < 0} {
      lappend failing "$group [expr {$side eq "max" ? "setup" : "hold"}]"
    }
  }
  lappend lines $row
}

# worst slack at the endpoints of each level, so that a partition's own paths can be held against its own run
set endpoints [dict create top [all_outputs]]
foreach partition $partitions {
  dict set endpoints $partition {}
}
foreach pin [all_registers -data_pins] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $partitions} {
    set level top
  }
  dict lappend endpoints $level $pin
}
lappend lines ""
lappend lines [format "%-14s %12s %12s" "endpoints" "setup WNS" "hold WNS"]
dict for {level pins} $endpoints {
  set row [format "%-14s" $level]
  foreach side {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $side -to $pins -group_path_count 1] { get_property $path slack }]
    if {[llength $slacks]} {
      append row [format " %12.1f" [tcl::mathfunc::min {*}$slacks]]
    } else {
      append row [format " %12s" -]
    }
  }
  lappend lines $row
}

lappend lines ""
if {[llength $failing]} {
  lappend lines "flat timing $mode $corner: FAIL, negative slack in [join $failing {, }]"
  report_checks -path_delay min_max -group_path_count 3 -digits 1 -fields {capacitance slew}
} else {
  lappend lines "flat timing $mode $corner: PASS"
}

file mkdir [file dirname $::env(FLAT_REPORT)]
set file [open $::env(FLAT_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failing]} {
  exit 1
}
