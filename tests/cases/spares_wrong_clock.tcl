# the first listed clk_ni spare flop moved onto the clock net of a clk_core spare flop
set handle [open $list_file]
set moved ""
set target ""
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master kind group clock
  if {$kind ne "flop"} {
    continue
  }
  if {$clock eq "clk_ni" && $moved eq ""} {
    set moved $name
  }
  if {$clock eq "clk_core" && $target eq ""} {
    set target $name
  }
}
close $handle
if {$moved eq "" || $target eq ""} {
  error "no clk_ni and clk_core spare flops in $list_file"
}

# the flow holds spares with dont_touch, which the edit lifts
set inst [$block findInst $moved]
$inst setDoNotTouch 0
set core_net [[[$block findInst $target] findITerm CLK] getNet]
set pin [$inst findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $core_net
puts "edit: $moved CLK moved to [$core_net getName], a clk_core leaf"
