module rge_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             alloc_valid,
  input  logic [9:0]       alloc_seq,
  input  logic [1:0]       alloc_kind,
  output logic [10:0]      head_count,
  output logic             special_full,
  input  logic [3:0]       write_queue_valid,
  input  logic [3:0][7:0]  write_queue_row,
  input  logic [3:0][63:0] write_queue_data,
  input  logic [3:0]       bank_write,
  output logic             drain_read,
  output logic             drain_bypass,
  output logic [9:0]       drain_slot,
  input  logic [3:0][63:0] bank_rdata,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [63:0]      rsp_data,
  output logic             rsp_error
);

  localparam logic [1:0] KIND_BARRIER = 2'd2;

  logic [1023:0]   valid_map;
  logic [1023:0]   set_map;
  logic [1023:0]   clear_map;
  logic [10:0]     head;
  logic [10:0]     head_plus;
  logic            head_ready;
  logic            head_ready_next;
  logic [1:0]      head_bank;
  logic [1:0]      next_bank;
  logic            write_at_head;
  logic            write_at_next;
  logic [3:0]      set_valid;
  logic [3:0][7:0] set_row;

  logic [7:0][9:0] special_seq;
  logic [7:0]      special_barrier;
  logic [2:0]      special_read;
  logic [2:0]      special_write;
  logic [3:0]      special_count;
  logic [3:0]      special_count_next;
  logic            special_push;
  logic            special_hit;
  logic [9:0]      special_head_seq;
  logic            special_head_barrier;

  logic [2:0]      occupancy;
  logic            room;
  logic            bypass_hit;
  logic            drain_special;
  logic            advance;
  logic            read_pending;
  logic [1:0]      read_bank;

  logic            enqueue_valid;
  logic [63:0]     enqueue_data;
  logic            enqueue_error;
  logic            output_free;
  logic            output_load;
  logic            output_clk;
  logic [1:0][63:0] skid_data;
  logic [1:0]      skid_error;
  logic            skid_head;
  logic [1:0]      skid_count;
  logic [1:0]      skid_count_free;
  logic [1:0]      skid_count_held;
  logic            skid_push;
  logic            skid_pop;
  logic [1:0]      skid_load;
  logic [1:0]      skid_clk;

  assign head_count = head;
  assign drain_slot = head[9:0];
  assign head_bank = head[1:0];
  assign next_bank = head_plus[1:0];

  // special-slot queue
  assign special_push = alloc_valid && alloc_kind != 2'd0;
  assign special_hit = special_count != 4'd0 && special_head_seq == head[9:0];
  assign special_count_next = special_count + 4'(special_push) - 4'(drain_special);

  always_ff @(posedge clk) begin
    if (special_push) begin
      special_seq[special_write] <= alloc_seq;
      special_barrier[special_write] <= alloc_kind == KIND_BARRIER;
    end
  end

  // the oldest entry is kept in its own register to keep the queue mux off the drain decision
  always_ff @(posedge clk) begin
    if (drain_special && special_count != 4'd1) begin
      special_head_seq <= special_seq[special_read + 3'd1];
      special_head_barrier <= special_barrier[special_read + 3'd1];
    end else if (special_push && (special_count == 4'd0 || drain_special)) begin
      special_head_seq <= alloc_seq;
      special_head_barrier <= alloc_kind == KIND_BARRIER;
    end
  end

  // the front sees special_full a cycle late, so two slots are kept in reserve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      special_read <= '0;
      special_write <= '0;
      special_count <= '0;
      special_full <= 1'b0;
    end else begin
      if (special_push) begin
        special_write <= special_write + 3'd1;
      end
      if (drain_special) begin
        special_read <= special_read + 3'd1;
      end
      special_count <= special_count_next;
      special_full <= special_count_next >= 4'd6;
    end
  end

  // drain decision
  assign occupancy = 3'(rsp_valid) + 3'(skid_count) + 3'(read_pending);
  assign room = occupancy <= 3'd2;
  assign bypass_hit = write_queue_valid[head_bank] && write_queue_row[head_bank] == head[9:2];
  assign drain_read = head_ready && room;
  assign drain_special = !head_ready && special_hit && room && !read_pending;
  assign drain_bypass = !head_ready && bypass_hit && room && !read_pending;
  assign advance = drain_read || drain_special || drain_bypass;

  // scoreboard, set a cycle after the bank write to keep the drain decision off the 1,024-bit fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        set_valid[b] <= bank_write[b] && !(drain_bypass && head_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    set_row <= write_queue_row;
  end

  always_comb begin
    set_map = '0;
    clear_map = '0;
    for (int b = 0; b < 4; b++) begin
      if (set_valid[b]) begin
        set_map[{set_row[b], 2'(b)}] = 1'b1;
      end
    end
    if (drain_read) begin
      clear_map[head[9:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_map <= '0;
    end else begin
      valid_map <= (valid_map | set_map) & ~clear_map;
    end
  end

  // the ready bit of the next head is looked up a cycle ahead to keep the 1,024-bit mux off the drain decision
  assign write_at_head = set_valid[head_bank] && set_row[head_bank] == head[9:2];
  assign write_at_next = set_valid[next_bank] && set_row[next_bank] == head_plus[9:2];
  assign head_ready_next = advance ? (valid_map[head_plus[9:0]] || write_at_next) : (head_ready || write_at_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 11'd0;
      head_plus <= 11'd1;
      head_ready <= 1'b0;
      read_pending <= 1'b0;
      read_bank <= 2'd0;
    end else begin
      if (advance) begin
        head <= head_plus;
        head_plus <= head_plus + 11'd1;
      end
      head_ready <= head_ready_next;
      read_pending <= drain_read;
      read_bank <= head_bank;
    end
  end

  // response source
  assign enqueue_valid = read_pending || drain_special || drain_bypass;
  assign enqueue_error = drain_special && !special_head_barrier;

  always_comb begin
    if (read_pending) begin
      enqueue_data = bank_rdata[read_bank];
    end else if (bypass_hit) begin
      enqueue_data = write_queue_data[head_bank];
    end else if (special_head_barrier) begin
      enqueue_data = {54'd0, head[9:0]};
    end else begin
      enqueue_data = 64'd0;
    end
  end

  // response register and two-entry skid buffer
  // rsp_ready drives the load enables straight from the pin, because a registered copy would repeat a response
  assign output_free = !rsp_valid || rsp_ready;
  assign output_load = output_free && (skid_count != 2'd0 || enqueue_valid);
  assign skid_pop = output_free && skid_count != 2'd0;
  assign skid_push = enqueue_valid && !(output_free && skid_count == 2'd0);

  // both next counts come from registers, so rsp_ready only selects one of them
  assign skid_count_free = skid_count == 2'd0 ? 2'd0 : skid_count - 2'd1 + 2'(enqueue_valid);
  assign skid_count_held = skid_count + 2'(enqueue_valid);

  // the gate opens in reset so that the error flag leaves reset known
  rge_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_count != 2'd0) begin
      rsp_data <= skid_data[skid_head];
    end else begin
      rsp_data <= enqueue_data;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      rsp_error <= 1'b0;
    end else if (skid_count != 2'd0) begin
      rsp_error <= skid_error[skid_head];
    end else begin
      rsp_error <= enqueue_error;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_skid
    assign skid_load[k] = skid_push && (skid_head ^ skid_count[0]) == 1'(k);

    rge_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_load[k]),
      .test_enable(scan_en),
      .gated_clk  (skid_clk[k])
    );

    logic [63:0] data;
    logic        error;

    always_ff @(posedge skid_clk[k]) begin
      data <= enqueue_data;
      error <= enqueue_error;
    end

    assign skid_data[k] = data;
    assign skid_error[k] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_head <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (output_free) begin
        rsp_valid <= skid_count != 2'd0 || enqueue_valid;
      end
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      skid_count <= output_free ? skid_count_free : skid_count_held;
    end
  end

  // checks
  a_head_ready_matches_map: assert property (@(posedge clk) disable iff (!rst_n)
    head_ready == valid_map[head[9:0]]);

  a_skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_push && !skid_pop && skid_count == 2'd2));

  a_special_or_value: assert property (@(posedge clk) disable iff (!rst_n)
    !(special_hit && (bypass_hit || head_ready)));

  a_special_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(special_push && !drain_special && special_count == 4'd8));

  for (genvar b = 0; b < 4; b++) begin : g_check
    a_written_slot_clear: assert property (@(posedge clk) disable iff (!rst_n)
      !(set_valid[b] && valid_map[{set_row[b], 2'(b)}]));
  end

endmodule
