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
