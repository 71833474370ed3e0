# revision 2 of the partition on the kit-update layout, from its spare cells

# timeout closes join the urgent queue
# enq_urgent takes !closed_valid | closed_valid & closed_reason[1] through one AO21; its A1 input, the
# reason's upper bit, becomes the OR of both bits, so every close but a full one is urgent
set urgent_gate [driver_of [net_of {u_shipper.enq_urgent$_DFF_P_} D]]
expect_cell $urgent_gate AO21*
expect_net $urgent_gate A1 [inverted [net_of {u_shipper.close_reason[1]$_DFF_P_} QN]]

set reason_or [spare spare_g09_nand2_1]
join_pin $reason_or A [net_of {u_shipper.close_reason[1]$_DFF_P_} QN]
join_pin $reason_or B [net_of {u_shipper.close_reason[0]$_SDFF_PP1_} QN]
join_pin $reason_or Y rev2_urgent_reason
join_pin $urgent_gate A1 rev2_urgent_reason
