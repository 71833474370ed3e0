proc input_file {path} {
  if {![file readable $path]} {
    error "$path: no readable file"
  }
  return $path
}

# the table of one level from the rows of its sessions
if {[info exists ::env(WORST_ROWS)]} {
  set rows {}
  foreach name $::env(WORST_ROWS) {
    set file [open [input_file $name]]
    foreach line [split [string trim [read $file]] \n] {
      lappend rows [split $line \t]
    }
    close $file
  }
  set heads {Mode Corner Check Group Startpoint Endpoint "Slack (ps)" Cells "Wire (%)"}
  set cells [lmap row $rows {
    lassign $row mode corner check group start end slack depth wire
    list $mode $corner $check $group ``$start`` ``$end`` $slack $depth $wire
  }]
  set widths [lmap head $heads { string length $head }]
  foreach row $cells {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule [join [lmap width $widths head $heads { format %-*s $width $head }] "  "] $rule]
  foreach row $cells {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
  # written to its file, not through standard output: a table sent there came out with a name repeated at
  # its 4,096th byte (r17)
  set file [open $::env(WORST_TABLE) w]
  puts $file [join $lines \n]
  close $file
  exit
}

# one mode and corner of a level, as the sign-off command timed it: its layout, parasitics,
# libraries and the constraints that its timer held
set signoff $::env(WORST_SIGNOFF)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set check $::env(WORST_CHECK)
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 3}]
set side [dict get {setup max hold min} $check]
set timing $signoff/timing/$mode/$corner
set spef [input_file $signoff/parasitics/$corner.spef]

set file [open [input_file $timing/sta.tcl]]
set text [read $file]
close $file
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> libs]} {
  error "$timing/sta.tcl names no libraries"
}
suppress_message STA 1212
foreach lib [subst -novariables $libs] {
  read_liberty [input_file $lib]
}
read_db [input_file $signoff/layout/final.odb]

# the timer's own copy of the constraints is written in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [input_file $timing/effective.sdc]
sta::set_path_divider [lindex [exec grep -m 1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the worst slack must be the sign-off command's, or this is not the design that it timed
set file [open [input_file $timing/sta.tsv]]
set recorded ""
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
    set recorded [expr {[lindex $fields 2] * 1e3}]
  }
}
close $file
if {$recorded eq ""} {
  error "$timing/sta.tsv has no worst $side slack"
}
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
if {abs($worst - $recorded) > 0.5} {
  error [format "worst %s slack %.1f ps, where the sign-off command read %.1f ps" $check $worst $recorded]
}

# per path: cells passed, the launching register among them, and the share of nets in the delay from the
# launching pin on. clock-to-output is not in that delay, so a register wired straight to the next reads 100%
set rows {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $count \
    -endpoint_path_count 1]
  foreach path $paths {
    set points [get_property $path points]
    set depth 0
    set wire 0.0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        if {[sta::pin_direction $pin] eq "input" || [$pin is_top_level_port]} {
          set wire [expr {$wire + $arrival - $previous}]
        } else {
          incr depth
        }
      } elseif {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        incr depth
      }
      set previous $arrival
    }
    set total [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set share [expr {$total > 0 ? [format %.0f [expr {100.0 * $wire / $total}]] : "--"}]
    lappend rows [join [list $mode $corner $check $group [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.1f [expr {[get_property $path slack] * 1e3}]] \
      $depth $share] \t]
  }
}
if {![llength $rows]} {
  error "no constrained path in $mode at $corner"
}
puts [format "%s %s %s: worst %.1f ps, as the sign-off command read, %d paths" $mode $corner $check $worst \
  [llength $rows]]
set file [open $::env(WORST_OUT) w]
puts $file [join $rows \n]
close $file
