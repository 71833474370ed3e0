proc read_kit {} {
  set_thread_count $::threads
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc stage_file {stage suffix} {
  return $::env(PNR_BUILD)/$stage/$stage.$suffix
}

# a constraint that names nothing stops the flow
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(PNR_SDC)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*not found.*$} $messages]
  if {$unmatched} {
    error "$unmatched constraints in $::env(PNR_SDC) match nothing"
  }
}

proc read_stage {stage} {
  read_kit
  read_db [stage_file $stage odb]
  read_constraints
  source $::rc_script
  set_dont_use $::dont_use
}

proc write_stage {stage} {
  file mkdir $::env(PNR_BUILD)/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the functional constraints hold the scan enable at 0, which leaves its buffer tree without slew in the
# analysis, and repair_design leaves that tree alone even with the case lifted. sign-off judges its slew,
# so with the case lifted each buffer that drives a pin over 90% of its slew limit is sized up, the 10%
# kept because extraction after routing reads the slews a little higher
proc repair_design_scan {} {
  set port [get_ports $::scan_enable]
  unset_case_analysis $port
  # the stitched tree is held by dont_touch against the placement repairs, and freed here
  set block [ord::get_db_block]
  set held [lmap inst [$block getInsts] {
    expr {[$inst isDoNotTouch] && [string match scan_enable_buffer_* [$inst getName]] ? $inst : [continue]}
  }]
  lappend held {*}[lmap net [$block getNets] {
    expr {[$net isDoNotTouch] && [string match scan_enable_* [$net getName]] ? $net : [continue]}
  }]
  foreach object $held {
    $object setDoNotTouch 0
  }
  repair_design -slew_margin 10
  set_max_transition [expr {0.9 * $::max_slew_limit}] [current_design]
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set db [ord::get_db]
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[lsearch -exact $drivers $inst] < 0} {
          lappend drivers $inst
        }
      }
    }
    set count 0
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_L base
      set position [lsearch -exact $sizes $base]
      if {$position < 0 || $position == [llength $sizes] - 1} {
        continue
      }
      regexp {(_ASAP7_75t_[A-Z]+)$} $master -> flavour
      set bigger [regsub {_ASAP7_75t_L$} [lindex $sizes $position+1] $flavour]
      $inst swapMaster [$db findMaster $bigger]
      incr count
    }
    incr resized $count
    if {$count == 0} {
      break
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set_max_transition $::max_slew_limit [current_design]
  set_case_analysis 0 $port
  puts "scan enable tree: $resized buffers sized up"
}

# hold repair with the delay cells first. at the fast corner an HB4 gives about twice the delay of a BUFx2 of
# the same flavour for 1.4 times its area, yet with buffers free the repair took BUFx2 and BUFx4, two or three
# in a row in front of an input port (r17: 3,508 hold buffers in the partition, 24 of them delay cells).
# buffers are barred in a first pass; where endpoints are still under the margin, as at the top's register
# files, whose inputs sit at the end of long wires that a delay cell drives too slowly, a second pass may use
# both. the stage's own dont_use list stands again after it.
proc repair_hold {args} {
  set_dont_use $::hold_blocked_cells
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin {*}$args {*}$::hold_repair_options
  unset_dont_use $::hold_blocked_cells
  set_dont_use $::dont_use
  set worst [sta::worst_slack -min]
  if {$worst < $::hold_margin - 0.5} {
    puts [format "hold repair with delay cells alone left %.1f ps; buffers are freed for a second pass" $worst]
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin {*}$args {*}$::hold_repair_options
    set_dont_use $::dont_use
  }
}
