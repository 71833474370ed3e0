# laypnr's own commands for the revision-2 wiring, sourced by flow/common/rev2_flow.tcl from REV2_HOOK.
# set_net_routing keeps the new wires of the patch's nets to the patch's layers; without it the router took a
# branch of 37 um up to M7. check_wiring finds opens and dead ends of the spliced wiring by metal alone.
proc patch_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}

proc wiring_faults {} {
  return [check_wiring -verbose]
}
