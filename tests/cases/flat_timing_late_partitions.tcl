# the trunk buffer that drives u_part3/clk becomes a hold delay cell, so the partitions behind it are
# clocked late and the paths from them into the top fail setup
set trunk_net [get_nets -of_objects [get_pins u_part3/clk]]
set trunk_driver [get_cells -of_objects [get_pins -of_objects $trunk_net -filter "direction == output"]]
puts "edit: [get_full_name $trunk_driver] ([get_property $trunk_driver ref_name]) to HB4xp67_ASAP7_75t_L"
replace_cell $trunk_driver HB4xp67_ASAP7_75t_L
