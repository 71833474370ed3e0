set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/scan.tcl

read_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# every plain flop becomes its scan twin, scan enable straight from the port for now
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set asynchronous {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_scan_flop $inst]} {
    continue
  }
  if {[is_async_flop $inst]} {
    lappend asynchronous [$inst getName]
    continue
  }
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    error "[$inst getName]: [[$inst getMaster] getName] has no scan twin"
  }
  set scan_flop [replace_master $block $inst [$db findMaster $twin]]
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $asynchronous] with an asynchronous set or reset left out"
foreach name $asynchronous {
  puts "  left out: $name"
}

write_stage scan_swap
