module rge_partition #(
  parameter int NUM_BUCKETS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [63:0]                    req_addr,
  input  logic                           req_barrier,
  output logic                           rsp_valid,
  input  logic                           rsp_ready,
  output logic [63:0]                    rsp_data,
  output logic                           rsp_error,
  output logic                           lst_valid,
  input  logic                           lst_ready,
  output logic [127:0]                   lst_data,
  output logic [$clog2(NUM_BUCKETS)-1:0] lst_bucket,
  output logic                           lst_half,
  output logic [1:0]                     lst_flit,
  output logic [4:0]                     lst_count,
  output logic                           lst_last,
  output logic                           lst_urgent,
  input  logic                           val_valid,
  input  logic [255:0]                   val_data,
  input  logic [$clog2(NUM_BUCKETS)-1:0] val_bucket,
  input  logic                           val_half,
  input  logic [1:0]                     val_flit,
  input  logic [4:0]                     val_count,
  input  logic [7:0]                     val_list_id,
  output logic                           val_credit,
  output logic                           rel_valid,
  output logic [7:0]                     rel_list_id,
  input  logic [15:0]                    cfg_timeout,
  input  logic [9:0]                     cfg_pressure,
  input  logic                           cfg_replay,
  output logic                           evt_index,
  output logic                           evt_list,
  output logic                           evt_flit,
  output logic                           evt_barrier,
  output logic                           evt_error,
  output logic                           evt_timeout,
  output logic                           evt_pressure,
  output logic                           evt_duplicate,
  output logic                           sts_idle,
  output logic                           sts_return_idle,
  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // test_mode only acts in the reset synchronizers of the top
  input  logic                           test_mode,
  // chains are stitched after placement
  input  logic [3:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                     scan_out
);

  localparam int BW = $clog2(NUM_BUCKETS);

  assign scan_out = 4'd0;

  // port registers
  logic        rst_q;
  logic        ingress_ready;
  logic        response_valid;
  logic [15:0] cfg_timeout_q;
  logic [9:0]  cfg_pressure_q;
  logic        cfg_replay_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    cfg_timeout_q <= cfg_timeout;
    cfg_pressure_q <= cfg_pressure;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_replay_q <= 1'b0;
    end else begin
      cfg_replay_q <= cfg_replay;
    end
  end

  // the port closes one edge after the reset reaches the partition, so no transfer meets logic in reset
  assign req_ready = ingress_ready & rst_q;
  assign rsp_valid = response_valid & rst_q;

  // front to back
  logic          alloc_valid;
  logic [9:0]    alloc_seq;
  logic [1:0]    alloc_kind;
  logic [10:0]   head_count;
  logic          special_full;
  logic          tag_wr_valid;
  logic          tag_wr_sel;
  logic [7:0]    tag_wr_addr;
  logic [31:0]   tag_wr_data;
  logic [1:0]    tag_hold;
  logic [BW-1:0] pad_bucket;
  logic          pad_half;
  logic [3:0]    pad_count;
  logic [9:0]    pad_tag;
  logic          ship_valid;
  logic [BW-1:0] ship_bucket;
  logic          ship_half;
  logic          ship_replay;
  logic          release_valid;
  logic [BW-1:0] release_bucket;
  logic          release_half;

  // ingress to binner
  logic          idx_valid;
  logic          idx_ready;
  logic [BW-1:0] idx_bucket;
  logic [31:0]   idx_offset;
  logic [9:0]    idx_seq;
  logic          binner_empty;
  logic          ingress_idle;

  // ingress to shipper
  logic          barrier_start;
  logic          sweep_busy;
  logic          pressure;

  // shipper and binner
  logic [15:0]                    now;
  logic [BW-1:0]                  scan_bucket;
  logic                           scan_open;
  logic                           scan_half;
  logic                           scan_nonempty;
  logic [15:0]                    scan_stamp;
  logic [NUM_BUCKETS-1:0]         stamp_load;
  logic [9:0]                     scan_first_seq;
  logic                           close_valid;
  logic [BW-1:0]                  close_bucket;
  logic                           close_half;
  logic [1:0]                     close_reason;
  logic                           closed_valid;
  logic [BW-1:0]                  closed_bucket;
  logic                           closed_half;
  logic [1:0]                     closed_reason;
  logic [BW-1:0]                  count_bucket;
  logic                           count_half;
  logic [4:0]                     count_value;
  logic [2*NUM_BUCKETS-1:0]       half_busy;
  logic                           word_valid;
  logic                           word_half;
  logic [7:0]                     word_addr;
  logic [63:0]                    word_data;
  logic                           binner_idle;

  // bucket macros
  logic [1:0]       bucket_ce;
  logic [1:0]       bucket_we;
  logic [1:0][7:0]  bucket_addr;
  logic [1:0][63:0] bucket_wdata;
  logic [1:0][63:0] bucket_rdata;

  // return path
  logic [1:0]       tag_ce;
  logic [1:0]       tag_we;
  logic [1:0][7:0]  tag_addr;
  logic [1:0][31:0] tag_wdata;
  logic [1:0][31:0] tag_rdata;
  logic [3:0]       lane_valid;
  logic [3:0][9:0]  lane_seq;
  logic [3:0][63:0] lane_data;
  logic [3:0]       lane_taken;
  logic [3:0]       write_queue_valid;
  logic [3:0][7:0]  write_queue_row;
  logic [3:0][63:0] write_queue_data;
  logic [3:0]       bank_write;
  logic             drain_read;
  logic             drain_bypass;
  logic [9:0]       drain_slot;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  rge_ingress #(
    .NUM_BUCKETS(NUM_BUCKETS)
  ) u_ingress (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (ingress_ready),
    .req_addr     (req_addr),
    .req_barrier  (req_barrier),
    .cfg_pressure (cfg_pressure_q),
    .head_count   (head_count),
    .special_full (special_full),
    .alloc_valid  (alloc_valid),
    .alloc_seq    (alloc_seq),
    .alloc_kind   (alloc_kind),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_bucket   (idx_bucket),
    .idx_offset   (idx_offset),
    .idx_seq      (idx_seq),
    .binner_empty (binner_empty),
    .barrier_start(barrier_start),
    .sweep_busy   (sweep_busy),
    .pressure     (pressure),
    .evt_index    (evt_index),
    .evt_error    (evt_error),
    .evt_barrier  (evt_barrier),
    .idle         (ingress_idle)
  );

  rge_binner #(
    .NUM_BUCKETS(NUM_BUCKETS)
  ) u_binner (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .now           (now),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_bucket    (idx_bucket),
    .idx_offset    (idx_offset),
    .idx_seq       (idx_seq),
    .empty         (binner_empty),
    .close_valid   (close_valid),
    .close_bucket  (close_bucket),
    .close_half    (close_half),
    .close_reason  (close_reason),
    .closed_valid  (closed_valid),
    .closed_bucket (closed_bucket),
    .closed_half   (closed_half),
    .closed_reason (closed_reason),
    .scan_bucket   (scan_bucket),
    .scan_open     (scan_open),
    .scan_half     (scan_half),
    .scan_nonempty (scan_nonempty),
    .scan_stamp    (scan_stamp),
    .stamp_load    (stamp_load),
    .scan_first_seq(scan_first_seq),
    .count_bucket  (count_bucket),
    .count_half    (count_half),
    .count_value   (count_value),
    .half_busy     (half_busy),
    .release_valid (release_valid),
    .release_bucket(release_bucket),
    .release_half  (release_half),
    .word_valid    (word_valid),
    .word_half     (word_half),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .tag_wr_valid  (tag_wr_valid),
    .tag_wr_sel    (tag_wr_sel),
    .tag_wr_addr   (tag_wr_addr),
    .tag_wr_data   (tag_wr_data),
    .tag_hold      (tag_hold),
    .pad_bucket    (pad_bucket),
    .pad_half      (pad_half),
    .pad_count     (pad_count),
    .pad_tag       (pad_tag),
    .idle          (binner_idle)
  );

  rge_shipper #(
    .NUM_BUCKETS(NUM_BUCKETS)
  ) u_shipper (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .cfg_timeout   (cfg_timeout_q),
    .cfg_replay    (cfg_replay_q),
    .lst_valid     (lst_valid),
    .lst_ready     (lst_ready),
    .lst_data      (lst_data),
    .lst_bucket    (lst_bucket),
    .lst_half      (lst_half),
    .lst_flit      (lst_flit),
    .lst_count     (lst_count),
    .lst_last      (lst_last),
    .lst_urgent    (lst_urgent),
    .ship_valid    (ship_valid),
    .ship_bucket   (ship_bucket),
    .ship_half     (ship_half),
    .ship_replay   (ship_replay),
    .release_valid (release_valid),
    .release_bucket(release_bucket),
    .release_half  (release_half),
    .evt_list      (evt_list),
    .evt_timeout   (evt_timeout),
    .evt_pressure  (evt_pressure),
    .barrier_start (barrier_start),
    .sweep_busy    (sweep_busy),
    .pressure      (pressure),
    .head_seq      (head_count[9:0]),
    .now           (now),
    .scan_bucket   (scan_bucket),
    .scan_open     (scan_open),
    .scan_half     (scan_half),
    .scan_nonempty (scan_nonempty),
    .scan_stamp    (scan_stamp),
    .stamp_load    (stamp_load),
    .scan_first_seq(scan_first_seq),
    .close_valid   (close_valid),
    .close_bucket  (close_bucket),
    .close_half    (close_half),
    .close_reason  (close_reason),
    .closed_valid  (closed_valid),
    .closed_bucket (closed_bucket),
    .closed_half   (closed_half),
    .closed_reason (closed_reason),
    .count_bucket  (count_bucket),
    .count_half    (count_half),
    .count_value   (count_value),
    .half_busy     (half_busy),
    .word_valid    (word_valid),
    .word_half     (word_half),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .bucket_ce     (bucket_ce),
    .bucket_we     (bucket_we),
    .bucket_addr   (bucket_addr),
    .bucket_wdata  (bucket_wdata),
    .bucket_rdata  (bucket_rdata)
  );

  rge_return #(
    .NUM_BUCKETS(NUM_BUCKETS)
  ) u_return (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .val_valid        (val_valid),
    .val_data         (val_data),
    .val_bucket       (val_bucket),
    .val_half         (val_half),
    .val_flit         (val_flit),
    .val_count        (val_count),
    .val_list_id      (val_list_id),
    .val_credit       (val_credit),
    .tag_wr_valid     (tag_wr_valid),
    .tag_wr_sel       (tag_wr_sel),
    .tag_wr_addr      (tag_wr_addr),
    .tag_wr_data      (tag_wr_data),
    .tag_hold         (tag_hold),
    .pad_bucket       (pad_bucket),
    .pad_half         (pad_half),
    .pad_count        (pad_count),
    .pad_tag          (pad_tag),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .ship_valid       (ship_valid),
    .ship_bucket      (ship_bucket),
    .ship_half        (ship_half),
    .ship_replay      (ship_replay),
    .release_valid    (release_valid),
    .release_bucket   (release_bucket),
    .release_half     (release_half),
    .rel_valid        (rel_valid),
    .rel_list_id      (rel_list_id),
    .lane_valid       (lane_valid),
    .lane_seq         (lane_seq),
    .lane_data        (lane_data),
    .lane_taken       (lane_taken),
    .write_queue_valid(write_queue_valid),
    .head_count       (head_count),
    .rsp_valid        (response_valid),
    .evt_flit         (evt_flit),
    .evt_duplicate    (evt_duplicate),
    .sts_return_idle  (sts_return_idle)
  );

  rge_scatter u_scatter (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_seq         (lane_seq),
    .lane_data        (lane_data),
    .lane_taken       (lane_taken),
    .drain_read       (drain_read),
    .drain_bypass     (drain_bypass),
    .drain_slot       (drain_slot),
    .write_queue_valid(write_queue_valid),
    .write_queue_row  (write_queue_row),
    .write_queue_data (write_queue_data),
    .bank_write       (bank_write),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata)
  );

  rge_reorder u_reorder (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_seq        (alloc_seq),
    .alloc_kind       (alloc_kind),
    .head_count       (head_count),
    .special_full     (special_full),
    .write_queue_valid(write_queue_valid),
    .write_queue_row  (write_queue_row),
    .write_queue_data (write_queue_data),
    .bank_write       (bank_write),
    .drain_read       (drain_read),
    .drain_bypass     (drain_bypass),
    .drain_slot       (drain_slot),
    .bank_rdata       (bank_rdata),
    .rsp_valid        (response_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .rsp_error        (rsp_error)
  );

  // bucket macros
  rge_sram_256x64 u_bucket_ram0 (
    .clk  (clk),
    .ce   (bucket_ce[0]),
    .we   (bucket_we[0]),
    .addr (bucket_addr[0]),
    .wdata(bucket_wdata[0]),
    .rdata(bucket_rdata[0])
  );

  rge_sram_256x64 u_bucket_ram1 (
    .clk  (clk),
    .ce   (bucket_ce[1]),
    .we   (bucket_we[1]),
    .addr (bucket_addr[1]),
    .wdata(bucket_wdata[1]),
    .rdata(bucket_rdata[1])
  );

  // tag macros
  rge_sram_256x32 u_tag_ram0 (
    .clk  (clk),
    .ce   (tag_ce[0]),
    .we   (tag_we[0]),
    .addr (tag_addr[0]),
    .wdata(tag_wdata[0]),
    .rdata(tag_rdata[0])
  );

  rge_sram_256x32 u_tag_ram1 (
    .clk  (clk),
    .ce   (tag_ce[1]),
    .we   (tag_we[1]),
    .addr (tag_addr[1]),
    .wdata(tag_wdata[1]),
    .rdata(tag_rdata[1])
  );

  // value banks
  rge_sram_256x64 u_bank0 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  rge_sram_256x64 u_bank1 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  rge_sram_256x64 u_bank2 (
    .clk  (clk),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  rge_sram_256x64 u_bank3 (
    .clk  (clk),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= ingress_idle & binner_idle;
    end
  end

endmodule
