lassign $argv source_dir out_dir
file mkdir $out_dir

set files [lsort [glob -directory $source_dir asap7sc7p5t_*_RVT_*.v]]
if {[llength $files] == 0} {
  error "no cell models in $source_dir"
}

set modules {}
set list [open $out_dir/cells.f w]
foreach path $files {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set copy $out_dir/[file tail $path]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts $list $copy
  append modules [join [regexp -all -inline {`timescale[^\n]*\n`celldefine\nmodule .*?\nendmodule\n`endcelldefine\n} $text] ""]
}

# the kit models only the rvt cells, and the lvt and slvt cells have the same functions and pins,
# so their modules are renamed copies and the primitives stay in the rvt files alone
foreach vt {L SL} {
  set copy $out_dir/asap7sc7p5t_${vt}VT_from_RVT.v
  set handle [open $copy w]
  puts -nonewline $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $modules]
  close $handle
  puts $list $copy
}

# physical cells carry no logic
set copy $out_dir/physical_cells.v
set handle [open $copy w]
foreach vt {R L SL} {
  foreach name {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    puts $handle "module ${name}_ASAP7_75t_$vt;\nendmodule"
  }
}
close $handle
puts $list $copy
close $list

puts "kit models: [llength $files] files, [regexp -all {\nmodule } $modules] cells a threshold voltage"
