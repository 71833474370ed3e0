# the spare list of a level as a dict by instance: master kind group clock x y, coordinates in um
proc read_spares {path} {
  if {![file readable $path]} {
    error "cannot read the spare list $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set spares [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name master kind group clock x y
    if {[llength $fields] != 7 || $kind ni {gate flop tie} || ![string is double -strict $x]
        || ![string is double -strict $y] || ($kind eq "flop") != ($clock ne "-")} {
      error "$path line $number is not 'instance master kind group clock x y': $line"
    }
    if {[dict exists $spares $name]} {
      error "$path lists $name twice"
    }
    dict set spares $name [dict create master $master kind $kind group $group clock $clock x $x y $y]
  }
  if {[dict size $spares] == 0} {
    error "$path lists no spare"
  }
  return $spares
}

# the tie cell that alone drives a pin's net, or nothing
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
    return ""
  }
  return [lindex $drivers 0]
}

# a flop parked off the chains: its scan input and scan enable both on tie cells
proc scan_tied {inst} {
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [tie_driver $iterm] eq ""} {
      return 0
    }
  }
  return 1
}
