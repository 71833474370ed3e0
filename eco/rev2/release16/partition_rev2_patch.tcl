# revision 2 of the partition on the kit-update layout, from its spare cells

# timeout closes join the urgent queue
# enq_urgent takes !closed_valid | close_valid & closed_reason[1] through an OR2, whose AND term is a NOR2 of the
# reason's upper bit QN and close_valid's QN. the OR2's other input, !closed_valid, becomes its OR with
# close_valid & closed_reason[0], so every close but a full one is urgent. a branch that the router joins to a
# net's wires on M4 or M5 adds vias that revision 2 keeps, so the new gates take only nets wired on M1 to M3: the
# inverter on the lower bit's QN and buffered copies of close_valid's QN and of !closed_valid. the only pin that
# leaves a net is the OR2's, on a branch of M1 to M3
set urgent_gate [driver_of [net_of {u_shipper.enq_urgent$_DFF_P_} D]]
expect_cell $urgent_gate OR2*
set reason_high_n [net_of {u_shipper.close_reason[1]$_DFF_P_} QN]
set reason_low [inverted [net_of {u_shipper.close_reason[0]$_SDFF_PP1_} QN]]
set valid_n [net_of {u_shipper.close_valid$_SDFF_PP0_} QN]

set term_pins [lmap pin {A B} {
  set gate [driver_of [net_of $urgent_gate $pin]]
  expr {[string match NOR2* [[[[ord::get_db_block] findInst $gate] getMaster] getName]] ? $pin : [continue]}
}]
if {[llength $term_pins] != 1} {
  error "the patch expects one NOR2 among the inputs of $urgent_gate, found [llength $term_pins]"
}
set term_gate [driver_of [net_of $urgent_gate [lindex $term_pins 0]]]
set idle_pin [expr {[lindex $term_pins 0] eq "A" ? "B" : "A"}]
set idle_n [net_of $urgent_gate $idle_pin]
set reason_pins [lmap pin {A B} { expr {[net_of $term_gate $pin] eq $reason_high_n ? $pin : [continue]} }]
if {[llength $reason_pins] != 1} {
  error "the patch expects the reason's upper bit QN on one input of $term_gate, found it on [llength $reason_pins]"
}
set valid_pin [expr {[lindex $reason_pins 0] eq "A" ? "B" : "A"}]
lassign [through_buffers [net_of $term_gate $valid_pin]] source inversions
if {$source ne $valid_n || $inversions % 2 != 0} {
  error "the patch expects close_valid's QN on $term_gate/$valid_pin, found $source through $inversions inverters"
}

# copies of close_valid's QN behind buffers alone, wired on M1 to M3
set block [ord::get_db_block]
set low_copies {}
set queue [list $valid_n]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  if {[wire_top_layer $block [list $net_name] M1] in {M1 M2 M3}} {
    lappend low_copies $net_name
  }
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend queue [net_of [$inst getName] Y]
    }
  }
}

# the copy with a pin nearest the NOR2 of spare group g05
set low_close [spare spare_g05_nor2_0]
lassign [[$block findInst $low_close] getLocation] spare_x spare_y
set nearest ""
foreach net_name $low_copies {
  foreach iterm [[$block findNet $net_name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set valid_copy $net_name
    }
  }
}
if {$nearest eq ""} {
  error "the patch finds no copy of close_valid's QN wired on M1 to M3"
}

set low_n [spare spare_g09_inv_0]
join_pin $low_n A $reason_low
join_pin $low_n Y rev2_reason_low_n
join_pin $low_close A $valid_copy
join_pin $low_close B rev2_reason_low_n
join_pin $low_close Y rev2_low_close
# a copy of !closed_valid wired on M1 to M3, behind the same buffers and inverters, nearest the OR2 of group g09
set urgent_idle [spare spare_g09_or2_0]
lassign [through_buffers $idle_n] idle_source idle_inversions
lassign [[$block findInst $urgent_idle] getLocation] spare_x spare_y
set nearest ""
set queue [list [list $idle_source 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net_name inversions
  set net [$block findNet $net_name]
  if {$inversions % 2 == $idle_inversions % 2 && [wire_top_layer $block [list $net_name] M1] in {M1 M2 M3}} {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set idle_copy $net_name
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] && ![string match spare_* [$inst getName]]} {
      lappend queue [list [net_of [$inst getName] Y] [expr {$inversions + [string match INV* $master]}]]
    }
  }
}
if {$nearest eq ""} {
  error "the patch finds no copy of $idle_n wired on M1 to M3"
}

join_pin $urgent_idle A $idle_copy
join_pin $urgent_idle B rev2_low_close
join_pin $urgent_idle Y rev2_urgent_idle
join_pin $urgent_gate $idle_pin rev2_urgent_idle
