set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/settings.tcl
# a level's own settings, such as the top's, which add its macros and hardened blocks
if {[info exists ::env(SCAN_SETTINGS)] && $::env(SCAN_SETTINGS) ne ""} {
  source $::env(SCAN_SETTINGS)
}
source $root/flow/common/kit.tcl
source $root/flow/common/scan.tcl
source $root/scripts/spares_list.tcl

set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# a hand-off netlist is only traced, for the level above, which simulates it as it is
set netlist_only [expr {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""}]
if {$netlist_only} {
  read_verilog $::env(SCAN_NETLIST)
  link_design [file rootname [file tail $::env(SCAN_NETLIST)]]
} else {
  read_def $::env(SCAN_DEF)
}
set block [ord::get_db_block]
set top [$block getName]

# chains of hardened blocks, traced before in their own netlists: master, scan input, scan output, flops,
# inverting, clock pin
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach path $::env(SCAN_BLOCKS) {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
      lassign $line master input output length inverting clock
      dict set block_chains $master $input [list $output $length $inverting $clock]
    }
    close $handle
  }
}

# spare cells stay off the chains, and only those on the level's spare list are let off
set spares [dict create]
if {[info exists ::env(SCAN_SPARES)] && $::env(SCAN_SPARES) ne ""} {
  set spares [read_spares $::env(SCAN_SPARES)]
  foreach name [dict keys $spares] {
    if {[$block findInst $name] eq "NULL"} {
      error "$name is on the spare list $::env(SCAN_SPARES) but not in $top"
    }
  }
}

# a file of edits to the database, which shows the check failing
if {[info exists ::env(SCAN_EDITS)] && $::env(SCAN_EDITS) ne ""} {
  source $::env(SCAN_EDITS)
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# buffers and inverters that a chain or the enable tree may pass: input, output, inverting
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return {A Y 0}
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return {A Y 1}
  }
  return ""
}

# every scan input, block chain input or scan_out port that a net reaches through repeaters, with the
# inversions on the way
proc scan_loads {net inverted depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend loads [list flop $inst $inverted]
      continue
    }
    if {[dict exists $::block_chains [[$inst getMaster] getName] $pin]} {
      lappend loads [list block [list $inst $pin] $inverted]
      continue
    }
    lassign [repeater $inst] input output inverting
    if {$pin eq $input && $depth < 16} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next [expr {$inverted ^ $inverting}] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# the port that drives a net through repeaters, with the inversions on the way
proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    lassign [repeater [$driver getInst]] input output inverting
    if {$input eq ""} {
      return {}
    }
    set inverted [expr {$inverted ^ $inverting}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return {}
}

# the port that clocks a pin, through clock gates and clock buffers
proc pin_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# chains, followed from each scan_in through SI and QN, and through block chains, to a scan_out port
set scan_in_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
    lappend scan_in_ports [list [bit_index [$bterm getName]] $bterm]
  }
}
set scan_in_ports [lsort -integer -index 0 $scan_in_ports]

