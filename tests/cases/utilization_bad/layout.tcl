# Twenty thousand more flops than the outline was sized for.
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master "case_extra_$index"
}
