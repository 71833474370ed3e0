set limit_percent 25.0
lassign $argv path limit
if {$limit ne ""} {
  set limit_percent $limit
}

set handle [open $path]
set text [read $handle]
close $handle

# instance masters of a DEF's components or of a Verilog netlist's cells
set masters {}
if {[string first "\nCOMPONENTS " $text] >= 0} {
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
} else {
  foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    lappend masters $master
  }
}

# standard cells by the threshold voltage in their names, without macros and physical cells
set counts [dict create SLVT 0 LVT 0 RVT 0]
set physical 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    incr physical
    continue
  }
  dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL no standard cells found in $path"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "cells %d (SLVT %d, LVT %d, RVT %d), %d fill, tap and decap left out" \
  $total [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] $physical]
if {$share > $limit_percent} {
  puts [format "FAIL SLVT share %.2f%% is above %.2f%%" $share $limit_percent]
  exit 1
}
puts [format "pass SLVT share %.2f%%, limit %.2f%%" $share $limit_percent]
