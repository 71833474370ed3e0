# a hold delay cell stands in the trunk buffer that drives u_part0/clk, so that pair of partition pins
# falls behind the other pair
set trunk_net [get_nets -of_objects [get_pins u_part0/clk]]
set trunk_driver [get_cells -of_objects [get_pins -of_objects $trunk_net -filter "direction == output"]]
puts "edit: [get_full_name $trunk_driver] ([get_property $trunk_driver ref_name]) to HB1xp67_ASAP7_75t_L"
replace_cell $trunk_driver HB1xp67_ASAP7_75t_L
