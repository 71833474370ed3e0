# revision 2 of the top on the kit-update layout, from its spare cells

# error summary in STATUS bit 3
# the bit's register holds D at 0 in revision 1. it now takes
#   !clear & (status[3] | event_q[4] | event_q[12] | event_q[20] | event_q[28] | event_q[34])
# from the event registers' inverted outputs, and !clear is the net that gates the counters' clock enables
set status_bit {u_reset_ctrl.status[3]$_DFF_P_}
expect_cell [driver_of [net_of $status_bit D]] TIELO*
set counter_enable [driver_of [net_of {u_axil_regs.g_counter[4].u_gate.u_icg} ENA]]
expect_cell $counter_enable NAND2*
expect_net $counter_enable A [net_of {u_axil_regs.event_q[4]$_SDFF_PP0_} QN]
# the enable's !clear is a copy of the clear's inverse behind buffers and inverters; the patch takes !clear at
# its source, the AND2 ahead of them, whose wires stay on the lower layers
lassign [through_buffers [net_of $counter_enable B]] not_clear inversions
expect_cell [driver_of $not_clear] AND2*
if {$inversions % 2 != 0} {
  error "the patch expects an even number of inverters between $not_clear and $counter_enable/B, found $inversions"
}

# each new gate branches from its inputs near their own wires, on short branches. partitions 2 and 3 meet in group
# g06 beside their registers, partition 0's register in group g03 beside its counter's enable, and partition 1's
# register, in the die's lowest row, enters through two inverters of group g00
set errors_low [spare spare_g06_nand2_0]
join_pin $errors_low A [net_of {u_axil_regs.event_q[20]$_SDFF_PP0_} QN]
join_pin $errors_low B [net_of {u_axil_regs.event_q[28]$_SDFF_PP0_} QN]
join_pin $errors_low Y rev2_errors_low

set errors_one_n [spare spare_g00_inv_0]
join_pin $errors_one_n A [net_of {u_axil_regs.event_q[12]$_SDFF_PP0_} QN]
join_pin $errors_one_n Y rev2_errors_one_n
set errors_one [spare spare_g00_inv_1]
join_pin $errors_one A rev2_errors_one_n
join_pin $errors_one Y rev2_errors_one

set errors_high [spare spare_g03_nand2_0]
join_pin $errors_high A [net_of {u_axil_regs.event_q[4]$_SDFF_PP0_} QN]
join_pin $errors_high B rev2_errors_one
join_pin $errors_high Y rev2_errors_high

# an OAI22 with A2 and B2 left tied low is a NAND2
set stale_or_held [spare spare_g10_oai22_0]
join_pin $stale_or_held A1 [net_of {u_axil_regs.event_q[34]$_SDFF_PP0_} QN]
join_pin $stale_or_held B1 [net_of $status_bit QN]
join_pin $stale_or_held Y rev2_stale_or_held

set errors [spare spare_g10_or2_0]
join_pin $errors A rev2_errors_low
join_pin $errors B rev2_errors_high
join_pin $errors Y rev2_errors

# an OA22 with B2 left tied low is (A1 | A2) & B1
set status_next [spare spare_g10_oa22_0]
join_pin $status_next A1 rev2_errors
join_pin $status_next A2 rev2_stale_or_held
join_pin $status_next B1 $not_clear
join_pin $status_next Y rev2_status_error
join_pin $status_bit D rev2_status_error

# ID 0x5247_0002
# read data bit 0 is (low_words | counter terms) & word_data & read_pending, where low_words selects words 0
# to 3 and word_data, 1 for word 0, is the inverse of an AO332 of the other words' data. word_data becomes
# NOR(!word_data, word 0), so that word 0 reads 0 in bit 0; bit 1 gains word 0 while a read is pending.
# word 0 is the AND3 of low_words and both address bits low that the ID's upper bits read
set rdata0_gate [driver_of [net_of {u_axil_regs.axi_rdata[0]$_DFFE_PP_} D]]
expect_cell $rdata0_gate AO32*
set word_data_inverter [driver_of [net_of $rdata0_gate A2]]
expect_cell $word_data_inverter INV*
set other_words [net_of $word_data_inverter A]
set rdata0_terms [driver_of [net_of $rdata0_gate A1]]
expect_cell $rdata0_terms AO221*
set low_words_gate [driver_of [net_of $rdata0_terms C]]
expect_cell $low_words_gate AO221*
set low_words [net_of $low_words_gate A1]
set address2_low [net_of {u_axil_regs.read_addr[2]$_DFFE_PP_} QN]
set address3_low [net_of {u_axil_regs.read_addr[3]$_DFFE_PP_} QN]
set word_zero ""
foreach iterm [[[ord::get_db_block] findNet $low_words] getITerms] {
  set inst [[$iterm getInst] getName]
  if {[string match AND3* [[[$iterm getInst] getMaster] getName]]
      && [lsort [list [net_of $inst A] [net_of $inst B] [net_of $inst C]]] eq [lsort [list $low_words $address2_low $address3_low]]} {
    set word_zero [net_of $inst Y]
  }
}
if {$word_zero eq ""} {
  error "the patch expects an AND3 of $low_words, $address2_low and $address3_low"
}
# read_pending in its true sense is the gate's A3, behind an odd number of inverters from the register's QN;
# B2 takes the register's QN behind an even number
set read_pending_q [net_of {u_axil_regs.read_pending$_DFF_P_} QN]
set read_pending [net_of $rdata0_gate A3]
foreach {pin parity} {A3 1 B2 0} {
  lassign [through_buffers [net_of $rdata0_gate $pin]] source inversions
  if {$source ne $read_pending_q || $inversions % 2 != $parity} {
    error "the patch expects $rdata0_gate/$pin to come from $read_pending_q through [expr {$parity ? "an odd" : "an even"}] number of inverters, found $source through $inversions"
  }
}

# word 0 enters group g07 once, at the buffer of its lowest row, which feeds both new gates, so that no gate pin
# branches from word 0's upper wires
set word_zero_copy [spare spare_g07_buf_1]
join_pin $word_zero_copy A $word_zero
join_pin $word_zero_copy Y rev2_word_zero

set word_data [spare spare_g07_nor2_0]
join_pin $word_data A $other_words
join_pin $word_data B rev2_word_zero
join_pin $word_data Y rev2_word_data
join_pin $rdata0_gate A2 rev2_word_data

# bit 1's gate stands in group g10 beside its register, and takes read_pending from the copy that feeds the read
# data gates around it, wired on M2 and M3; the copy at rdata0's gate also runs on M5 and M6 over group g07
set rdata1 {u_axil_regs.axi_rdata[1]$_DFFE_PP_}
set rdata1_next [net_of $rdata1 D]
set pending_copy [net_of [driver_of $read_pending] A]
lassign [through_buffers $read_pending] pending_source pending_inversions
lassign [through_buffers $pending_copy] copy_source copy_inversions
if {$copy_source ne $pending_source || $copy_inversions != $pending_inversions} {
  error "the patch expects $pending_copy to carry read_pending as $read_pending does"
}
set rdata1_gate [spare spare_g10_ao22_0]
join_pin $rdata1_gate A1 $pending_copy
join_pin $rdata1_gate A2 rev2_word_zero
join_pin $rdata1_gate B1 $rdata1_next
join_pin $rdata1_gate B2 $rdata1_next
join_pin $rdata1_gate Y rev2_rdata1
join_pin $rdata1 D rev2_rdata1
