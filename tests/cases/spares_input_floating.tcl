# the first input of the first listed spare gate taken off its tie cell, so that it floats
set handle [open $list_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master kind
  if {$kind eq "gate"} {
    break
  }
}
close $handle
# the flow holds spares and their tie nets with dont_touch, which the edit lifts
set inst [$block findInst $name]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal]} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    puts "edit: $name [[$iterm getMTerm] getName] left open"
    break
  }
}
