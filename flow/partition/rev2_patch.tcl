# revision 2 of the partition on the kit-update layout, from its spare cells

# timeout closes join the urgent queue
# enq_urgent takes !closed_valid | closed_valid & closed_reason[1] through one AO21. the AND input that carries
# the reason's upper bit (A1 or A2, as synthesis ordered them) becomes the OR of both bits, so every close but a
# full one is urgent. the OR takes both bits from the inverters on the registers' QN, whose wires stay on M1 to
# M3, since a new branch of a net wired on M4 would be routed on M4, which revision 2 keeps
set urgent_gate [driver_of [net_of {u_shipper.enq_urgent$_DFF_P_} D]]
expect_cell $urgent_gate AO21*
set reason_high [inverted [net_of {u_shipper.close_reason[1]$_DFF_P_} QN]]
set reason_low [inverted [net_of {u_shipper.close_reason[0]$_SDFF_PP1_} QN]]
set reason_pins [lmap pin {A1 A2} { expr {[net_of $urgent_gate $pin] eq $reason_high ? $pin : [continue]} }]
if {[llength $reason_pins] != 1} {
  error "the patch expects the reason's upper bit on one AND input of $urgent_gate, found it on [llength $reason_pins]"
}

set reason_or [spare spare_g09_or2_0]
join_pin $reason_or A $reason_high
join_pin $reason_or B $reason_low
join_pin $reason_or Y rev2_urgent_reason
join_pin $urgent_gate [lindex $reason_pins 0] rev2_urgent_reason