set on_chain [dict create]
set chains {}
set clock_ports {}
set report [open $out_dir/chains.txt w]
foreach entry $scan_in_ports {
  lassign $entry index bterm
  set start [$bterm getName]
  set net [$bterm getNet]
  set inverted 0
  set length 0
  set end ""
  set enable_faults 0
  set chain_clocks {}
  set chain_blocks {}
  while {$end eq ""} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net $inverted 0]}]
    if {[llength $loads] != 1} {
      fail "chain from $start: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }

    # the scan flop's only output is QN, so each flop inverts
    if {$kind eq "flop"} {
      set inst $object
      set name [$inst getName]
      lassign {QN 1 1 CLK SE} output count inverting clock_pin enable_pin
    } else {
      lassign $object inst input
      set name "[$inst getName] $input"
      lassign [dict get $block_chains [[$inst getMaster] getName] $input] output count inverting clock_pin
      set enable_pin $scan_enable
      lappend chain_blocks "$count in [$inst getName]"
    }
    if {[dict exists $on_chain $name]} {
      fail "chain from $start: $name is reached twice"
      break
    }
    if {[dict exists $spares [$inst getName]]} {
      fail "chain from $start: spare [$inst getName] is on the chain"
    }
    incr length $count
    dict set on_chain $name $start
    puts $report [list $start $length $name]

    lassign [net_source [[$inst findITerm $enable_pin] getNet]] enable enable_inverted
    if {$enable ne $scan_enable || $enable_inverted} {
      incr enable_faults
      if {$enable_faults <= 5} {
        fail "chain from $start: $enable_pin of [$inst getName] is not driven by $scan_enable"
      }
    }
    set clock [pin_clock [$inst findITerm $clock_pin]]
    if {$clock eq ""} {
      fail "chain from $start: no clock port found for $name"
    } elseif {$clock ni $chain_clocks} {
      lappend chain_clocks $clock
    }

    set inverted [expr {$inverted ^ $inverting}]
    set net [[$inst findITerm $output] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {[bit_index $end] != $index} {
    fail "chain from $start ends at $end"
    continue
  }
  if {$length == 0} {
    fail "chain from $start to $end holds no flop"
    continue
  }
  if {[llength $chain_clocks] > 1} {
    fail "chain from $start mixes the clocks [join $chain_clocks {, }]"
    continue
  }
  foreach clock $chain_clocks {
    if {$clock ni $clock_ports} {
      lappend clock_ports $clock
    }
  }
  set line "chain $start to $end on [join $chain_clocks]: $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
  if {[llength $chain_blocks] > 0} {
    append line ", [join $chain_blocks {, }]"
  }
  puts $line
  lappend chains [list $index $length $inverted $start $end [lindex $chain_clocks 0]]
}
close $report

# every flop that can shift on a chain but the listed spares, whose scan input and enable are tied,
# every other flop asynchronous, and every block chain used
set loose 0
set plain 0
set parked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    if {[dict get $spares $name kind] eq "flop" && ![scan_tied $inst]} {
      fail "spare $name has its scan input or scan enable untied"
    }
  } elseif {[is_scan_flop $inst]} {
    if {![dict exists $on_chain $name]} {
      incr loose
      if {[scan_tied $inst] && [incr parked] <= 5} {
        fail "$name is off the chains with its scan input and enable tied, but is not on the spare list"
      }
    }
  } elseif {[is_flop $inst] && ![is_async_flop $inst]} {
    incr plain
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $block_chains $master]} {
    foreach input [dict keys [dict get $block_chains $master]] {
      if {![dict exists $on_chain "[$inst getName] $input"]} {
        fail "chain of [$inst getName] from $input is on no chain"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
}
if {$plain > 0} {
  fail "$plain flops are neither scan flops nor asynchronous"
}
if {[llength $chains] == 0} {
  fail "no chain found"
}
if {[llength $clock_ports] > 1} {
  puts "chains are clocked from [join $clock_ports {, }], which the bench drives as one clock"
}
if {$failures > 0} {
  error "$failures faults in the chains of $top"
}
set flops 0
foreach chain $chains {
  incr flops [lindex $chain 1]
}

# the chains as a block for the level above
set handle [open $out_dir/$top.chains w]
foreach chain $chains {
  lassign $chain index length inverted start end clock
  puts $handle [list $top $start $end $length $inverted $clock]
}
close $handle
if {$netlist_only} {
  puts "scan chains of $top: [llength $chains] chains, $flops flops"
  exit
}

# bench parameters
set handle [open $out_dir/scan_chains.svh w]
set scan_msb [lindex $scan_in_ports end 0]
puts $handle "localparam int SCAN_WIDTH = [expr {$scan_msb + 1}];"
puts $handle "localparam int CHAINS = [llength $chains];"
puts $handle "localparam int CHAIN_INDEX \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 0 }] {, }]};"
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 1 }] {, }]};"
puts $handle "localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 2 }] {, }]};"
close $handle

# the design in shift mode: scan enable and test mode high, released resets high, every other input low
set released [expr {[info exists ::env(SCAN_RELEASED)] ? $::env(SCAN_RELEASED) : {}}]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set directions [regsub {\[[0-9]+\]$} [$bterm getName] ""] [$bterm getIoType]
  }
}
set connections {}
foreach base [lsort [dict keys $directions]] {
  if {$base in $clock_ports} {
    lappend connections ".$base\(clock\)"
  } elseif {$base eq "scan_in"} {
    lappend connections ".scan_in\(scan_in\)"
  } elseif {$base eq "scan_out"} {
    lappend connections ".scan_out\(scan_out\)"
  } elseif {$base eq $scan_enable || $base eq "test_mode" || $base in $released} {
    lappend connections ".$base\(1'b1\)"
  } elseif {[dict get $directions $base] eq "INPUT"} {
    lappend connections ".$base\('0\)"
  } else {
    lappend connections ".$base\(\)"
  }
}
set handle [open $out_dir/scan_dut.sv w]
puts $handle "module scan_dut (
  input  logic clock,
  input  logic \[$scan_msb:0\] scan_in,
  output logic \[$scan_msb:0\] scan_out
);

  $top u_design (
    [join $connections ",\n    "]
  );

endmodule"
close $handle

write_verilog $out_dir/netlist.v
puts "scan chains of $top: [llength $chains] chains, $flops flops"
