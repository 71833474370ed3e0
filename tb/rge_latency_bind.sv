// these reach into the partition, so the sign-off bench leaves this file out
bind rge_partition rge_port_latency u_port_latency (
  .clk        (clk),
  .rst_n      (rst_n),
  .val_valid  (val_valid),
  .val_flit   (val_flit),
  .val_count  (val_count),
  .val_list_id(val_list_id),
  .val_credit (val_credit),
  .rsp_valid  (rsp_valid),
  .rsp_ready  (rsp_ready),
  .rsp_data   (rsp_data)
);

bind rge_return rge_head_latency_cover u_head_latency_cover (
  .clk        (clk),
  .rst_n      (rst_n),
  .arrive_idle(arrive_idle),
  .head_offer (head_offer),
  .head_count (head_count),
  .rsp_valid  (rsp_valid)
);
