# one core clock flop at the top moved onto the network clock, so its chain mixes two clocks. spares are
# passed over, since they are on no chain
proc first_on_clock {block clock} {
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [scan_flops $block]] {
    if {![dict exists $::spares [$inst getName]] && [clock_source $inst] eq $clock} {
      return $inst
    }
  }
  error "no scan flop on $clock"
}
set victim [first_on_clock $block clk_core]
set donor [first_on_clock $block clk_ni]
[$victim findITerm CLK] disconnect
[$victim findITerm CLK] connect [[$donor findITerm CLK] getNet]
puts "edit: CLK of [$victim getName] moved to the clock net of [$donor getName]"
