module rge_shipper #(
  parameter int NUM_BUCKETS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [15:0]                    cfg_timeout,
  input  logic                           cfg_replay,
  output logic                           lst_valid,
  input  logic                           lst_ready,
  output logic [127:0]                   lst_data,
  output logic [$clog2(NUM_BUCKETS)-1:0] lst_bucket,
  output logic                           lst_half,
  output logic [1:0]                     lst_flit,
  output logic [4:0]                     lst_count,
  output logic                           lst_last,
  output logic                           lst_urgent,
  output logic                           ship_valid,
  output logic [$clog2(NUM_BUCKETS)-1:0] ship_bucket,
  output logic                           ship_half,
  output logic                           ship_replay,
  input  logic                           release_valid,
  input  logic [$clog2(NUM_BUCKETS)-1:0] release_bucket,
  input  logic                           release_half,
  output logic                           evt_list,
  output logic                           evt_timeout,
  output logic                           evt_pressure,
  input  logic                           barrier_start,
  output logic                           sweep_busy,
  input  logic                           pressure,
  input  logic [9:0]                     head_seq,
  output logic [15:0]                    now,
  output logic [$clog2(NUM_BUCKETS)-1:0] scan_bucket,
  input  logic                           scan_open,
  input  logic                           scan_half,
  input  logic                           scan_nonempty,
  input  logic [15:0]                    scan_stamp,
  input  logic [NUM_BUCKETS-1:0]         stamp_load,
  input  logic [9:0]                     scan_first_seq,
  output logic                           close_valid,
  output logic [$clog2(NUM_BUCKETS)-1:0] close_bucket,
  output logic                           close_half,
  output logic [1:0]                     close_reason,
  input  logic                           closed_valid,
  input  logic [$clog2(NUM_BUCKETS)-1:0] closed_bucket,
  input  logic                           closed_half,
  input  logic [1:0]                     closed_reason,
  output logic [$clog2(NUM_BUCKETS)-1:0] count_bucket,
  output logic                           count_half,
  input  logic [4:0]                     count_value,
  input  logic [2*NUM_BUCKETS-1:0]       half_busy,
  input  logic                           word_valid,
  input  logic                           word_half,
  input  logic [7:0]                     word_addr,
  input  logic [63:0]                    word_data,
  output logic [1:0]                     bucket_ce,
  output logic [1:0]                     bucket_we,
  output logic [1:0][7:0]                bucket_addr,
  output logic [1:0][63:0]               bucket_wdata,
  input  logic [1:0][63:0]               bucket_rdata
);

  localparam int BW = $clog2(NUM_BUCKETS);
  localparam int HW = BW + 1;
  localparam int HALVES = 2 * NUM_BUCKETS;

  localparam logic [1:0] REASON_TIMEOUT = 2'd1;
  localparam logic [1:0] REASON_PRESSURE = 2'd2;
  localparam logic [1:0] REASON_BARRIER = 2'd3;

  // half states, meaningful while the binner holds the half busy
  localparam logic [1:0] HALF_QUEUED = 2'd0;
  localparam logic [1:0] HALF_SENT = 2'd1;
  localparam logic [1:0] HALF_MARKED = 2'd2;
  localparam logic [1:0] HALF_REQUEUED = 2'd3;

  localparam logic [1:0] OUT_IDLE = 2'd0;
  localparam logic [1:0] OUT_WAIT = 2'd1;
  localparam logic [1:0] OUT_SEND = 2'd2;

  // grant register
  logic grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= lst_ready;
    end
  end

  // cycle counter for ages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // bucket scan
  // one bucket a cycle, so a timeout is seen within NUM_BUCKETS cycles plus the pipeline
  logic [BW:0]   sweep_left;
  logic          s1_sweep;
  logic          s1_open;
  logic          s1_nonempty;
  logic          s1_half;
  logic [BW-1:0] s1_bucket;
  logic [15:0]   s1_stamp;
  logic          s1_stale;
  logic [9:0]    s1_first_seq;
  logic          s2_sweep;
  logic          s2_open;
  logic          s2_nonempty;
  logic          s2_half;
  logic          s2_head;
  logic [BW-1:0] s2_bucket;
  logic [15:0]   s2_age;
  logic          s2_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_bucket <= '0;
      sweep_left <= '0;
      s1_sweep <= 1'b0;
      s1_open <= 1'b0;
      s2_sweep <= 1'b0;
      s2_open <= 1'b0;
    end else begin
      if (scan_bucket == BW'(NUM_BUCKETS - 1)) begin
        scan_bucket <= '0;
      end else begin
        scan_bucket <= scan_bucket + BW'(1);
      end
      if (barrier_start) begin
        sweep_left <= (BW + 1)'(NUM_BUCKETS);
      end else if (sweep_left != '0) begin
        sweep_left <= sweep_left - (BW + 1)'(1);
      end
      s1_sweep <= sweep_left != '0;
      s1_open <= scan_open;
      s2_sweep <= s1_sweep;
      s2_open <= s1_open;
    end
  end

  always_ff @(posedge clk) begin
    s1_bucket <= scan_bucket;
    s1_half <= scan_half;
    s1_nonempty <= scan_nonempty;
    s1_stamp <= scan_stamp;
    s1_first_seq <= scan_first_seq;
    s2_bucket <= s1_bucket;
    s2_half <= s1_half;
    s2_nonempty <= s1_nonempty;
    s2_age <= now - s1_stamp;
    s2_head <= s1_first_seq == head_seq;
  end

  // stamp written again while its visit is in the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_stale <= 1'b0;
      s2_stale <= 1'b0;
    end else begin
      s1_stale <= stamp_load[scan_bucket];
      s2_stale <= s1_stale | stamp_load[s1_bucket];
    end
  end

  // ages past the counter's range
  // the scan visits a bucket every NUM_BUCKETS cycles, which divides 65536, so a 16-bit age would wrap at the
  // same visit phase each time. A visit that sees bit 15 marks the half, and the first visit after that which
  // sees it clear marks the half as older than 65535 cycles, until the binner stamps a new first entry.
  logic [NUM_BUCKETS-1:0] age_half_way;
  logic [NUM_BUCKETS-1:0] age_wrapped;
  logic                   s2_tracked;
  logic                   s2_wrap_seen;
  logic                   s2_expired;

  assign s2_tracked = s2_open & s2_nonempty & !s2_stale & !stamp_load[s2_bucket];
  assign s2_wrap_seen = age_half_way[s2_bucket] & !s2_age[15];
  assign s2_expired = s2_tracked & (age_wrapped[s2_bucket] | s2_wrap_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_half_way <= '0;
      age_wrapped <= '0;
    end else begin
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        if (stamp_load[b]) begin
          age_half_way[b] <= 1'b0;
          age_wrapped[b] <= 1'b0;
        end else if (s2_tracked & (s2_bucket == BW'(b))) begin
          if (s2_age[15]) begin
            age_half_way[b] <= 1'b1;
          end
          if (s2_wrap_seen) begin
            age_wrapped[b] <= 1'b1;
          end
        end
      end
    end
  end

  // close decision
  logic          pressure_busy;
  logic [HW-1:0] pressure_target;
  logic          timeout_hit;
  logic          pressure_hit;
  logic          decide;
  logic [1:0]    decide_reason;

  assign timeout_hit = (cfg_timeout != 16'd0) & (s2_expired | (s2_age >= cfg_timeout));
  assign pressure_hit = pressure & s2_head & !pressure_busy & !(close_valid & (close_reason == REASON_PRESSURE));
  assign decide = s2_open & s2_nonempty & (s2_sweep | timeout_hit | pressure_hit);

  always_comb begin
    if (s2_sweep) begin
      decide_reason = REASON_BARRIER;
    end else if (pressure_hit) begin
      decide_reason = REASON_PRESSURE;
    end else begin
      decide_reason = REASON_TIMEOUT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    close_bucket <= s2_bucket;
    close_half <= s2_half;
    close_reason <= decide_reason;
  end

  assign sweep_busy = (sweep_left != '0) | s1_sweep | s2_sweep | (close_valid & (close_reason == REASON_BARRIER));

  // replay scan and enqueue register
  // a marked half stays marked until its own enqueue, so the candidate can wait a cycle in a register
  logic [HALVES-1:0][1:0] half_state;
  logic [HW-1:0]          replay_pointer;
  logic                   replay_candidate;
  logic [HW-1:0]          replay_half;
  logic                   replay_hold;
  logic                   replay_take;
  logic                   enq_valid;
  logic [HW-1:0]          enq_half;
  logic                   enq_urgent;

  assign replay_hold = replay_candidate & closed_valid;
  assign replay_take = replay_candidate & !closed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pointer <= '0;
      replay_candidate <= 1'b0;
      enq_valid <= 1'b0;
    end else begin
      if (!replay_hold) begin
        replay_candidate <= (half_state[replay_pointer] == HALF_MARKED) & half_busy[replay_pointer];
        if (replay_pointer == HW'(HALVES - 1)) begin
          replay_pointer <= '0;
        end else begin
          replay_pointer <= replay_pointer + HW'(1);
        end
      end
      enq_valid <= closed_valid | replay_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_hold) begin
      replay_half <= replay_pointer;
    end
    if (closed_valid) begin
      enq_half <= {closed_bucket, closed_half};
      enq_urgent <= closed_reason[1];
    end else begin
      enq_half <= replay_half;
      enq_urgent <= 1'b1;
    end
  end

  // ship queues
  // two linked lists over the halves, urgent (index 1) and normal (index 0), share one link table
  logic [HALVES-1:0][HW-1:0] link;
  logic [1:0][HW-1:0]        list_head;
  logic [1:0][HW-1:0]        list_tail;
  logic [1:0]                list_empty;
  logic [1:0][HW-1:0]        list_head_next;
  logic [1:0][HW-1:0]        list_tail_next;
  logic [1:0]                list_empty_next;
  logic [1:0]                list_drained;
  logic                      pop;
  logic                      pop_urgent;
  logic [HW-1:0]             pop_half;
  logic [HW-1:0]             pop_link;
  logic                      link_write;
  logic [HW-1:0]             link_slot;

  assign pop_urgent = !list_empty[1];
  assign pop_half = pop_urgent ? list_head[1] : list_head[0];
  assign pop_link = link[pop_half];

  always_comb begin
    link_write = 1'b0;
    link_slot = list_tail[enq_urgent];
    for (int l = 0; l < 2; l++) begin
      list_drained[l] = list_empty[l] | (pop & (pop_urgent == 1'(l)) & (list_head[l] == list_tail[l]));
      list_head_next[l] = list_head[l];
      list_tail_next[l] = list_tail[l];
      list_empty_next[l] = list_drained[l];
      if (pop & (pop_urgent == 1'(l))) begin
        list_head_next[l] = pop_link;
      end
      if (enq_valid & (enq_urgent == 1'(l))) begin
        list_tail_next[l] = enq_half;
        list_empty_next[l] = 1'b0;
        if (list_drained[l]) begin
          list_head_next[l] = enq_half;
        end else begin
          link_write = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= '0;
      list_tail <= '0;
      list_empty <= 2'b11;
    end else begin
      list_head <= list_head_next;
      list_tail <= list_tail_next;
      list_empty <= list_empty_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < HALVES; x++) begin
      if (link_write & (link_slot == HW'(x))) begin
        link[x] <= enq_half;
      end
    end
  end

  // list fill
  logic          fill_active;
  logic          full_list;
  logic [BW-1:0] fill_bucket;
  logic          fill_half;
  logic [4:0]    fill_count;
  logic [3:0]    fill_words;
  logic          fill_urgent;
  logic          fill_replay;
  logic [3:0]    read_count;
  logic [3:0]    capture_count;
  logic          read_early;
  logic          read_issue;
  logic          read_pending;
  logic [2:0]    read_slot;
  logic          fill_done;
  logic          grant_now;
  logic [1:0]    out_state;
  logic          out_replay;

  assign grant_now = grant_q & (out_state == OUT_WAIT);

  // the next list starts once the current one is presented: its first two words go to the slot that
  // flit 0 has left, and the rest follow the grant, because reads refill the buffer slower than flits leave it
  assign pop = !fill_active & (!full_list | (out_state == OUT_WAIT)) & !(&list_empty);
  assign count_bucket = pop_half[HW-1:1];
  assign count_half = pop_half[0];

  // before the grant the last word of the next list is held back, so a list is only presented whole
  assign read_early = (read_count < 4'd2) & ((read_count + 4'd1) != fill_words);
  assign read_issue = fill_active & (read_count != fill_words) & !(word_valid & (word_half == fill_half)) & (!full_list | grant_now | read_early);
  assign fill_done = read_pending & ((capture_count + 4'd1) == fill_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      full_list <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (pop) begin
        fill_active <= 1'b1;
      end else if (fill_done) begin
        fill_active <= 1'b0;
      end
      if (fill_done) begin
        full_list <= 1'b1;
      end else if (grant_now) begin
        full_list <= 1'b0;
      end
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fill_bucket <= pop_half[HW-1:1];
      fill_half <= pop_half[0];
      fill_count <= count_value;
      fill_words <= 4'((count_value + 5'd1) >> 1);
      fill_urgent <= pop_urgent;
      fill_replay <= half_state[pop_half] == HALF_REQUEUED;
      read_count <= 4'd0;
      capture_count <= 4'd0;
    end else begin
      if (read_issue) begin
        read_count <= read_count + 4'd1;
      end
      if (read_pending) begin
        capture_count <= capture_count + 4'd1;
      end
    end
    read_slot <= read_count[2:0];
  end

  // bucket macro ports, writes first
  for (genvar m = 0; m < 2; m++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = word_valid & (word_half == 1'(m));
    assign read_here = read_issue & (fill_half == 1'(m));
    assign bucket_ce[m] = write_here | read_here;
    assign bucket_we[m] = write_here;
    assign bucket_addr[m] = write_here ? word_addr : 8'({fill_bucket, read_count[2:0]});
    assign bucket_wdata[m] = word_data;
  end

  // list buffer
  logic [7:0][63:0] list_word;
  logic [63:0]      read_data;

  assign read_data = bucket_rdata[fill_half];

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_pending & (read_slot == 3'(w))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= read_data;
    end

    assign list_word[w] = word_q;
  end

  // list output
  logic          present;
  logic          advance;
  logic          finish;
  logic [1:0]    next_flit;
  logic [4:0]    next_count;
  logic [127:0]  next_data;
  logic          out_load;
  logic          out_clk;

  // a list whose flit 0 is already buffered is presented in the cycle its last word arrives
  assign present = (full_list | (fill_done & (fill_words > 4'd2))) & !grant_now & ((out_state == OUT_IDLE) | ((out_state == OUT_SEND) & lst_last));
  assign advance = (grant_now | (out_state == OUT_SEND)) & !lst_last;
  assign finish = (grant_now | (out_state == OUT_SEND)) & lst_last;
  assign next_flit = present ? 2'd0 : lst_flit + 2'd1;
  assign next_count = present ? fill_count : lst_count;
  assign out_load = present | advance;

  always_comb begin
    next_data = {list_word[{next_flit, 1'b1}], list_word[{next_flit, 1'b0}]};
    for (int lane = 0; lane < 4; lane++) begin
      if ({1'b0, next_flit, 2'(lane)} >= next_count) begin
        next_data[32*lane +: 32] = 32'd0;
      end
    end
  end

  rge_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lst_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      lst_valid <= 1'b0;
      lst_bucket <= '0;
      lst_half <= 1'b0;
      lst_flit <= 2'd0;
      lst_count <= 5'd0;
      lst_last <= 1'b0;
      lst_urgent <= 1'b0;
      out_replay <= 1'b0;
    end else if (present) begin
      out_state <= OUT_WAIT;
      lst_valid <= 1'b1;
      lst_bucket <= fill_bucket;
      lst_half <= fill_half;
      lst_flit <= 2'd0;
      lst_count <= fill_count;
      lst_last <= fill_count <= 5'd4;
      lst_urgent <= fill_urgent;
      out_replay <= fill_replay;
    end else if (advance) begin
      out_state <= OUT_SEND;
      lst_flit <= next_flit;
      lst_last <= next_flit == 2'((lst_count - 5'd1) >> 2);
    end else if (finish) begin
      out_state <= OUT_IDLE;
      lst_valid <= 1'b0;
    end
  end

  // grant side effects
  logic [HW-1:0] out_half_index;

  assign out_half_index = {lst_bucket, lst_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ship_valid <= 1'b0;
      evt_list <= 1'b0;
      evt_timeout <= 1'b0;
      evt_pressure <= 1'b0;
      pressure_busy <= 1'b0;
    end else begin
      ship_valid <= grant_now;
      evt_list <= grant_now;
      evt_timeout <= closed_valid & (closed_reason == REASON_TIMEOUT);
      evt_pressure <= closed_valid & (closed_reason == REASON_PRESSURE);
      if (closed_valid & (closed_reason == REASON_PRESSURE)) begin
        pressure_busy <= 1'b1;
      end else if (grant_now & (out_half_index == pressure_target)) begin
        pressure_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ship_bucket <= lst_bucket;
    ship_half <= lst_half;
    ship_replay <= out_replay;
    if (closed_valid & (closed_reason == REASON_PRESSURE)) begin
      pressure_target <= {closed_bucket, closed_half};
    end
  end

  // half states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state <= '0;
    end else begin
      for (int x = 0; x < HALVES; x++) begin
        if (closed_valid & ({closed_bucket, closed_half} == HW'(x))) begin
          half_state[x] <= HALF_QUEUED;
        end else if (replay_take & (replay_half == HW'(x))) begin
          half_state[x] <= HALF_REQUEUED;
        end else if (grant_now & (out_half_index == HW'(x))) begin
          half_state[x] <= HALF_SENT;
        end else if (cfg_replay & half_busy[x] & (half_state[x] == HALF_SENT)) begin
          half_state[x] <= HALF_MARKED;
        end
      end
    end
  end

  // checks
  a_grant_waiting: assert property (@(posedge clk) disable iff (!rst_n) !grant_q || (out_state == OUT_WAIT));
  a_send_valid: assert property (@(posedge clk) disable iff (!rst_n) (out_state != OUT_SEND) || (lst_valid && (lst_flit != 2'd0)));
  a_refill_behind: assert property (@(posedge clk) disable iff (!rst_n) !read_pending || ((out_state == OUT_IDLE) && !full_list) || ((out_state == OUT_WAIT) && (read_slot[2:1] == 2'd0)) || ((out_state == OUT_SEND) && (read_slot[2:1] <= lst_flit)));
  a_list_whole: assert property (@(posedge clk) disable iff (!rst_n) !grant_now || full_list);
  a_ship_busy: assert property (@(posedge clk) disable iff (!rst_n) !grant_now || half_busy[out_half_index]);
  a_release_sent: assert property (@(posedge clk) disable iff (!rst_n) !release_valid || (half_state[{release_bucket, release_half}] == HALF_SENT));
  a_fill_nonempty: assert property (@(posedge clk) disable iff (!rst_n) !pop || (count_value != 5'd0));

endmodule
