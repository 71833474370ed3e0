# every corner's libraries, the partition's own view of each corner among them
proc read_corner_stage {stage} {
  set_thread_count $::threads
  define_corners {*}$::timing_corners
  set kit_macro_libs [lmap lib $::macro_libs { expr {[string match *$::partition_master* $lib] ? [continue] : $lib} }]
  foreach corner $::timing_corners {
    set partition_lib $::partition_views/${::partition_master}_$corner.lib
    foreach lib [concat [dict get $::corner_libs $corner] $kit_macro_libs [list $partition_lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_file $stage odb]
  read_constraints
  source $::rc_script
  set_dont_use $::dont_use
}

# the partition's own tree from its Liberty view, at the slew of a clock pin: earliest and latest register
# with their derates, and the mean taken as the midpoint of the two
proc partition_insertion {corner} {
  set file [open $::partition_views/${::partition_master}_$corner.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template row]} {
      error "no ${kind}_clock_tree_path in the $corner view of $::partition_master"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set delays [split $row ,]
    set position [lsearch -real -sorted -bisect $slews $::partition_clock_slew]
    set position [expr {max(0, min($position, [llength $slews] - 2))}]
    lassign [lrange $slews $position $position+1] slew_low slew_high
    lassign [lrange $delays $position $position+1] delay_low delay_high
    lappend values [expr {$delay_low + ($delay_high - $delay_low) * ($::partition_clock_slew - $slew_low) / ($slew_high - $slew_low)}]
  }
  lassign $values early late
  return [list $early [expr {($early + $late) / 2}] $late]
}

# clock arrival midway between early and late, as the port budgets take it
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2}]]
}

# arrivals at one corner by group: each partition's clk pin, and the top's registers and macro clock pins by clock
proc clock_groups {block corner} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::partition_master} {
      lassign [clock_arrival [$inst getName]/$::partition_clock_pin $corner] clock value
      dict lappend groups "partition pins" $value
      dict set groups [$inst getName] [list $value]
    } elseif {[is_flop $inst]} {
      lassign [clock_arrival [$inst getName]/CLK $corner] clock value
      if {$clock ne ""} {
        dict lappend groups "$clock registers" $value
      }
    } elseif {[$master isBlock]} {
      foreach pin $::top_macro_clock_pins {
        if {[$inst findITerm $pin] ne "NULL"} {
          lassign [clock_arrival [$inst getName]/$pin $corner] clock value
          if {$clock ne ""} {
            dict lappend groups "$clock macros" $value
          }
        }
      }
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the clock table of a stage, one line a group and corner, with the partitions' registers from their own tree
proc report_clocks {block file_name} {
  set lines {}
  foreach corner $::timing_corners {
    set groups [clock_groups $block $corner]
    set inside [partition_insertion $corner]
    set pins [dict get $groups "partition pins"]
    lappend lines [format "%s: partition pins %.1f to %.1f ps (spread %.1f), partition registers %.1f to %.1f ps (mean %.1f)" \
      $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
      [expr {[tcl::mathfunc::min {*}$pins] + [lindex $inside 0]}] [expr {[tcl::mathfunc::max {*}$pins] + [lindex $inside 2]}] \
      [expr {[mean $pins] + [lindex $inside 1]}]]
    dict for {group values} $groups {
      if {[string match "* registers" $group] || [string match "* macros" $group]} {
        lappend lines [format "%s: %s %d, %.1f to %.1f ps (mean %.1f)" $corner $group [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
      }
    }
  }
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
