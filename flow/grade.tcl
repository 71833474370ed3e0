# the 1.2 GHz grade: the derived kit of the technology update from synthesis on, with SLVT cells for
# repair by slack, in the outline of the 1.1 GHz grade
set grade_kit $::env(PNR_GRADE_KIT)
set ban_file [open $grade_kit/ban_list.txt]
set banned_cells {}
foreach line [split [read $ban_file] \n] {
  set name [lindex [regsub {#.*$} $line ""] 0]
  if {$name ne ""} {
    lappend banned_cells $name
  }
}
close $ban_file
if {[llength $banned_cells] == 0} {
  error "no banned cell in $grade_kit/ban_list.txt"
}

set grade_vts {L R SL}
set cell_lefs [lmap vt $grade_vts { string cat $kit_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set cell_gds [lmap vt $grade_vts { string cat $kit_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $grade_kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set corner_libs {}
foreach corner $timing_corners {
  dict set corner_libs $corner [string map [list _SS_ _${corner}_] $slow_libs]
}
set rc_script $grade_kit/setRC_eco.tcl
set rcx_rules $grade_kit/rcx_eco.rules
foreach file [concat $slow_libs [list $rc_script $rcx_rules]] {
  if {![file readable $file]} {
    error "derived kit file $file is missing"
  }
}

# flops, clock gates, clock buffers and delay cells stay LVT; every other SLVT cell is open to repair
lappend dont_use {*}$banned_cells SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL HB*_ASAP7_75t_SL

foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${cell}_ASAP7_75t_SL
}

# pins of the 1.1 GHz top
if {[info exists ::env(PNR_GRADE_PINS)] && $::env(PNR_GRADE_PINS) ne ""} {
  set top_pin_def $::env(PNR_GRADE_PINS)
}

# the clock tree. with -max_skew 20 the tree builder keeps 45 to 50 ps back for routing and balances the
# grade's partition tree in 11 to 14 levels, 381 to 425 ps from the pin at SS; 30 gives 8 to 10 levels and
# 286 to 314 ps at its estimate, with the registers 73 ps apart by the timer against 88 (trial trees on
# attempt B's placed partition, two threads each)
set clock_max_skew 30

# spare flops: a register farther than this, in um, from every group on its clock takes a group that another
# clock can spare. by the majority rule alone the register clock's groups stood in the north half of the east
# region, and u_axil_regs.axi_rdata[28] lay 40.3 um from the nearer (run r20) against the 40 of the plan
set spare_flop_reach 36

# requester outputs of the partitions: 1 fF under the 5 fF that the partition's constraints give them. the
# derived kit's wires took two of them over it where the top's port buffer stood 15 um along the band (r20)
set requester_output_limit 4.0

# hold after detailed routing. the grade's partition came out of it at +1.9 ps, against 11.1 at global route,
# and flat timing reads hold inside a block up to 6 ps worse than the block alone, so a round of repair runs
# under 6 ps
set eco_hold_floor 6

# sram clocks: 3% ahead of the registers' mean, against 5% in the 1.1 GHz grade. the grade's shallower tree
# has fewer arrival steps near each macro, so the best of the twelve nearest feeds still left macros 15 ps
# either side of their aim at SS, and the earliest took the skew inside the partition to 54.1 ps against 50
# (36 feeds gave no closer aim)
set macro_clock_advance 0.03
