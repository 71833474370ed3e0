set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_stage place
set block [ord::get_db_block]
set out $::env(PNR_BUILD)/report
file mkdir $out
estimate_parasitics -placement

# area and utilization, taps counted with the cells
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area(macro) 0.0
set area(tap) 0.0
set area(cell) 0.0
array set count {macro 0 tap 0 cell 0 flop 0 scan 0 async 0 buffer 0 inverter 0 tie 0 clock_gate 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
    set kind tap
  } else {
    set kind cell
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr count($vt)
    }
    if {[is_flop $inst]} {
      incr count(flop)
      if {[is_scan_flop $inst]} {
        incr count(scan)
      } elseif {[is_async_flop $inst]} {
        incr count(async)
      }
    }
    foreach {prefix group} {BUF buffer HB buffer INV inverter TIE tie ICG clock_gate} {
      if {[string match $prefix* $name]} {
        incr count($group)
      }
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
}
set utilization [expr {100.0 * ($area(macro) + $area(tap) + $area(cell)) / $core_area}]

# scan enable fanout at the port, and the length of scan hops as placed
set enable_loads [llength [[[$block findBTerm $scan_enable] getNet] getITerms]]
set hops 0
set hop_length 0.0
set longest_hop 0.0
set previous {}
set chains [open $::env(PNR_BUILD)/scan_stitch/chains.txt]
while {[gets $chains line] >= 0} {
  lassign $line chain position name
  set here [inst_center [$block findInst $name]]
  if {$position > 1} {
    set length [microns [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]]
    set hop_length [expr {$hop_length + $length}]
    set longest_hop [expr {max($longest_hop, $length)}]
    incr hops
  }
  set previous $here
}
close $chains

set summary [open $out/summary.txt w]
puts $summary [format "core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $summary [format "macros %d, %.0f um2" $count(macro) $area(macro)]
puts $summary [format "cells %d, %.0f um2; taps and endcaps %d, %.0f um2" $count(cell) $area(cell) $count(tap) $area(tap)]
puts $summary [format "utilization %.1f %% (cells, taps and macros over the core)" $utilization]
puts $summary [format "flops %d: scan %d, asynchronous %d" $count(flop) $count(scan) $count(async)]
puts $summary [format "buffers %d, inverters %d, ties %d, clock gates %d" $count(buffer) $count(inverter) $count(tie) $count(clock_gate)]
puts $summary [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f %%)" $count(L) $count(R) $count(SL) \
  [expr {100.0 * $count(SL) / $count(cell)}]]
puts $summary "scan enable port drives $enable_loads pins"
puts $summary [format "scan hops: %d, mean %.1f um, longest %.1f um, total %.0f um" $hops \
  [expr {$hop_length / $hops}] $longest_hop $hop_length]
puts $summary [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

# setup at the slow corner, ideal clocks
report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end -digits 1 >> $out/timing.rpt
report_checks -path_delay max -group_path_count $report_paths -fields {fanout capacitance slew} -digits 1 >> $out/timing.rpt

utl::redirectFileBegin $out/cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

# gaps in the constraints and the placement stop the flow
with_output_to_variable gaps { check_setup -verbose }
set checks [open $out/checks.rpt w]
puts $checks $gaps
close $checks
if {[regexp -nocase {warning} $gaps]} {
  error "constraint gaps, listed in $out/checks.rpt"
}
check_placement -verbose
