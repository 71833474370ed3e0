# a copy of the list of spares in use that also names an inverter of the same group, still tied, must fail
set copy [file join [file dirname $out] used_with_tied.txt]
set handle [open $used_file]
set names [split [string trim [read $handle]] \n]
close $handle
regexp {^(spare_g[0-9]+_)} [lindex $names 0] -> prefix
set tied [expr {"${prefix}inv_0" in $names ? "${prefix}inv_1" : "${prefix}inv_0"}]
lappend names $tied
puts "edit: $tied listed in use while still tied"
set handle [open $copy w]
puts $handle [join $names \n]
close $handle
set used_file $copy
