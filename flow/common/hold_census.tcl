# Hold census around each hold repair of the flow, at both levels. It changes nothing in the design.
#   hold_census_before LABEL: the worst hold path to each endpoint whose hold slack lies under the flow's
#     margin, one JSON report a corner, as the timer prints it (clock paths of both registers included),
#     and the database as the repair found it;
#   hold_census_after LABEL: the cells that the repair added, each with the endpoints that it drives
#     through buffers, and the worst hold and setup slack after the repair.
# Files go to $PNR_BUILD/hold_census/LABEL; scripts/hold_census.py sums them up by kind and cause.

proc hold_census_dir {label} {
  set dir $::env(PNR_BUILD)/hold_census/$label
  file mkdir $dir
  return $dir
}

proc hold_census_before {label} {
  set dir [hold_census_dir $label]
  foreach corner $::timing_corners {
    sta::redirect_file_begin $dir/paths_$corner.json
    report_checks -path_delay min -scenes $corner -slack_max $::hold_margin -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -format json
    sta::redirect_file_end
  }
  # the database as the repair found it, for the census in other modes (flow/common/hold_census_mode.tcl)
  if {![info exists ::hold_census_no_save]} {
    write_db $dir/before.odb
  }
  set file [open $dir/before.txt w]
  puts $file "label $label"
  puts $file "mode [expr {[info exists ::env(PNR_CENSUS_MODE)] ? $::env(PNR_CENSUS_MODE) : {func}}]"
  puts $file "margin_ps $::hold_margin"
  puts $file "instances [llength [[ord::get_db_block] getInsts]]"
  foreach corner $::timing_corners {
    puts $file [format "hold_ps %s %.3f" $corner [sta::worst_slack -min -scene $corner]]
  }
  close $file
  set ::hold_census_names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::hold_census_names [$inst getName] 1
  }
}

# the endpoints that the output of a cell reaches through buffers and delay cells: register and macro
# input pins, ports, and "logic" for any other cell's input
proc hold_census_reach {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        set master [[$sink getMaster] getName]
        set pin [$sink getName]/[[$load getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend queue $sink
        } elseif {[[$sink getMaster] isBlock]} {
          lappend found [list macro $pin]
        } elseif {[regexp {^(SDF|DFF|DHL)} $master]} {
          lappend found [list [expr {[[$load getMTerm] getName] eq "SI" ? "scan" : "data"}] $pin]
        } else {
          lappend found [list logic $pin]
        }
      }
    }
  }
  return $found
}

proc hold_census_after {label} {
  set dir [hold_census_dir $label]
  set block [ord::get_db_block]
  set file [open $dir/added.tsv w]
  puts $file "# cell\tmaster\tendpoints reached (kind:pin ...)"
  foreach inst [$block getInsts] {
    if {[dict exists $::hold_census_names [$inst getName]]} {
      continue
    }
    set reach [lmap item [hold_census_reach $inst] { join $item : }]
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[join $reach { }]"
  }
  close $file
  set file [open $dir/after.txt w]
  puts $file "instances [llength [$block getInsts]]"
  foreach corner $::timing_corners {
    puts $file [format "hold_ps %s %.3f" $corner [sta::worst_slack -min -scene $corner]]
    puts $file [format "setup_ps %s %.3f" $corner [sta::worst_slack -max -scene $corner]]
  }
  close $file
}
