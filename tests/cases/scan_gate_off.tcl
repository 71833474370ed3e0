# the test enable of one clock gate tied low, so its flops do not shift while the functional enable is unknown
proc first_by_master {block pattern} {
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![dict exists $::spares [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}
set gate [first_by_master $block ICG*]
set tie [first_by_master $block TIELO*]
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect [[$tie findITerm L] getNet]
puts "edit: SE of [$gate getName] tied to [$tie getName]"
