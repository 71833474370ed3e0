# least spare gates, and least spare flops by clock, in each region of a class: every quarter of the
# partition's core, and at the top the east region and every quarter of it. other regions have no least count
set spare_least {
  rge_partition {
    quarter {gates 30 flops {clk 8}}
  }
  despina_rge {
    east {gates 30 flops {clk_core 8 clk_ni 8 clk_axi 8}}
    east_quarter {gates 30 flops {}}
  }
}

# most distance in um, in x plus y between cell centres, from a functional cell to the nearest group of
# spare gates and from a register to the nearest group of spare flops on its own clock, in every region
set spare_reach 40
