proc scan_twin {master_name} {
  lassign $::scan_twin_map pattern twin
  if {![regexp $pattern $master_name]} {
    return ""
  }
  return [regsub $pattern $master_name $twin]
}

proc is_scan_flop {inst} {
  return [regexp $::scan_flop_pattern [[$inst getMaster] getName]]
}

proc is_async_flop {inst} {
  return [regexp $::async_flop_pattern [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp $::flop_pattern [[$inst getMaster] getName]]
}

# dbInst swapMaster needs equal pin lists, so the flop is made anew under its own name
proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port that clocks a flop, through clock gates and clock buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a cell whose outputs drive nothing goes, and then the cells that fed only it
proc remove_dead_cells {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms == 0} {
      odb::dbNet_destroy $net
    } elseif {$terms == 1 && $driver ne "NULL"} {
      remove_dead_cells [$driver getInst]
    }
  }
}
