# the scan input of one flop left open, which splits its chain
set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [lmap inst [scan_flops $block] {
  expr {[dict exists $spares [$inst getName]] ? [continue] : $inst}
}]]
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SI] disconnect
puts "edit: SI of [$victim getName] left open"
