set flat_design_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set corner $::env(FLAT_CORNER)
set partitions [read_flat_design func $corner]

# limits of the specification, in ps
set max_insertion 595
set max_skew 100
set max_trunk 200
set max_partition_insertion 350
set max_partition_skew 50
set max_pin_spread 20
set max_top_offset 30

# clk_core arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc level_of {pin} {
  set level [lindex [split [get_full_name $pin] /] 0]
  return [expr {$level in $::partitions ? $level : "top"}]
}

# flip-flops; clock gates pass the clock on and are no sinks
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] in $typical_macros} {
    continue
  }
  lappend sinks([level_of $pin],registers) [arrival $pin]
}

# every clock pin of a macro on clk_core, write-only ports too, which all_registers leaves out
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell ref_name] ni $typical_macros} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock == true"] {
    if {"clk_core" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend sinks([level_of $pin],macros) [arrival $pin]
    }
  }
}
foreach level [concat top $partitions] {
  if {![info exists sinks($level,registers)]} {
    error "no clk_core registers found in $level"
  }
}

set lines [list "clock tree of clk_core, corner $corner, in ps (midway between early and late arrival)"]
set failures {}
proc judge {name value limit} {
  upvar lines lines failures failures
  set verdict [expr {$value <= $limit ? "ok" : "FAIL"}]
  lappend lines [format "%-44s %8.1f  limit %5.1f  %s" $name $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    lappend failures $name
  }
}

lappend lines ""
lappend lines [format "%-24s %7s %9s %9s %9s" "sinks" "count" "earliest" "mean" "latest"]
set all {}
foreach level [concat top $partitions] {
  foreach kind {registers macros} {
    if {![info exists sinks($level,$kind)]} {
      continue
    }
    set values $sinks($level,$kind)
    lappend all {*}$values
    lappend lines [format "%-24s %7d %9.1f %9.1f %9.1f" "$level $kind" [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

lappend lines ""
judge "insertion, latest sink" [tcl::mathfunc::max {*}$all] $max_insertion
judge "skew over every sink" [spread $all] $max_skew

set pins {}
set partition_registers {}
foreach partition $partitions {
  set pin [arrival [get_pins $partition/clk]]
  lappend pins $pin
  judge "trunk to $partition/clk" $pin $max_trunk
  set inside [concat $sinks($partition,registers) [expr {[info exists sinks($partition,macros)] ? $sinks($partition,macros) : {}}]]
  judge "inside $partition, latest sink after pin" [expr {[tcl::mathfunc::max {*}$inside] - $pin}] $max_partition_insertion
  judge "inside $partition, skew" [spread $inside] $max_partition_skew
  lappend partition_registers {*}$sinks($partition,registers)
}
judge "spread of the four partition pins" [spread $pins] $max_pin_spread
set offset [expr {[mean $sinks(top,registers)] - [mean $partition_registers]}]
lappend lines [format "top registers' mean against the partitions': %+.1f ps" $offset]
judge "top registers' mean from the partitions'" [expr {abs($offset)}] $max_top_offset

lappend lines ""
if {[llength $failures]} {
  lappend lines "clock tree $corner: FAIL, [join $failures {; }]"
} else {
  lappend lines "clock tree $corner: PASS"
}

file mkdir [file dirname $::env(FLAT_REPORT)]
set file [open $::env(FLAT_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
