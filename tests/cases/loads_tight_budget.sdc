set_load 5 [all_outputs]
set_load 20 [get_ports -filter "direction == output" {lst_* rel_* val_credit evt_* sts_*}]
