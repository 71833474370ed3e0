# buffers named as the spare groups' cells are, but on no spare list
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 100} {incr index} {
  odb::dbInst_create $block $master spare_g99_buf_$index
}
