// these reach into the design, so the sign-off bench leaves this file out
bind rge_ingress rge_skid_edge_check #(.BW(BW)) u_skid_edge_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .entry_enable(g_skid[1].u_gate.enable),
  .skid_read   (skid_read),
  .skid_count  (skid_count),
  .in_kind     (in_kind),
  .in_bucket   (in_bucket),
  .in_offset   (in_offset),
  .entry_kind  (skid_kind[1]),
  .entry_bucket(skid_bucket[1]),
  .entry_offset(skid_offset[1])
);

bind rge_partition rge_tag_reset_check u_tag_reset_check (
  .clk         (clk),
  .binner_rst_n(u_binner.rst_n),
  .return_rst_n(u_return.rst_n),
  .write       (u_binner.tag_write),
  .tag_wr_valid(u_binner.tag_wr_valid)
);

bind despina_rge rge_inbound_flush_check u_inbound_flush_check (
  .clk_ni     (clk_ni),
  .clk_core   (clk_core),
  .ni_rst_n   (u_ni_port.rst_n),
  .in_valid   (u_ni_port.in_valid),
  .write_valid(in_write_valid),
  .write_clear(in_write_clear),
  .read_clear (fifo_clear),
  .read_fetch (in_ram_re),
  .link_up    (link_up)
);

bind despina_rge rge_flush_sync_check u_flush_sync_check (
  .clk_ni       (clk_ni),
  .sync_rst_n   (u_reset_ctrl.u_flush_request_sync.rst_n),
  .port_rst_n   (u_ni_port.rst_n),
  .stage1       (u_reset_ctrl.u_flush_request_sync.stage1),
  .flush_request(u_reset_ctrl.u_flush_request_sync.q)
);
