set_load 5 [all_outputs]
set_load 30 [get_ports -filter "direction == output" {lst_* rle_* val_credit evt_* sts_*}]
