# over each partition the via stacks from its M5 straps to M8 are kept only between y = 76 and 86 um, so the
# partition's whole current rises through one band of stacks, as the abstract's point load would have it
set removed 0
set kept 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni {M5 M6 M7} || (![$box isVia] && $layer eq "M5")} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set over 0
      dict for {partition bounds} $partition_boxes {
        lassign $bounds x0 - x1
        if {$x >= $x0 && $x <= $x1} {
          set over 1
        }
      }
      if {!$over} {
        continue
      }
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y >= 76.0 && $y <= 86.0} {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "edit: $removed stack shapes over the partitions removed, $kept kept between y = 76 and 86 um"
