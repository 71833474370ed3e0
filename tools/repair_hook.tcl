# laypnr's hold repair also pads endpoints that meet the hold margin narrowly. At the top's route stage
# of release 1.1 that put 1,612 buffers in front of 630 endpoints, where 49 endpoints were under the margin
# (make hold-census); at the partition's, 764 buffers where 193 were. -hold_missed_only keeps the repair to
# the endpoints under the margin. Sourced by flow/settings.tcl from PNR_REPAIR_HOOK.
set ::hold_repair_options {-hold_missed_only}
