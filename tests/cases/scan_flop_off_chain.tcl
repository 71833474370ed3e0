# an ordinary scan flop taken off its chain and parked as a spare would be, with its scan input and enable
# on a tie cell of its own, while the flop after it takes over its place in the chain
proc next_scan_input {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set following NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        return $iterm
      }
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set following [[$inst findITerm Y] getNet]
      }
    }
    set net $following
  }
  return NULL
}

set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [scan_flops $block]]
set victim ""
foreach inst [lrange $flops [expr {[llength $flops] / 3}] end] {
  set input [$inst findITerm SI]
  if {[$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  if {[[[[[$input getNet] getFirstOutput] getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  set after [next_scan_input [[$inst findITerm QN] getNet]]
  if {$after ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no scan flop with a scan flop after it"
}

set feed [[$victim findITerm SI] getNet]
$after disconnect
$after connect $feed
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] parked_flop_tie]
set low [odb::dbNet_create $block parked_flop_low]
[$tie findITerm L] connect $low
foreach pin {SI SE} {
  [$victim findITerm $pin] disconnect
  [$victim findITerm $pin] connect $low
}
puts "edit: [$victim getName] off its chain with SI and SE tied low, [[$after getInst] getName] SI moved onto its feed"
