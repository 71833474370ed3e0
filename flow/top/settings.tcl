# kit: the partition as a hardened block, the fifo register files and the list table
set partition_master rge_partition
set partition_views $::env(PNR_ABSTRACT)
set macro_masters {fakeregfile_64x64 fakeram7_256x32}
set macro_lefs [lmap name $macro_masters { string cat $kit_dir/lef/ $name .lef }]
lappend macro_lefs $partition_views/$partition_master.lef
set macro_libs [lmap name $macro_masters { string cat $kit_dir/lib/NLDM/ $name .lib }]
lappend macro_libs $partition_views/${partition_master}_SS.lib

# floorplan: a strip of four partitions with the top region at its east end
# the die height follows from the partition's outline: its origin, its height and this margin above it
set north_margin 2.0
set core_margin {1.08 1.08 1.08 1.08}
set partition_origin {2.0 6.0}
set channel_width 12.0
# percent of the channels and of the band below the partitions that global placement may fill
set channel_density 5
# west to east by instance name; mirroring puts the clk pins of each pair in one channel
set partition_orientations {R0 MY R0 MY}
set top_utilization 0.55

# top macros in columns from the east edge of the core inwards, each listed north to south
# the inbound fifo stands against the edge, the outbound fifo above the list table in front of it
set top_macro_columns {
  {R0 {*u_fifo_ram3* *u_fifo_ram4* *u_fifo_ram5* *u_fifo_ram6* *u_fifo_ram7*}}
  {R0 {*u_fifo_ram0* *u_fifo_ram1* *u_fifo_ram2* *u_list_table*}}
}
# macros stacked in a column stand apart by this gap, since their M4 pins and obstructions at abutting
# edges break the M4 spacing rule
set top_macro_gap 0.5

# pins: requesters under their partition, clk_core in the channel between the two middle partitions
set requester_patterns {req%d_* rsp%d_*}
set core_clock clk_core
set core_clock_channel {u_part1 u_part2}
# bounded by set_max_delay in the constraints, so they have no input delay
set asynchronous_inputs {rst_core_n rst_ni_n rst_axi_n}
# east edge in bands from the south, as fractions of its height
set east_pin_bands {
  {{ni_val_*} 0.02 0.50}
  {{axi_* clk_ni clk_axi rst_* scan_* test_mode ni_engine_id*} 0.50 0.66}
  {{ni_lst_*} 0.66 0.98}
}

# power grid: the top's rails and M5 straps in its rows, a mesh on M8 and M9 over the whole die
# the M5 straps stand at half the partition's pitch, since the repeaters crowd the 8 um rows of the channels
set top_strap_pitch 1.488
set mesh_layers {M8 M9}
set mesh_width 1.0
set mesh_spacing 1.0
set mesh_pitch 4.0
# the first strap pair lies wholly inside the core: at 2.0 a strap cut by the core edge broke M8 spacing
set mesh_offset 3.0
# wider cut pitches than pdngen's, to meet via spacing on V6 and between the M8 and M9 straps
set stack_cut_pitch 0.078
# the via stacks from the M5 straps to M8 are cut to a few rows: a full stack under a 1 um M8 strap
# closes about fifteen M6 tracks, and with one stack every 1.5 um the buses over the partitions lost half of M6.
# the top's own rows take four, for the current of the fifo register files at the east edge
set stack_rows 4
set partition_stack_rows 2
set mesh_cut_pitch 0.114
# M8 and M9 carry no resistance in the platform's values
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}
# power in watts of each block for the first drop estimate: the specification's macro figures,
# and for a partition its eight macros alone, since its logic has no power view yet
set estimate_power {fakeregfile_64x64 1.2e-3 fakeram7_256x32 1.5e-3 rge_partition 18.0e-3}
set bump_pitch 50.0
set bump_size 16.0
# first bump of each rail in x and y, in pitches. the rails share columns, so that both have a column
# over the fifo register files at the east edge
set bump_offsets {VDD {0.25 0.25} VSS {0.25 0.75}}
# the slow corner's supply, at which the drop is first estimated
set supply_voltage 0.63

# scan: the top's own chains by port and clock, then four chains a partition on ports 0 to 15
set top_chains {16 clk_core 17 clk_core 18 clk_ni 19 clk_axi}
set partition_chains 4

# placement
# most of the top's wire runs over the partitions, where only M6 and M7 are open, so estimates take their values
set signal_estimate_layers {M6 M7}
# the scan nets from the partitions run straight to the east edge, as their functional-mode budget is the tightest
set scan_source_pattern {*scan_*}
# the buses run over the partitions on M6, and their repeaters in the channels take heights that fill
# this share of its tracks in a band under the north edge
set bus_layer M6
set bus_track_share 0.6
# nets of a partition pin with at most this many loads get one repeater in each channel that they cross
set bus_repeater BUFx12f_ASAP7_75t_L
set bus_repeater_fanout 6
# in fF, on extracted wires: 1 fF under the load that the partition's constraints give its top-facing
# outputs, since routing the repeaters again moves other wires
set partition_output_limit 34.0
set route_layers {M2 M7}
set clock_route_layers {M4 M7}
set place_density 0.60
# setup repair keeps this much in hand, in ps, since two runs of one layout were 30 ps apart at global route
set setup_margin 15

# spare cells: a grid over the top region, columns by rows, and groups along each channel and the band
# below the partitions, where the repeaters, port buffers and a few list registers stand
set spare_region_grid {3 6}
set spare_channel_groups 3
set spare_band_groups 8
set spare_clock_ports {clk_core clk_ni clk_axi}

# clock tree: one tree a clock, the core clock's balanced by the tree builder against the partitions'
# own insertion, which their views carry as the clock tree paths of the clk pin
set partition_clock_pin clk
set top_macro_clock_pins {clk wclk rclk}
# in ps, the slew at a partition's clk pin at which its own tree is read from the views for the reports
set partition_clock_slew 20
# the register clock is timed as synchronous with the core clock, so its small tree is delayed at the
# root until its registers meet the partitions' registers; the buffers are LVT as every clock buffer
set delayed_clock clk_axi
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffer_limit 32
