# one clock gate held shut: its test enable and its functional enable tied low, so that its flops do not
# shift. with the test enable alone tied low, the shift simulation passed on the top of run r18, whose chains
# are walked leaf by leaf: the functional enable then came to 1 from flops whose values the shift had set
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
foreach pin {SE ENA} {
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect [[$tie findITerm L] getNet]
}
puts "edit: SE and ENA of [$gate getName] tied to [$tie getName]"
