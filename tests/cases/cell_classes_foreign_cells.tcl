# buffers under a name that no step of the flow gives
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 100} {incr index} {
  odb::dbInst_create $block $master spare_buffer_$index
}
