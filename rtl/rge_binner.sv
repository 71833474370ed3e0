module rge_binner #(
  parameter int NUM_BUCKETS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [15:0]                    now,
  input  logic                           idx_valid,
  output logic                           idx_ready,
  input  logic [$clog2(NUM_BUCKETS)-1:0] idx_bucket,
  input  logic [31:0]                    idx_offset,
  input  logic [9:0]                     idx_seq,
  output logic                           empty,
  input  logic                           close_valid,
  input  logic [$clog2(NUM_BUCKETS)-1:0] close_bucket,
  input  logic                           close_half,
  input  logic [1:0]                     close_reason,
  output logic                           closed_valid,
  output logic [$clog2(NUM_BUCKETS)-1:0] closed_bucket,
  output logic                           closed_half,
  output logic [1:0]                     closed_reason,
  input  logic [$clog2(NUM_BUCKETS)-1:0] scan_bucket,
  output logic                           scan_open,
  output logic                           scan_half,
  output logic                           scan_nonempty,
  output logic [15:0]                    scan_stamp,
  output logic [NUM_BUCKETS-1:0]         stamp_load,
  output logic [9:0]                     scan_first_seq,
  input  logic [$clog2(NUM_BUCKETS)-1:0] count_bucket,
  input  logic                           count_half,
  output logic [4:0]                     count_value,
  output logic [2*NUM_BUCKETS-1:0]       half_busy,
  input  logic                           release_valid,
  input  logic [$clog2(NUM_BUCKETS)-1:0] release_bucket,
  input  logic                           release_half,
  output logic                           word_valid,
  output logic                           word_half,
  output logic [7:0]                     word_addr,
  output logic [63:0]                    word_data,
  output logic                           tag_wr_valid,
  output logic                           tag_wr_sel,
  output logic [7:0]                     tag_wr_addr,
  output logic [31:0]                    tag_wr_data,
  input  logic [1:0]                     tag_hold,
  input  logic [$clog2(NUM_BUCKETS)-1:0] pad_bucket,
  input  logic                           pad_half,
  output logic [3:0]                     pad_count,
  output logic [9:0]                     pad_tag,
  output logic                           idle
);

  localparam int BW = $clog2(NUM_BUCKETS);

  localparam logic [1:0] REASON_FULL = 2'd0;

  // bucket state
  logic [NUM_BUCKETS-1:0][1:0][4:0] count;
  logic [NUM_BUCKETS-1:0][1:0]      busy;
  logic [NUM_BUCKETS-1:0]           open_half;
  logic [NUM_BUCKETS-1:0][31:0]     pair_offset;
  logic [NUM_BUCKETS-1:0][1:0][9:0] pair_tag;
  logic [NUM_BUCKETS-1:0][9:0]      open_tag;
  logic [NUM_BUCKETS-1:0][15:0]     stamp;
  logic [NUM_BUCKETS-1:0][9:0]      first_seq;

  logic [NUM_BUCKETS-1:0]           open;
  logic [NUM_BUCKETS-1:0][4:0]      open_count;
  logic [NUM_BUCKETS-1:0]           nonempty;
  logic [NUM_BUCKETS-1:0]           held;

  // an index writes a pair when the open half's count is odd, to tag macro count[1]; the return path holds that
  // write while the macro's tag write buffer is nearly full. A close writes no tag, so it is never held
  always_comb begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      open[b] = !busy[b][open_half[b]];
      open_count[b] = count[b][open_half[b]];
      open_tag[b] = pair_tag[b][open_half[b]];
      nonempty[b] = open_count[b] != 5'd0;
      held[b] = open_count[b][0] & tag_hold[open_count[b][1]];
    end
  end

  // index stage
  // the one-hot copy of the bucket keeps the open check and the count select to an and-or tree
  logic                   stage_valid;
  logic [NUM_BUCKETS-1:0] stage_onehot;
  logic [BW-1:0]          stage_bucket;
  logic [31:0]            stage_offset;
  logic [9:0]             stage_seq;
  logic                   stage_clk;
  logic                   stage_open;
  logic                   proceed;
  logic                   load;
  logic [NUM_BUCKETS-1:0] idx_onehot;

  assign stage_open = |(stage_onehot & open);
  assign proceed = stage_valid & stage_open & !(|(stage_onehot & held)) & !close_valid;
  assign idx_ready = !stage_valid | proceed;
  assign load = idx_valid & idx_ready;
  assign empty = !stage_valid;

  always_comb begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      idx_onehot[b] = idx_bucket == BW'(b);
    end
  end

  rge_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_onehot <= idx_onehot;
    stage_bucket <= idx_bucket;
    stage_offset <= idx_offset;
    stage_seq <= idx_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load | (stage_valid & !proceed);
    end
  end

  // close requests
  // a request is checked again here because the scan read its state three cycles ago
  logic [NUM_BUCKETS-1:0] close_onehot;
  logic [NUM_BUCKETS-1:0] close_match;
  logic                   close_hit;

  always_comb begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      close_onehot[b] = close_valid & (close_bucket == BW'(b));
      close_match[b] = close_onehot[b] & open[b] & nonempty[b] & (open_half[b] == close_half);
    end
  end

  assign close_hit = |close_match;

  // selected bucket
  logic [NUM_BUCKETS-1:0] select;
  logic [4:0]             select_count;
  logic                   select_half;
  logic [31:0]            select_offset;
  logic [9:0]             select_tag;

  assign select = close_valid ? close_onehot : stage_onehot;

  always_comb begin
    select_count = 5'd0;
    select_half = 1'b0;
    select_offset = 32'd0;
    select_tag = 10'd0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      select_count = select_count | ({5{select[b]}} & open_count[b]);
      select_half = select_half | (select[b] & open_half[b]);
      select_offset = select_offset | ({32{select[b]}} & pair_offset[b]);
      select_tag = select_tag | ({10{select[b]}} & open_tag[b]);
    end
  end

  // per-bucket updates
  logic [NUM_BUCKETS-1:0]           hit;
  logic [NUM_BUCKETS-1:0]           full_close;
  logic [NUM_BUCKETS-1:0]           pair_load;
  logic [NUM_BUCKETS-1:0]           first_load;
  logic [NUM_BUCKETS-1:0][1:0][4:0] count_next;
  logic [NUM_BUCKETS-1:0][1:0]      busy_next;
  logic [NUM_BUCKETS-1:0]           open_half_next;

  always_comb begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      hit[b] = proceed & stage_onehot[b];
      full_close[b] = hit[b] & (open_count[b] == 5'd15);
      pair_load[b] = hit[b] & !open_count[b][0];
      first_load[b] = hit[b] & !nonempty[b];
      for (int h = 0; h < 2; h++) begin
        busy_next[b][h] = busy[b][h];
        count_next[b][h] = count[b][h];
        if ((full_close[b] | close_match[b]) & (open_half[b] == 1'(h))) begin
          busy_next[b][h] = 1'b1;
        end
        if (hit[b] & (open_half[b] == 1'(h))) begin
          count_next[b][h] = count[b][h] + 5'd1;
        end
        if (release_valid & (release_bucket == BW'(b)) & (release_half == 1'(h))) begin
          busy_next[b][h] = 1'b0;
          count_next[b][h] = 5'd0;
        end
      end
      // the open half moves only when it is busy and the other half is free
      open_half_next[b] = open_half[b];
      if (busy_next[b][open_half[b]] & !busy_next[b][!open_half[b]]) begin
        open_half_next[b] = !open_half[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      busy <= '0;
      open_half <= '0;
    end else begin
      count <= count_next;
      busy <= busy_next;
      open_half <= open_half_next;
    end
  end

  // pair and first-entry registers
  // the pair tag register is kept per half: after a close with an odd count it holds the half's last tag until the
  // half is released, and the return path takes that tag from here instead of from a tag macro
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket
    logic        pair_clk;
    logic        first_clk;
    logic [31:0] offset_q;
    logic [15:0] stamp_q;
    logic [9:0]  first_q;

    rge_clock_gate u_pair_gate (
      .clk        (clk),
      .enable     (pair_load[b]),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       tag_clk;
      logic [9:0] tag_q;

      rge_clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (pair_load[b] & (open_half[b] == 1'(h))),
        .test_enable(scan_en),
        .gated_clk  (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= stage_seq;
      end

      assign pair_tag[b][h] = tag_q;
    end

    rge_clock_gate u_first_gate (
      .clk        (clk),
      .enable     (first_load[b]),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    always_ff @(posedge pair_clk) begin
      offset_q <= stage_offset;
    end

    always_ff @(posedge first_clk) begin
      stamp_q <= now;
      first_q <= stage_seq;
    end

    assign pair_offset[b] = offset_q;
    assign stamp[b] = stamp_q;
    assign first_seq[b] = first_q;
  end

  // macro write stage
  // an odd close writes its last offset to the bucket macro with a zero partner, so the pair offset register is free
  // again; its last tag stays in the half's pair tag register, and no tag write is made
  logic          write;
  logic          tag_write;
  logic          write_clk;
  logic [BW-1:0] write_bucket;

  assign write = (proceed | close_hit) & select_count[0];
  assign tag_write = proceed & select_count[0];
  assign write_bucket = close_valid ? close_bucket : stage_bucket;

  rge_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      tag_wr_valid <= 1'b0;
    end else begin
      word_valid <= write;
      tag_wr_valid <= tag_write;
    end
  end

  always_ff @(posedge write_clk) begin
    word_half <= select_half;
    word_addr <= 8'({write_bucket, select_count[3:1]});
    word_data <= {close_valid ? 32'd0 : stage_offset, select_offset};
    tag_wr_sel <= select_count[1];
    tag_wr_addr <= 8'({write_bucket, select_half, select_count[3:2]});
    tag_wr_data <= {6'd0, stage_seq, 6'd0, select_tag};
  end

  // close events
  assign closed_valid = close_hit | (|full_close);
  assign closed_bucket = write_bucket;
  assign closed_half = select_half;
  assign closed_reason = close_valid ? close_reason : REASON_FULL;

  // read ports
  assign scan_open = open[scan_bucket];
  assign scan_half = open_half[scan_bucket];
  assign scan_nonempty = nonempty[scan_bucket];
  assign scan_stamp = stamp[scan_bucket];
  assign stamp_load = first_load;
  assign scan_first_seq = first_seq[scan_bucket];
  assign count_value = count[count_bucket][count_half];
  assign half_busy = busy;
  assign pad_count = count[pad_bucket][pad_half][3:0];
  assign pad_tag = pair_tag[pad_bucket][pad_half];

  assign idle = !stage_valid & !(|busy) & !(|(open & nonempty));

  // checks
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_check
    a_count_limit: assert property (@(posedge clk) disable iff (!rst_n) (count[b][0] <= 5'd16) && (count[b][1] <= 5'd16));
    a_full_closed: assert property (@(posedge clk) disable iff (!rst_n) ((count[b][0] != 5'd16) || busy[b][0]) && ((count[b][1] != 5'd16) || busy[b][1]));
    a_busy_frozen: assert property (@(posedge clk) disable iff (!rst_n) (release_valid && (release_bucket == BW'(b))) || ((!busy[b][0] || (count_next[b][0] == count[b][0])) && (!busy[b][1] || (count_next[b][1] == count[b][1]))));
    a_open_written: assert property (@(posedge clk) disable iff (!rst_n) !(hit[b] && busy[b][open_half[b]]));
  end

  a_one_source: assert property (@(posedge clk) disable iff (!rst_n) !(proceed && close_valid));

endmodule
