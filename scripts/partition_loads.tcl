set root [file dirname [file dirname [file normalize [info script]]]]

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable: no readable file"
  }
  return $::env($variable)
}

set def [input_file LOADS_DEF]
set spef [input_file LOADS_SPEF]
set sdc [input_file LOADS_SDC]
set ::env(PNR_ABSTRACT) [input_file LOADS_VIEWS]
set shown [expr {[info exists ::env(LOADS_SHOW)] ? $::env(LOADS_SHOW) : 10}]
source $root/flow/settings.tcl
source $root/flow/top/settings.tcl

# the routed top at the slow corner
set_thread_count $threads
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_def $def
read_spef $spef
set scene [sta::cmd_scene]

set partition_cell [get_lib_cells -quiet */$partition_master]
if {[llength $partition_cell] != 1} {
  error "found [llength $partition_cell] Liberty cells named $partition_master"
}

# the partition's ports by bit, as its own get_ports and all_outputs would give them
proc port_bits {pattern regexp nocase} {
  set bits {}
  foreach port [$::partition_cell find_liberty_ports_matching $pattern $regexp $nocase] {
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      lappend bits [$port name]
    }
  }
  return [lsort -unique $bits]
}

proc bit_direction {bit} {
  return [sta::liberty_port_direction [$::partition_cell find_liberty_port $bit]]
}

proc direction_filter {bits filter} {
  if {![regexp {^\s*direction\s*(==|!=)\s*(\w+)\s*$} $filter -> operator direction]} {
    error "filter \"$filter\" is not read here"
  }
  return [lmap bit $bits {
    expr {([bit_direction $bit] eq $direction) == ($operator eq "==") ? $bit : [continue]}
  }]
}

proc sdc_get_ports {args} {
  set filter ""
  set regexp 0
  set nocase 0
  set patterns {}
  while {[llength $args]} {
    set args [lassign $args word]
    switch -- $word {
      -filter { set args [lassign $args filter] }
      -regexp { set regexp 1 }
      -nocase { set nocase 1 }
      -quiet {}
      default {
        if {[string match -* $word]} {
          error "get_ports $word is not read here"
        }
        lappend patterns {*}$word
      }
    }
  }
  set bits {}
  foreach pattern $patterns {
    set matched [port_bits $pattern $regexp $nocase]
    if {![llength $matched]} {
      error "get_ports $pattern matches no port of $::partition_master"
    }
    lappend bits {*}$matched
  }
  set bits [lsort -unique $bits]
  if {$filter ne ""} {
    set bits [direction_filter $bits $filter]
  }
  return $bits
}

proc sdc_all_ports {direction} {
  return [direction_filter [port_bits * 0 0] "direction == $direction"]
}

# a later set_load replaces an earlier one on the same port, pin and wire load apart, as in the timer
proc sdc_set_load {args} {
  set kinds {pin}
  set side max
  set rest {}
  foreach word $args {
    switch -- $word {
      -pin_load { set kinds {pin} }
      -wire_load { set kinds {wire} }
      -max { set side max }
      -min { set side min }
      -rise - -fall {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "set_load $word is not read here"
        }
        lappend rest $word
      }
    }
  }
  if {[llength $rest] != 2 || ![string is double -strict [lindex $rest 0]]} {
    error "set_load needs one value and one list of ports"
  }
  lassign $rest value ports
  if {![llength $ports]} {
    error "set_load $value names no port"
  }
  if {$side eq "min"} {
    return
  }
  foreach port $ports {
    if {[bit_direction $port] ne "output"} {
      continue
    }
    dict set ::budgets $port $kinds [sta::capacitance_ui_sta $value]
  }
}

