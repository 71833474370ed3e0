# the spare group nearest the south-west corner of the core taken out of the layout, while the list keeps it
set core [$block getCoreArea]
set handle [open $list_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set sums [dict create]
foreach line $lines {
  lassign $line name master kind group clock x y
  dict lappend sums $group [expr {$x * $units - [$core xMin] + $y * $units - [$core yMin]}]
}
set chosen ""
dict for {group distances} $sums {
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  if {$chosen eq "" || $mean < $nearest} {
    set chosen $group
    set nearest $mean
  }
}

set removed 0
foreach line $lines {
  lassign $line name master kind group
  set inst [$block findInst $name]
  if {$group ne $chosen || $inst eq "NULL"} {
    continue
  }
  # the flow holds spares and their tie nets with dont_touch, which the edit lifts
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "edit: group $chosen removed from the layout, $removed cells"
