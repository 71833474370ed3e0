# classes in table order; fill, decap, tap and macro stay out of the placed cells, as in the sign-off figure
set classes {
  logic          "logic from synthesis, without flops and clock gates"
  flops          "flops from synthesis"
  clock_gates    "clock gates"
  clock_buffers  "clock tree buffers"
  hold_shift     "hold buffers, scan data inputs only"
  hold_both      "hold buffers, scan and functional loads"
  hold_func      "hold buffers, functional loads only"
  hold_macro     "hold buffers, macro inputs only"
  setup_buffers  "setup repair buffers (rebuffer, split)"
  setup_logic    "setup repair logic (remap, clone)"
  eco_split      "gates split off banned cells in the kit-update ECO"
  fanout         "fanout repair buffers"
  slew           "slew repair buffers (load_slew)"
  capacitance    "capacitance repair buffers (max_cap)"
  wire           "long wire repair buffers (max_length, wire)"
  port_buffers   "port buffers (input, output)"
  bus_repeaters  "bus repeaters"
  scan_enable    "scan enable tree"
  scan_ends      "scan chain end drivers"
  spares         "spare cells of the spare list"
  tie            "tie cells"
  unclassified   "unclassified"
  fill           "fill"
  decap          "decap"
  tap            "taps and end caps"
  macro          "macros and partitions"
}
set unplaced {fill decap tap macro}

# name prefixes that the flow's own steps and the repair commands give
set prefixes {
  {^clkbuf_}                clock_buffers
  {^clkload}                clock_buffers
  {_delay_buffer_\d+$}      clock_buffers
  {_trim_buffer_\d+$}       clock_buffers
  {^hold\d+$}               hold
  {^(rebuffer|split)\d+$}   setup_buffers
  {^(remap|clone)\d+$}      setup_logic
  {_split\d+$}              eco_split
  {^fanout\d+$}             fanout
  {^load_slew\d+$}          slew
  {^max_cap\d+$}            capacitance
  {^(max_length|wire)\d+$}  wire
  {^(input|output)\d+$}     port_buffers
  {^bus_repeater_\d+$}      bus_repeaters
  {^scan_enable_buffer_}    scan_enable
  {^scan_out_driver_}       scan_ends
}

set database $::env(CLASS_DB)
set netlist $::env(CLASS_NETLIST)
set out $::env(CLASS_OUT)
set limit_percent [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.1}]
source [file join [file dirname [file normalize [info script]]] spares_list.tcl]

if {![file readable $database]} {
  puts "FAIL cannot read $database"
  exit 1
}
if {[catch { read_db $database } message]} {
  puts "FAIL $database: $message"
  exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL $database holds no block"
  exit 1
}
if {[info exists ::env(CLASS_EDITS)] && $::env(CLASS_EDITS) ne ""} {
  source $::env(CLASS_EDITS)
}

# spares are known by the list alone, which the stages from the clock tree on carry
set spares [dict create]
if {[info exists ::env(CLASS_SPARES)] && $::env(CLASS_SPARES) ne ""} {
  if {[catch { read_spares $::env(CLASS_SPARES) } spares]} {
    puts "FAIL $spares"
    exit 1
  }
}

# instance names of the synthesized netlist, without the escapes that verilog and odb add
set handle [open $netlist]
set text [read $handle]
close $handle
set synthesized [dict create]
foreach {match master name} [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s*\($} $text] {
  if {[$db findMaster $master] ne "NULL"} {
    dict set synthesized [string map {\\ ""} $name] 1
  }
}
if {[dict size $synthesized] == 0} {
  puts "FAIL no cell instances found in $netlist"
  exit 1
}

# loads behind a hold buffer, through any buffers after it: 1 for a scan data input, 4 for a macro input,
# 2 for any other
proc hold_loads {inst} {
  set kinds 0
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set kinds [expr {$kinds | 2}]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          if {![dict exists $seen [$next getName]]} {
            lappend pending $next
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set kinds [expr {$kinds | 1}]
        } elseif {[[$next getMaster] isBlock]} {
          set kinds [expr {$kinds | 4}]
        } else {
          set kinds [expr {$kinds | 2}]
        }
      }
    }
  }
  if {$kinds == 1} {
    return hold_shift
  } elseif {$kinds & 1} {
    return hold_both
  } elseif {$kinds == 4} {
    return hold_macro
  }
  return hold_func
}

set counts [dict create]
foreach {class label} $classes {
  dict set counts $class 0
}
set strangers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set class ""
  if {[dict exists $spares [string map {\\ ""} $name]]} {
    set class spares
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[string match FILLER* $master_name]} {
    set class fill
  } elseif {[string match DECAP* $master_name]} {
    set class decap
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set class tap
  } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    set class tie
  } elseif {[string match ICG* $master_name]} {
    set class clock_gates
  } else {
    foreach {pattern kind} $prefixes {
      if {[regexp $pattern $name]} {
        set class $kind
        break
      }
    }
    if {$class eq "hold"} {
      set class [hold_loads $inst]
    } elseif {$class eq "" && [dict exists $synthesized [string map {\\ ""} $name]]} {
      set class [expr {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] ? "flops" : "logic"}]
    }
  }
  if {$class eq ""} {
    set class unclassified
    regsub -all {\d+} [lindex [split [string map {\\ ""} $name] .] 0] N stem
    dict incr strangers $stem
  }
  dict incr counts $class
}

set placed 0
foreach {class label} $classes {
  if {$class ni $unplaced} {
    incr placed [dict get $counts $class]
  }
}
if {$placed == 0} {
  puts "FAIL $database has no placed cells"
  exit 1
}

foreach {class label} $classes {
  puts [format "%-52s %7d" $label [dict get $counts $class]]
}
puts [format "%-52s %7d" "placed cells" $placed]

set share [expr {100.0 * [dict get $counts unclassified] / $placed}]
if {$share > $limit_percent} {
  set listed [lrange [lsort -stride 2 -index 1 -integer -decreasing $strangers] 0 9]
  puts [format "FAIL %d cells (%.2f%% of the placed cells, limit %.2f%%) have no class; by name: %s" \
    [dict get $counts unclassified] $share $limit_percent $listed]
  exit 1
}

set handle [open $out w]
foreach {class label} $classes {
  puts $handle "$label\t[dict get $counts $class]"
}
puts $handle "placed cells\t$placed"
close $handle
puts [format "pass %d unclassified cells, %.3f%% of the placed cells, limit %.2f%%" \
  [dict get $counts unclassified] $share $limit_percent]