# only the set_load lines of the partition's constraints are run, each in an interpreter that knows
# nothing else, so that a line whose ports depend on anything more fails instead of being skipped
set budgets [dict create]
set reader [interp create -safe]
$reader alias get_ports sdc_get_ports
$reader alias all_outputs sdc_all_ports output
$reader alias all_inputs sdc_all_ports input
$reader alias set_load sdc_set_load
set file [open $sdc]
set command ""
set number 0
set loads 0
foreach line [split [read $file] \n] {
  incr number
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_load\s} $command]} {
    if {[catch { $reader eval $command } message]} {
      error "$sdc:$number: $message"
    }
    incr loads
  }
  set command ""
}
close $file
interp delete $reader
if {$loads == 0} {
  error "$sdc has no set_load line"
}

# every output of every partition instance against its budget
set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] { get_full_name $cell }]]
if {![llength $instances]} {
  error "no instance of $partition_master in $def"
}
set outputs [sdc_all_ports output]
set missing [lmap bit $outputs { expr {[dict exists $budgets $bit] ? [continue] : $bit} }]
if {[llength $missing]} {
  error "[llength $missing] outputs of $partition_master have no set_load in $sdc, first [lindex $missing 0]"
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach name [split $text \n] {
  dict set unannotated [string trim $name] 1
}

set rows {}
set open 0
foreach instance $instances {
  foreach bit $outputs {
    set pin [get_pins -quiet $instance/$bit]
    if {$pin eq ""} {
      error "$instance/$bit is not in $def"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $unannotated $name]} {
      error "$name drives [get_full_name $net], which has no parasitics in $spef"
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      error "$name drives the top port of [get_full_name $net], whose load is outside the top"
    }
    set wire [$net wire_capacitance $scene max]
    set pins [expr {[$net pin_capacitance $scene max] - [[$pin liberty_port] capacitance NULL max]}]
    set budget 0.0
    dict for {kind value} [dict get $budgets $bit] {
      set budget [expr {$budget + $value}]
    }
    lappend rows [list $name [expr {($wire + $pins) * 1e15}] [expr {$wire * 1e15}] [expr {$pins * 1e15}] \
      [expr {$budget * 1e15}]]
  }
}

# worst margins first
set rows [lsort -real -index 0 [lmap row $rows { list [expr {[lindex $row 1] - [lindex $row 4]}] {*}$row }]]
set rows [lreverse $rows]
set over [lmap row $rows { expr {[lindex $row 0] > 0 ? [lindex $row 1] : [continue]} }]

set lines [list "partition output loads at the slow corner"]
lappend lines "top: $def, $spef"
lappend lines "budgets: set_load in $sdc"
lappend lines ""
lappend lines [format "%-32s %10s %10s %10s %10s %10s" "pin" "load fF" "wire fF" "pins fF" "budget fF" "over fF"]
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  lassign $row margin name load wire pins budget
  lappend lines [format "%-32s %10.2f %10.2f %10.2f %10.1f %10.2f" $name $load $wire $pins $budget $margin]
}
lappend lines ""
foreach budget [lsort -real -unique [lmap row $rows { lindex $row 5 }]] {
  set group [lmap row $rows { expr {[lindex $row 5] == $budget ? $row : [continue]} }]
  set worst [lindex [lsort -real -decreasing -index 2 $group] 0]
  lappend lines [format "budget %.1f fF: %d outputs, worst %.2f fF on %s" $budget [llength $group] [lindex $worst 2] \
    [lindex $worst 1]]
}
lappend lines [format "%d outputs on %d instances, %d driving nothing, %d over budget" \
  [expr {[llength $rows] + $open}] [llength $instances] $open [llength $over]]
if {[llength $over]} {
  lappend lines "partition loads: FAIL, over budget on [join [lrange $over 0 9] {, }][expr {[llength $over] > 10 ? ", ..." : ""}]"
} else {
  lappend lines "partition loads: PASS"
}

puts [join $lines \n]
if {[info exists ::env(LOADS_REPORT)]} {
  file mkdir [file dirname $::env(LOADS_REPORT)]
  set file [open $::env(LOADS_REPORT) w]
  puts $file [join $lines \n]
  close $file
}
if {[llength $over]} {
  exit 1
}
