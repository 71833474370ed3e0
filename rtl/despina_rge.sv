module despina_rge (
  input  logic         clk_core,
  input  logic         clk_ni,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_ni_n,
  input  logic         rst_axi_n,
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [63:0]  req0_addr,
  input  logic         req0_barrier,
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [63:0]  rsp0_data,
  output logic         rsp0_error,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [63:0]  req1_addr,
  input  logic         req1_barrier,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [63:0]  rsp1_data,
  output logic         rsp1_error,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [63:0]  req2_addr,
  input  logic         req2_barrier,
  output logic         rsp2_valid,
  input  logic         rsp2_ready,
  output logic [63:0]  rsp2_data,
  output logic         rsp2_error,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [63:0]  req3_addr,
  input  logic         req3_barrier,
  output logic         rsp3_valid,
  input  logic         rsp3_ready,
  output logic [63:0]  rsp3_data,
  output logic         rsp3_error,
  output logic         ni_lst_valid,
  input  logic         ni_lst_ready,
  output logic [127:0] ni_lst_data,
  output logic [23:0]  ni_lst_hdr,
  input  logic         ni_val_valid,
  output logic         ni_val_ready,
  input  logic [255:0] ni_val_data,
  input  logic [9:0]   ni_val_hdr,
  input  logic [2:0]   ni_engine_id,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  // chains 16 to 19 start at the top and are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // synchronizers take these resets asynchronously, all other flops synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic               rst_core_sync_n;
  logic               rst_ni_sync_n;
  logic               rst_axi_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic               link_up;
  logic               fifo_clear;
  logic               free_all;
  logic               cfg_replay;
  logic               evt_ni_reset;
  logic               axi_run_core;
  logic [7:0]         status;
  logic [15:0]        cfg_timeout;
  logic [9:0]         cfg_pressure;

  logic [3:0]         part_lst_valid;
  logic [3:0]         part_lst_ready;
  logic [3:0][127:0]  part_lst_data;
  logic [3:0][4:0]    part_lst_bucket;
  logic [3:0]         part_lst_half;
  logic [3:0][1:0]    part_lst_flit;
  logic [3:0][4:0]    part_lst_count;
  logic [3:0]         part_lst_last;
  logic [3:0]         part_lst_urgent;
  logic [3:0]         part_val_valid;
  logic [3:0]         part_val_credit;
  logic [3:0]         part_rel_valid;
  logic [3:0][7:0]    part_rel_list_id;
  logic [3:0]         part_evt_index;
  logic [3:0]         part_evt_list;
  logic [3:0]         part_evt_flit;
  logic [3:0]         part_evt_barrier;
  logic [3:0]         part_evt_error;
  logic [3:0]         part_evt_timeout;
  logic [3:0]         part_evt_pressure;
  logic [3:0]         part_evt_duplicate;
  logic [3:0]         part_sts_idle;
  logic [3:0]         part_sts_return_idle;
  // partition chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]    part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [255:0]       val_data;
  logic [4:0]         val_bucket;
  logic               val_half;
  logic [1:0]         val_flit;
  logic [4:0]         val_count;
  logic [7:0]         val_list_id;

  logic               arbiter_fifo_valid;
  logic [148:0]       arbiter_fifo_data;
  logic               table_write_valid;
  logic [7:0]         table_write_id;
  logic [4:0]         table_write_count;
  logic [3:0]         release_valid;
  logic [3:0][7:0]    release_id;
  logic [255:0]       outstanding;
  logic               evt_list_sent;
  logic               steer_idle;
  logic               evt_steered;
  logic               evt_stale;
  logic               table_ce;
  logic               table_we;
  logic [7:0]         table_addr;
  logic [31:0]        table_wdata;
  logic [31:0]        table_rdata;

  logic [6:0]         out_used;
  logic               out_ram_we;
  logic [5:0]         out_ram_waddr;
  logic [191:0]       out_ram_wdata;
  logic               out_ram_re;
  logic [5:0]         out_ram_raddr;
  // spare bits of the last macro of each fifo
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0]       out_ram_rdata;
  logic [319:0]       in_ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               out_read_valid;
  logic [148:0]       out_read_data;
  logic               out_read_enable;
  logic               out_read_pop;
  logic               out_read_clear;

  logic               in_write_valid;
  logic [265:0]       in_write_data;
  logic [6:0]         in_used;
  logic               in_write_clear;
  logic               in_ram_we;
  logic [5:0]         in_ram_waddr;
  logic [319:0]       in_ram_wdata;
  logic               in_ram_re;
  logic [5:0]         in_ram_raddr;
  logic               in_read_valid;
  logic [265:0]       in_read_data;
  logic               in_read_pop;

  logic               flush_request_ni;
  logic               ni_flush_pending;
  logic               ni_flush_ack;
  logic               ni_draining;

  // partitions, west to east

  rge_partition u_part0 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .req_valid      (req0_valid),
    .req_ready      (req0_ready),
    .req_addr       (req0_addr),
    .req_barrier    (req0_barrier),
    .rsp_valid      (rsp0_valid),
    .rsp_ready      (rsp0_ready),
    .rsp_data       (rsp0_data),
    .rsp_error      (rsp0_error),
    .lst_valid      (part_lst_valid[0]),
    .lst_ready      (part_lst_ready[0]),
    .lst_data       (part_lst_data[0]),
    .lst_bucket     (part_lst_bucket[0]),
    .lst_half       (part_lst_half[0]),
    .lst_flit       (part_lst_flit[0]),
    .lst_count      (part_lst_count[0]),
    .lst_last       (part_lst_last[0]),
    .lst_urgent     (part_lst_urgent[0]),
    .val_valid      (part_val_valid[0]),
    .val_data       (val_data),
    .val_bucket     (val_bucket),
    .val_half       (val_half),
    .val_flit       (val_flit),
    .val_count      (val_count),
    .val_list_id    (val_list_id),
    .val_credit     (part_val_credit[0]),
    .rel_valid      (part_rel_valid[0]),
    .rel_list_id    (part_rel_list_id[0]),
    .cfg_timeout    (cfg_timeout),
    .cfg_pressure   (cfg_pressure),
    .cfg_replay     (cfg_replay),
    .evt_index      (part_evt_index[0]),
    .evt_list       (part_evt_list[0]),
    .evt_flit       (part_evt_flit[0]),
    .evt_barrier    (part_evt_barrier[0]),
    .evt_error      (part_evt_error[0]),
    .evt_timeout    (part_evt_timeout[0]),
    .evt_pressure   (part_evt_pressure[0]),
    .evt_duplicate  (part_evt_duplicate[0]),
    .sts_idle       (part_sts_idle[0]),
    .sts_return_idle(part_sts_return_idle[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (part_scan_out[0])
  );

  rge_partition u_part1 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .req_valid      (req1_valid),
    .req_ready      (req1_ready),
    .req_addr       (req1_addr),
    .req_barrier    (req1_barrier),
    .rsp_valid      (rsp1_valid),
    .rsp_ready      (rsp1_ready),
    .rsp_data       (rsp1_data),
    .rsp_error      (rsp1_error),
    .lst_valid      (part_lst_valid[1]),
    .lst_ready      (part_lst_ready[1]),
    .lst_data       (part_lst_data[1]),
    .lst_bucket     (part_lst_bucket[1]),
    .lst_half       (part_lst_half[1]),
    .lst_flit       (part_lst_flit[1]),
    .lst_count      (part_lst_count[1]),
    .lst_last       (part_lst_last[1]),
    .lst_urgent     (part_lst_urgent[1]),
    .val_valid      (part_val_valid[1]),
    .val_data       (val_data),
    .val_bucket     (val_bucket),
    .val_half       (val_half),
    .val_flit       (val_flit),
    .val_count      (val_count),
    .val_list_id    (val_list_id),
    .val_credit     (part_val_credit[1]),
    .rel_valid      (part_rel_valid[1]),
    .rel_list_id    (part_rel_list_id[1]),
    .cfg_timeout    (cfg_timeout),
    .cfg_pressure   (cfg_pressure),
    .cfg_replay     (cfg_replay),
    .evt_index      (part_evt_index[1]),
    .evt_list       (part_evt_list[1]),
    .evt_flit       (part_evt_flit[1]),
    .evt_barrier    (part_evt_barrier[1]),
    .evt_error      (part_evt_error[1]),
    .evt_timeout    (part_evt_timeout[1]),
    .evt_pressure   (part_evt_pressure[1]),
    .evt_duplicate  (part_evt_duplicate[1]),
    .sts_idle       (part_sts_idle[1]),
    .sts_return_idle(part_sts_return_idle[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (part_scan_out[1])
  );

  rge_partition u_part2 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .req_valid      (req2_valid),
    .req_ready      (req2_ready),
    .req_addr       (req2_addr),
    .req_barrier    (req2_barrier),
    .rsp_valid      (rsp2_valid),
    .rsp_ready      (rsp2_ready),
    .rsp_data       (rsp2_data),
    .rsp_error      (rsp2_error),
    .lst_valid      (part_lst_valid[2]),
    .lst_ready      (part_lst_ready[2]),
    .lst_data       (part_lst_data[2]),
    .lst_bucket     (part_lst_bucket[2]),
    .lst_half       (part_lst_half[2]),
    .lst_flit       (part_lst_flit[2]),
    .lst_count      (part_lst_count[2]),
    .lst_last       (part_lst_last[2]),
    .lst_urgent     (part_lst_urgent[2]),
    .val_valid      (part_val_valid[2]),
    .val_data       (val_data),
    .val_bucket     (val_bucket),
    .val_half       (val_half),
    .val_flit       (val_flit),
    .val_count      (val_count),
    .val_list_id    (val_list_id),
    .val_credit     (part_val_credit[2]),
    .rel_valid      (part_rel_valid[2]),
    .rel_list_id    (part_rel_list_id[2]),
    .cfg_timeout    (cfg_timeout),
    .cfg_pressure   (cfg_pressure),
    .cfg_replay     (cfg_replay),
    .evt_index      (part_evt_index[2]),
    .evt_list       (part_evt_list[2]),
    .evt_flit       (part_evt_flit[2]),
    .evt_barrier    (part_evt_barrier[2]),
    .evt_error      (part_evt_error[2]),
    .evt_timeout    (part_evt_timeout[2]),
    .evt_pressure   (part_evt_pressure[2]),
    .evt_duplicate  (part_evt_duplicate[2]),
    .sts_idle       (part_sts_idle[2]),
    .sts_return_idle(part_sts_return_idle[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (part_scan_out[2])
  );

  rge_partition u_part3 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .req_valid      (req3_valid),
    .req_ready      (req3_ready),
    .req_addr       (req3_addr),
    .req_barrier    (req3_barrier),
    .rsp_valid      (rsp3_valid),
    .rsp_ready      (rsp3_ready),
    .rsp_data       (rsp3_data),
    .rsp_error      (rsp3_error),
    .lst_valid      (part_lst_valid[3]),
    .lst_ready      (part_lst_ready[3]),
    .lst_data       (part_lst_data[3]),
    .lst_bucket     (part_lst_bucket[3]),
    .lst_half       (part_lst_half[3]),
    .lst_flit       (part_lst_flit[3]),
    .lst_count      (part_lst_count[3]),
    .lst_last       (part_lst_last[3]),
    .lst_urgent     (part_lst_urgent[3]),
    .val_valid      (part_val_valid[3]),
    .val_data       (val_data),
    .val_bucket     (val_bucket),
    .val_half       (val_half),
    .val_flit       (val_flit),
    .val_count      (val_count),
    .val_list_id    (val_list_id),
    .val_credit     (part_val_credit[3]),
    .rel_valid      (part_rel_valid[3]),
    .rel_list_id    (part_rel_list_id[3]),
    .cfg_timeout    (cfg_timeout),
    .cfg_pressure   (cfg_pressure),
    .cfg_replay     (cfg_replay),
    .evt_index      (part_evt_index[3]),
    .evt_list       (part_evt_list[3]),
    .evt_flit       (part_evt_flit[3]),
    .evt_barrier    (part_evt_barrier[3]),
    .evt_error      (part_evt_error[3]),
    .evt_timeout    (part_evt_timeout[3]),
    .evt_pressure   (part_evt_pressure[3]),
    .evt_duplicate  (part_evt_duplicate[3]),
    .sts_idle       (part_sts_idle[3]),
    .sts_return_idle(part_sts_return_idle[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (part_scan_out[3])
  );

  // resets and flush sequencing
  rge_reset_ctrl u_reset_ctrl (
    .clk_core            (clk_core),
    .clk_ni              (clk_ni),
    .clk_axi             (clk_axi),
    .rst_core_n          (rst_core_n),
    .rst_ni_n            (rst_ni_n),
    .rst_axi_n           (rst_axi_n),
    .test_mode           (test_mode),
    .rst_core_sync_n     (rst_core_sync_n),
    .rst_ni_sync_n       (rst_ni_sync_n),
    .rst_axi_sync_n      (rst_axi_sync_n),
    .ni_flush_pending    (ni_flush_pending),
    .ni_flush_ack        (ni_flush_ack),
    .ni_draining         (ni_draining),
    .flush_request_ni    (flush_request_ni),
    .part_sts_idle       (part_sts_idle),
    .part_sts_return_idle(part_sts_return_idle),
    .steer_idle          (steer_idle),
    .link_up             (link_up),
    .fifo_clear          (fifo_clear),
    .free_all            (free_all),
    .cfg_replay          (cfg_replay),
    .evt_ni_reset        (evt_ni_reset),
    .axi_run_core        (axi_run_core),
    .status              (status)
  );

  // list path
  rge_list_arbiter u_list_arbiter (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .link_up          (link_up),
    .free_all         (free_all),
    .part_lst_valid   (part_lst_valid),
    .part_lst_data    (part_lst_data),
    .part_lst_bucket  (part_lst_bucket),
    .part_lst_half    (part_lst_half),
    .part_lst_flit    (part_lst_flit),
    .part_lst_count   (part_lst_count),
    .part_lst_last    (part_lst_last),
    .part_lst_urgent  (part_lst_urgent),
    .part_lst_ready   (part_lst_ready),
    .fifo_used        (out_used),
    .fifo_valid       (arbiter_fifo_valid),
    .fifo_data        (arbiter_fifo_data),
    .table_write_valid(table_write_valid),
    .table_write_id   (table_write_id),
    .table_write_count(table_write_count),
    .release_valid    (release_valid),
    .release_id       (release_id),
    .outstanding      (outstanding),
    .evt_list_sent    (evt_list_sent)
  );

  rge_async_fifo #(
    .WIDTH(149)
  ) u_fifo_out (
    .write_clk       (clk_core),
    .write_rst_n     (rst_core_sync_n),
    .write_clear     (fifo_clear),
    .write_valid     (arbiter_fifo_valid),
    .write_data      (arbiter_fifo_data),
    .write_used      (out_used),
    .ram_write_enable(out_ram_we),
    .ram_write_addr  (out_ram_waddr),
    .ram_write_data  (out_ram_wdata[148:0]),
    .read_clk        (clk_ni),
    .read_rst_n      (rst_ni_sync_n),
    .read_clear      (out_read_clear),
    .read_enable     (out_read_enable),
    .read_pop        (out_read_pop),
    .read_valid      (out_read_valid),
    .read_data       (out_read_data),
    .ram_read_enable (out_ram_re),
    .ram_read_addr   (out_ram_raddr),
    .ram_read_data   (out_ram_rdata[148:0])
  );

  assign out_ram_wdata[191:149] = '0;

  rge_fifo_ram_64x64 u_fifo_ram0 (
    .wclk (clk_core),
    .we   (out_ram_we),
    .waddr(out_ram_waddr),
    .wdata(out_ram_wdata[63:0]),
    .rclk (clk_ni),
    .re   (out_ram_re),
    .raddr(out_ram_raddr),
    .rdata(out_ram_rdata[63:0])
  );

  rge_fifo_ram_64x64 u_fifo_ram1 (
    .wclk (clk_core),
    .we   (out_ram_we),
    .waddr(out_ram_waddr),
    .wdata(out_ram_wdata[127:64]),
    .rclk (clk_ni),
    .re   (out_ram_re),
    .raddr(out_ram_raddr),
    .rdata(out_ram_rdata[127:64])
  );

  rge_fifo_ram_64x64 u_fifo_ram2 (
    .wclk (clk_core),
    .we   (out_ram_we),
    .waddr(out_ram_waddr),
    .wdata(out_ram_wdata[191:128]),
    .rclk (clk_ni),
    .re   (out_ram_re),
    .raddr(out_ram_raddr),
    .rdata(out_ram_rdata[191:128])
  );

  // value path
  rge_async_fifo #(
    .WIDTH(266)
  ) u_fifo_in (
    .write_clk       (clk_ni),
    .write_rst_n     (rst_ni_sync_n),
    .write_clear     (in_write_clear),
    .write_valid     (in_write_valid),
    .write_data      (in_write_data),
    .write_used      (in_used),
    .ram_write_enable(in_ram_we),
    .ram_write_addr  (in_ram_waddr),
    .ram_write_data  (in_ram_wdata[265:0]),
    .read_clk        (clk_core),
    .read_rst_n      (rst_core_sync_n),
    .read_clear      (fifo_clear),
    .read_enable     (link_up),
    .read_pop        (in_read_pop),
    .read_valid      (in_read_valid),
    .read_data       (in_read_data),
    .ram_read_enable (in_ram_re),
    .ram_read_addr   (in_ram_raddr),
    .ram_read_data   (in_ram_rdata[265:0])
  );

  assign in_ram_wdata[319:266] = '0;

  rge_fifo_ram_64x64 u_fifo_ram3 (
    .wclk (clk_ni),
    .we   (in_ram_we),
    .waddr(in_ram_waddr),
    .wdata(in_ram_wdata[63:0]),
    .rclk (clk_core),
    .re   (in_ram_re),
    .raddr(in_ram_raddr),
    .rdata(in_ram_rdata[63:0])
  );

  rge_fifo_ram_64x64 u_fifo_ram4 (
    .wclk (clk_ni),
    .we   (in_ram_we),
    .waddr(in_ram_waddr),
    .wdata(in_ram_wdata[127:64]),
    .rclk (clk_core),
    .re   (in_ram_re),
    .raddr(in_ram_raddr),
    .rdata(in_ram_rdata[127:64])
  );

  rge_fifo_ram_64x64 u_fifo_ram5 (
    .wclk (clk_ni),
    .we   (in_ram_we),
    .waddr(in_ram_waddr),
    .wdata(in_ram_wdata[191:128]),
    .rclk (clk_core),
    .re   (in_ram_re),
    .raddr(in_ram_raddr),
    .rdata(in_ram_rdata[191:128])
  );

  rge_fifo_ram_64x64 u_fifo_ram6 (
    .wclk (clk_ni),
    .we   (in_ram_we),
    .waddr(in_ram_waddr),
    .wdata(in_ram_wdata[255:192]),
    .rclk (clk_core),
    .re   (in_ram_re),
    .raddr(in_ram_raddr),
    .rdata(in_ram_rdata[255:192])
  );

  rge_fifo_ram_64x64 u_fifo_ram7 (
    .wclk (clk_ni),
    .we   (in_ram_we),
    .waddr(in_ram_waddr),
    .wdata(in_ram_wdata[319:256]),
    .rclk (clk_core),
    .re   (in_ram_re),
    .raddr(in_ram_raddr),
    .rdata(in_ram_rdata[319:256])
  );

  rge_value_steer u_value_steer (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .link_up          (link_up),
    .fifo_valid       (in_read_valid),
    .fifo_data        (in_read_data),
    .fifo_pop         (in_read_pop),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata),
    .table_write_valid(table_write_valid),
    .table_write_id   (table_write_id),
    .table_write_count(table_write_count),
    .outstanding      (outstanding),
    .val_valid        (part_val_valid),
    .val_data         (val_data),
    .val_bucket       (val_bucket),
    .val_half         (val_half),
    .val_flit         (val_flit),
    .val_count        (val_count),
    .val_list_id      (val_list_id),
    .part_val_credit  (part_val_credit),
    .part_rel_valid   (part_rel_valid),
    .part_rel_list_id (part_rel_list_id),
    .release_valid    (release_valid),
    .release_id       (release_id),
    .idle             (steer_idle),
    .evt_steered      (evt_steered),
    .evt_stale        (evt_stale)
  );

  rge_sram_256x32 u_list_table (
    .clk  (clk_core),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // network side
  rge_ni_port u_ni_port (
    .clk            (clk_ni),
    .rst_n          (rst_ni_sync_n),
    .ni_engine_id   (ni_engine_id),
    .ni_lst_valid   (ni_lst_valid),
    .ni_lst_ready   (ni_lst_ready),
    .ni_lst_data    (ni_lst_data),
    .ni_lst_hdr     (ni_lst_hdr),
    .ni_val_valid   (ni_val_valid),
    .ni_val_ready   (ni_val_ready),
    .ni_val_data    (ni_val_data),
    .ni_val_hdr     (ni_val_hdr),
    .out_fifo_valid (out_read_valid),
    .out_fifo_data  (out_read_data),
    .out_fifo_enable(out_read_enable),
    .out_fifo_pop   (out_read_pop),
    .out_fifo_clear (out_read_clear),
    .in_fifo_valid  (in_write_valid),
    .in_fifo_data   (in_write_data),
    .in_fifo_used   (in_used),
    .in_fifo_clear  (in_write_clear),
    .flush_request  (flush_request_ni),
    .flush_pending  (ni_flush_pending),
    .flush_ack      (ni_flush_ack),
    .draining       (ni_draining)
  );

  // registers
  rge_axil_regs u_axil_regs (
    .clk_axi           (clk_axi),
    .rst_axi_n         (rst_axi_sync_n),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .axi_run_core      (axi_run_core),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .part_evt_index    (part_evt_index),
    .part_evt_list     (part_evt_list),
    .part_evt_flit     (part_evt_flit),
    .part_evt_barrier  (part_evt_barrier),
    .part_evt_error    (part_evt_error),
    .part_evt_timeout  (part_evt_timeout),
    .part_evt_pressure (part_evt_pressure),
    .part_evt_duplicate(part_evt_duplicate),
    .evt_list_sent     (evt_list_sent),
    .evt_steered       (evt_steered),
    .evt_stale         (evt_stale),
    .evt_ni_reset      (evt_ni_reset),
    .status            (status),
    .cfg_timeout       (cfg_timeout),
    .cfg_pressure      (cfg_pressure)
  );

  // chains are stitched in layout, so the functional netlist leaves scan_out low
  assign scan_out = '0;

endmodule
