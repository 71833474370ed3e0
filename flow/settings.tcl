# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R} { string cat $kit_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap name $macro_masters { string cat $kit_dir/lef/ $name .lef }]
set macro_libs [lmap name $macro_masters { string cat $kit_dir/lib/NLDM/ $name .lib }]
set slow_libs {}
foreach vt {L R} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    lappend slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set klayout_tech $kit_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {L R} { string cat $kit_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds }]
# the kit ships no layout of the fakerams, so they stay empty cells in the gds
set gds_allow_empty {fake.*}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# timing corners from the clock tree on, each from the slow list with its own corner name
# the srams have one typical view, which every corner reads
set timing_corners {SS TT FF}
set corner_libs {}
foreach corner $timing_corners {
  dict set corner_libs $corner [string map [list _SS_ _${corner}_] $slow_libs]
}

# cells that repair may not use; flip-flops and clock gates stay LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# floorplan
set die_height 147.0
# the outline is frozen at the partition's and the block's delivered widths, so that a change of the RTL keeps
# the integrator's footprint and pins; empty, the width would follow from the netlist and the target utilization
set die_width 132.084
set top_die_width 624.618
set core_margin {1.08 0.92 1.08 1.08}
set target_utilization 0.53
# share of the scan netlist's cell area that taps, ties and placement repair add
set placement_growth 0.06

# macros
set macro_halo 2.0
set pin_channel 6.0
# stacked macros stand apart by more than the wide-metal spacing of M4 (0.072 um), as a bottom pin of the
# upper macro otherwise lies 0.048 um from the lower one's obstruction
set macro_stack_gap 0.096
# each column is two macros stacked, listed from the core edge inwards
# the tag macros stand outside because they have fewer pins to lead out of the channel
set macro_columns {
  {west MY fakeram7_256x32 {*u_tag_ram0* *u_tag_ram1*}}
  {west MY fakeram_256x64 {*u_bucket_ram0* *u_bucket_ram1*}}
  {east R0 fakeram_256x64 {*u_bank2* *u_bank3*}}
  {east R0 fakeram_256x64 {*u_bank0* *u_bank1*}}
}

# pins
set pins_south {req_* rsp_* rst_n}
set pins_north {lst_* val_* rel_* cfg_* evt_* sts_* scan_en test_mode}
set pins_east {clk}
set clock_pin_span {2.0 12.0}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5
set tap_distance 25

# scan
set scan_clock clk
set scan_chains 4
set scan_enable scan_en
set scan_in_pattern scan_in\[%d\]
set scan_out_pattern scan_out\[%d\]
# plain flop master to scan flop master, by regsub; flops with an asynchronous set or reset stay out
set scan_twin_map {{^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} {SDFHx\1_ASAP7_75t_L}}
set flop_pattern {^(DFF|SDF)}
set scan_flop_pattern {^SDFHx[1-4]_ASAP7_75t_}
set async_flop_pattern {^DFFASR}
set scan_end_cells {BUFx4_ASAP7_75t_L INVx3_ASAP7_75t_L}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_band_height 6.48
set synchronizer_first_stage {*stage1*}

# placement
set route_layers {M2 M5}
set clock_route_layers {M4 M5}
set place_density 0.62
set max_fanout 24
set setup_margin 0.0
set report_paths 10

# spare cells, for fixes in metal alone
# a group: name, master and count of each gate, LVT as the flops are. the kit has no OA22x1 and no mux, so
# OA22 is x2 and a second AO22 is the 2:1 select, with one of the inverters on its select
set spare_gates {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  oa22 OA22x2_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  select AO22x1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flop_count 4
set spare_tie TIELOx1_ASAP7_75t_L
set spare_group_width 4.0
# groups with flops on each clock, so that every clock has at least 8 spare flops
set spare_clock_groups 2
# columns and rows of groups over the partition core
set spare_grid {4 4}

# clock tree
set clock_port clk
set macro_clock_pin clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# in ps; routing added about 20 ps to the tree's skew, whose limit is 50, and clock slew stays under 60 ps at TT
set clock_max_skew 20
set clock_max_slew 50
set macro_clock_buffer BUFx12_ASAP7_75t_L
# share of the registers' mean clock arrival by which each sram's clock comes earlier. the srams need 50 ps
# of hold at every input; an earlier clock eases that and gives their read paths as much setup, and costs
# their inputs' setup and part of the partition's 50 ps skew budget. at 0.08 the skew inside a partition
# came to 48.0 ps at SS in make clock-tree, and to 52.3 ps in the kit-update ECO design (trial F, run r18);
# at 0.05 to 33.9 and 38.4 ps (trial J). the feed is chosen among a few nets, so the skew moves in steps
set macro_clock_advance 0.05
# ungated clock nets nearest each sram that are tried as its clock feed
set macro_clock_feeds 12
# delay cells, which hold repair uses first with buffers barred (repair_hold). LVT, as flops and clock
# buffers are: an RVT delay cell takes about twice its fast-corner delay at the slow corner, and with them the
# partition's input paths kept 13 ps less setup
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_blocked_cells {BUFx*_ASAP7_75t_*}
# flat timing at the top reads hold inside a block up to 6 ps worse than the block alone
set hold_margin 12
# ps, hold on extracted wires under which the routed stage's eco runs a round; 0 runs one only for a miss
set eco_hold_floor 0
# ps, the kit's max_transition on cell inputs, which sign-off holds every pin to
set max_slew_limit 320
set max_utilization 70

# routing
set layer_adjustment 0.0
# only a global route with no overflow, and setup and hold misses under this many ps, goes on to detailed routing
set route_slack_floor -20

# eco on the routed database
set eco_rounds 2

# finishing
# each flavour needs its own fillers, so that implants stay continuous along the rows
set fill_cells {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# options of the router's own for hold repair, set by the tools' hook (tools/repair_hook.tcl); empty without it
set hold_repair_options {}
if {[info exists ::env(PNR_REPAIR_HOOK)] && $::env(PNR_REPAIR_HOOK) ne ""} {
  source $::env(PNR_REPAIR_HOOK)
}

# the 1.2 GHz grade's kit and outline
if {[info exists ::env(PNR_GRADE_KIT)] && $::env(PNR_GRADE_KIT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] grade.tcl]
}
