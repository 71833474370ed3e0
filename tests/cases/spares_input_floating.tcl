# the first input of the first listed spare gate that no patch uses taken off its tie cell, so that it floats
set patch_used {}
set patch_used_file [file join [file dirname $list_file] spares_used.txt]
if {[file exists $patch_used_file]} {
  set handle [open $patch_used_file]
  set patch_used [split [string trim [read $handle]] \n]
  close $handle
}
set handle [open $list_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master kind
  if {$kind eq "gate" && $name ni $patch_used} {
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
