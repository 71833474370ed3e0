# the trunk buffer that drives u_part3/clk is made 300 ps slower (ps in the kit's time unit), so the partitions
# behind it are clocked late and the paths from them into the top fail setup
set trunk_net [get_nets -of_objects [get_pins u_part3/clk]]
set trunk_driver [get_cells -of_objects [get_pins -of_objects $trunk_net -filter "direction == output"]]
set trunk_name [get_full_name $trunk_driver]
puts "edit: $trunk_name ([get_property $trunk_driver ref_name]) 300 ps slower from A to Y"
set_assigned_delay -max -cell -from [get_pins $trunk_name/A] -to [get_pins $trunk_name/Y] 300
