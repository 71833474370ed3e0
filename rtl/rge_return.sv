module rge_return #(
  parameter int NUM_BUCKETS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           val_valid,
  input  logic [255:0]                   val_data,
  input  logic [$clog2(NUM_BUCKETS)-1:0] val_bucket,
  input  logic                           val_half,
  input  logic [1:0]                     val_flit,
  input  logic [4:0]                     val_count,
  input  logic [7:0]                     val_list_id,
  output logic                           val_credit,
  input  logic                           tag_wr_valid,
  input  logic                           tag_wr_sel,
  input  logic [7:0]                     tag_wr_addr,
  input  logic [31:0]                    tag_wr_data,
  output logic [1:0]                     tag_hold,
  output logic [$clog2(NUM_BUCKETS)-1:0] pad_bucket,
  output logic                           pad_half,
  input  logic [3:0]                     pad_count,
  input  logic [9:0]                     pad_tag,
  output logic [1:0]                     tag_ce,
  output logic [1:0]                     tag_we,
  output logic [1:0][7:0]                tag_addr,
  output logic [1:0][31:0]               tag_wdata,
  input  logic [1:0][31:0]               tag_rdata,
  input  logic                           ship_valid,
  input  logic [$clog2(NUM_BUCKETS)-1:0] ship_bucket,
  input  logic                           ship_half,
  input  logic                           ship_replay,
  output logic                           release_valid,
  output logic [$clog2(NUM_BUCKETS)-1:0] release_bucket,
  output logic                           release_half,
  output logic                           rel_valid,
  output logic [7:0]                     rel_list_id,
  output logic [3:0]                     lane_valid,
  output logic [3:0][9:0]                lane_seq,
  output logic [3:0][63:0]               lane_data,
  input  logic [3:0]                     lane_taken,
  input  logic [3:0]                     write_queue_valid,
  input  logic [10:0]                    head_count,
  input  logic                           rsp_valid,
  output logic                           evt_flit,
  output logic                           evt_duplicate,
  output logic                           sts_return_idle
);

  localparam int BUCKET_BITS = $clog2(NUM_BUCKETS);
  localparam int HALVES = 2 * NUM_BUCKETS;

  logic [3:0]                  entry_load;
  logic [3:0]                  entry_clk;
  logic [3:0][255:0]           entry_data;
  logic [3:0][BUCKET_BITS-1:0] entry_bucket;
  logic [3:0]                  entry_half;
  logic [3:0][1:0]             entry_flit;
  logic [3:0][4:0]             entry_count;
  logic [3:0][7:0]             entry_list_id;
  logic [2:0]                  write_ptr;
  logic [2:0]                  read_ptr;
  logic [2:0]                  free_ptr;

  logic [BUCKET_BITS-1:0]      flit_bucket;
  logic                        flit_half;
  logic [1:0]                  flit_index;
  logic [4:0]                  flit_count;
  logic [7:0]                  flit_list_id;
  logic [2:0]                  next_ptr;
  logic [BUCKET_BITS:0]        flit_slot;
  logic [BUCKET_BITS:0]        ship_slot;
  logic [7:0]                  read_row;
  logic [3:0]                  flit_bit;
  logic [3:0]                  needed;
  logic [3:0]                  lanes_in_list;
  logic [HALVES-1:0][3:0]      received;
  logic [HALVES-1:0][3:0]      arrived;
  logic [HALVES-1:0][3:0]      received_next;
  logic [HALVES-1:0][3:0]      arrived_next;
  logic [3:0]                  received_old;
  logic [3:0]                  arrived_old;
  logic [3:0]                  arrived_new;
  logic                        duplicate;
  logic                        release_now;

  logic [1:0]                  buffer_push;
  logic [1:0]                  buffer_write;
  logic [1:0][2:0]             buffer_count_next;
  logic [1:0][1:0]             buffer_head;
  logic [1:0][2:0]             buffer_count;
  logic [1:0][3:0]             buffer_load;
  logic [1:0][3:0]             buffer_clk;
  logic [1:0][3:0][7:0]        buffer_addr;
  logic [1:0][3:0][31:0]       buffer_data;

  logic                        flit_waiting;
  logic                        stage_space;
  logic                        issue;
  logic                        read_valid;
  logic [3:0]                  read_lanes;
  logic                        read_duplicate;
  logic [3:0]                  read_keep;
  logic [3:0][9:0]             tag_seq;
  logic                        pad_here;
  logic                        pad_valid;
  logic                        pad_macro;
  logic [9:0]                  pad_seq;
  logic                        hold_valid;
  logic                        hold_load;
  logic                        hold_clk;
  logic [3:0][9:0]             hold_seq;
  logic [3:0]                  hold_lanes;
  logic                        scatter_valid;
  logic                        scatter_load;
  logic                        scatter_clk;
  logic [3:0][9:0]             scatter_seq;
  logic [3:0]                  scatter_pending;
  logic                        scatter_done;
  logic                        scatter_free;

  logic                        arrive_idle;
  logic                        read_hits_buffer;
  logic [3:0]                  head_lane;
  logic                        head_offer;

  // value queue
  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign entry_load[k] = val_valid && write_ptr[1:0] == 2'(k);

    rge_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    logic [255:0]           data;
    logic [BUCKET_BITS-1:0] bucket;
    logic                   half;
    logic [1:0]             flit;
    logic [4:0]             count;
    logic [7:0]             list_id;

    always_ff @(posedge entry_clk[k]) begin
      data <= val_data;
      bucket <= val_bucket;
      half <= val_half;
      flit <= val_flit;
      count <= val_count;
      list_id <= val_list_id;
    end

    assign entry_data[k] = data;
    assign entry_bucket[k] = bucket;
    assign entry_half[k] = half;
    assign entry_flit[k] = flit;
    assign entry_count[k] = count;
    assign entry_list_id[k] = list_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      free_ptr <= '0;
      val_credit <= 1'b0;
      evt_flit <= 1'b0;
    end else begin
      if (val_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (scatter_done) begin
        free_ptr <= free_ptr + 3'd1;
      end
      val_credit <= scatter_done;
      evt_flit <= val_valid;
    end
  end

  // header of the oldest flit not yet read, kept in a register to shorten the mask lookup
  assign next_ptr = read_ptr + 3'd1;

  always_ff @(posedge clk) begin
    if (issue && next_ptr != write_ptr) begin
      flit_bucket <= entry_bucket[next_ptr[1:0]];
      flit_half <= entry_half[next_ptr[1:0]];
      flit_index <= entry_flit[next_ptr[1:0]];
      flit_count <= entry_count[next_ptr[1:0]];
      flit_list_id <= entry_list_id[next_ptr[1:0]];
    end else if (issue || read_ptr == write_ptr) begin
      flit_bucket <= val_bucket;
      flit_half <= val_half;
      flit_index <= val_flit;
      flit_count <= val_count;
      flit_list_id <= val_list_id;
    end
  end

  assign flit_slot = {flit_bucket, flit_half};
  assign ship_slot = {ship_bucket, ship_half};
  assign read_row = 8'({flit_bucket, flit_half, flit_index});
  assign flit_bit = 4'b0001 << flit_index;
  assign needed = {flit_count > 5'd12, flit_count > 5'd8, flit_count > 5'd4, 1'b1};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lanes_in_list[i] = {1'b0, flit_index, 2'(i)} < flit_count;
    end
  end

  // received and arrived-since-shipment masks
  assign received_old = received[flit_slot];
  assign arrived_old = arrived[flit_slot];
  assign arrived_new = arrived_old | flit_bit;
  assign duplicate = |(received_old & flit_bit);
  assign release_now = issue && !(|(arrived_old & flit_bit)) && (arrived_new & needed) == needed;

  always_comb begin
    for (int k = 0; k < HALVES; k++) begin
      received_next[k] = received[k];
      arrived_next[k] = arrived[k];
      if (ship_valid && ship_slot == (BUCKET_BITS + 1)'(k)) begin
        arrived_next[k] = 4'd0;
        if (!ship_replay) begin
          received_next[k] = 4'd0;
        end
      end
      if (issue && flit_slot == (BUCKET_BITS + 1)'(k)) begin
        received_next[k] = received_next[k] | flit_bit;
        arrived_next[k] = arrived_next[k] | flit_bit;
      end
    end
  end

  // masks need no reset because every first shipment clears them
  always_ff @(posedge clk) begin
    received <= received_next;
    arrived <= arrived_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      rel_valid <= 1'b0;
      evt_duplicate <= 1'b0;
    end else begin
      release_valid <= release_now;
      rel_valid <= release_now;
      evt_duplicate <= issue && duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      release_bucket <= flit_bucket;
      release_half <= flit_half;
      rel_list_id <= flit_list_id;
    end
  end

  // tag write buffers, four entries per macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      buffer_push[m] = tag_wr_valid && tag_wr_sel == 1'(m);
      buffer_count_next[m] = buffer_count[m] + 3'(buffer_push[m]) - 3'(buffer_write[m]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign buffer_load[m][k] = buffer_push[m] && buffer_head[m] + buffer_count[m][1:0] == 2'(k);

      rge_clock_gate u_buffer_gate (
        .clk        (clk),
        .enable     (buffer_load[m][k]),
        .test_enable(scan_en),
        .gated_clk  (buffer_clk[m][k])
      );

      logic [7:0]  addr;
      logic [31:0] data;

      always_ff @(posedge buffer_clk[m][k]) begin
        addr <= tag_wr_addr;
        data <= tag_wr_data;
      end

      assign buffer_addr[m][k] = addr;
      assign buffer_data[m][k] = data;
    end
  end

  // a buffer with three or more entries holds the binner's next write to its macro: that write reaches the buffer
  // one cycle after the binner takes it, so a held buffer never overflows, whatever the tag reads do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
      tag_hold <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (buffer_write[m]) begin
          buffer_head[m] <= buffer_head[m] + 2'd1;
        end
        buffer_count[m] <= buffer_count_next[m];
        tag_hold[m] <= buffer_count_next[m] >= 3'd3;
      end
    end
  end

  // tag read ahead of buffered writes, always
  assign flit_waiting = read_ptr != write_ptr;
  assign stage_space = 2'(read_valid) + 2'(hold_valid) + 2'(scatter_valid) <= 2'd1;
  assign issue = flit_waiting && stage_space;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      buffer_write[m] = buffer_count[m] != 3'd0 && !issue;
      tag_ce[m] = issue || buffer_write[m];
      tag_we[m] = buffer_write[m];
      tag_addr[m] = buffer_write[m] ? buffer_addr[m][buffer_head[m]] : read_row;
      tag_wdata[m] = buffer_data[m][buffer_head[m]];
    end
  end

  // a half closed with an odd count keeps its last tag in the binner's pair tag register, entry count - 1, which is
  // the even lane of tag macro count[1] in flit count[3:2]; its odd lane is padding and reads as 0
  assign pad_bucket = flit_bucket;
  assign pad_half = flit_half;
  assign pad_here = pad_count[0] && pad_count[3:2] == flit_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
    end else if (issue) begin
      pad_valid <= pad_here;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pad_macro <= pad_count[1];
      pad_seq <= pad_tag;
    end
  end

  // ram0 holds lanes 0 and 1, ram1 lanes 2 and 3, each tag in 16 bits
  assign tag_seq[0] = pad_valid && !pad_macro ? pad_seq : tag_rdata[0][9:0];
  assign tag_seq[1] = pad_valid && !pad_macro ? 10'd0 : tag_rdata[0][25:16];
  assign tag_seq[2] = pad_valid && pad_macro ? pad_seq : tag_rdata[1][9:0];
  assign tag_seq[3] = pad_valid && pad_macro ? 10'd0 : tag_rdata[1][25:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_lanes <= lanes_in_list;
      read_duplicate <= duplicate;
    end
  end

  assign read_keep = read_duplicate ? 4'd0 : read_lanes;

  // tag data goes to the scatter register, or waits in the hold register while the scatter is busy
  assign scatter_done = scatter_valid && (scatter_pending & ~lane_taken) == 4'd0;
  assign scatter_free = !scatter_valid || scatter_done;
  assign scatter_load = scatter_free && (hold_valid || read_valid);
  assign hold_load = read_valid && (hold_valid || !scatter_free);

  rge_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_seq <= tag_seq;
    hold_lanes <= read_keep;
  end

  rge_clock_gate u_scatter_gate (
    .clk        (clk),
    .enable     (scatter_load),
    .test_enable(scan_en),
    .gated_clk  (scatter_clk)
  );

  always_ff @(posedge scatter_clk) begin
    scatter_seq <= hold_valid ? hold_seq : tag_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      scatter_valid <= 1'b0;
      scatter_pending <= 4'd0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !scatter_free);
      if (scatter_load) begin
        scatter_valid <= 1'b1;
        scatter_pending <= hold_valid ? hold_lanes : read_keep;
      end else if (scatter_free) begin
        scatter_valid <= 1'b0;
        scatter_pending <= 4'd0;
      end else begin
        scatter_pending <= scatter_pending & ~lane_taken;
      end
    end
  end

  assign lane_valid = scatter_pending;
  assign lane_seq = scatter_seq;
  assign lane_data = entry_data[free_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_return_idle <= 1'b1;
    end else begin
      sts_return_idle <= !val_valid && write_ptr == free_ptr && write_queue_valid == 4'd0;
    end
  end

  // checks
  assign arrive_idle = val_valid && write_ptr == free_ptr;

  always_comb begin
    read_hits_buffer = 1'b0;
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < buffer_count[m] && buffer_addr[m][buffer_head[m] + 2'(k)] == read_row) begin
          read_hits_buffer = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_lane[i] = scatter_pending[i] && scatter_seq[i] == head_count[9:0] && !write_queue_valid[scatter_seq[i][1:0]];
      for (int j = 0; j < i; j++) begin
        head_lane[i] = head_lane[i] && !(scatter_pending[j] && scatter_seq[j][1:0] == scatter_seq[i][1:0]);
      end
    end
  end

  assign head_offer = |head_lane && !rsp_valid;

  a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(val_valid && write_ptr == {!free_ptr[2], free_ptr[1:0]}));

  a_buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(buffer_push[0] && buffer_count[0] == 3'd4 && !buffer_write[0]) && !(buffer_push[1] && buffer_count[1] == 3'd4 && !buffer_write[1]));

  a_hold_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && hold_valid && !scatter_free));

  a_tag_read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && read_hits_buffer));

  a_tag_format: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && (read_keep[0] && !(pad_valid && !pad_macro) && tag_rdata[0][15:10] != 6'd0 || read_keep[1] && !(pad_valid && !pad_macro) && tag_rdata[0][31:26] != 6'd0
      || read_keep[2] && !(pad_valid && pad_macro) && tag_rdata[1][15:10] != 6'd0 || read_keep[3] && !(pad_valid && pad_macro) && tag_rdata[1][31:26] != 6'd0)));

  a_release_mask_full: assert property (@(posedge clk) disable iff (!rst_n)
    !release_now || ((arrived_new & needed) == needed && ((received_old | flit_bit) & needed) == needed));

`ifndef SYNTHESIS
  // cycles since reset, for the checks below
  // $past reaches back into the cycles before a reset, which disable iff does not mask
  logic [3:0] reset_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 4'd15) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  // a flit that meets an idle return path is in the scatter stage three cycles later, whatever the tag writes do
  a_tag_read_on_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(reset_age >= 4'd3 && $past(arrive_idle, 3) === 1'b1 && !scatter_valid));

  // a head-of-order value that meets an idle return path, an empty bank queue and an idle response
  // register must be on rsp_data by the eighth cycle after the pins
  a_head_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !(reset_age >= 4'd8 && $past(arrive_idle, 8) === 1'b1 && $past(head_offer, 5) && $past(head_count, 5) == $past(head_count, 6)
      && !(rsp_valid || $past(rsp_valid, 1) || $past(rsp_valid, 2) || $past(rsp_valid, 3) || $past(rsp_valid, 4))));

  a_head_latency_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    !(reset_age >= 4'd8 && $past(arrive_idle, 8) === 1'b1 && $past(head_offer, 4) && $past(head_count, 4) == $past(head_count, 5)
      && !(rsp_valid || $past(rsp_valid, 1) || $past(rsp_valid, 2) || $past(rsp_valid, 3))));
`endif

endmodule
