# every spare group in the south-west quarter of the core but one, taken out of the layout and out of a
# copy of the list, so that the two agree and only the capacity is short
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set handle [open $list_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set points [dict create]
foreach line $lines {
  lassign $line name master kind group clock x y
  dict lappend points $group [list [expr {$x * $units}] [expr {$y * $units}]]
}
set quarter {}
dict for {group origins} $points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $origins { lindex $point 0 }]] / [llength $origins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $origins { lindex $point 1 }]] / [llength $origins]}]
  if {$x < $middle_x && $y < $middle_y} {
    lappend quarter $group
  }
}
set dropped [lrange [lsort $quarter] 1 end]

set kept {}
set removed 0
foreach line $lines {
  lassign $line name master kind group
  if {$group ni $dropped} {
    lappend kept $line
    continue
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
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
}
set list_file [file join [file dirname $out] [file rootname [file tail $out]]_list.txt]
set handle [open $list_file w]
puts $handle [join $kept \n]
close $handle
puts "edit: groups [join $dropped {, }] removed, $removed cells, [lindex [lsort $quarter] 0] left in the quarter;\
  the list without them is $list_file"
