module rge_ingress #(
  parameter int NUM_BUCKETS = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [63:0]                    req_addr,
  input  logic                           req_barrier,
  input  logic [9:0]                     cfg_pressure,
  input  logic [10:0]                    head_count,
  input  logic                           special_full,
  output logic                           alloc_valid,
  output logic [9:0]                     alloc_seq,
  output logic [1:0]                     alloc_kind,
  output logic                           idx_valid,
  input  logic                           idx_ready,
  output logic [$clog2(NUM_BUCKETS)-1:0] idx_bucket,
  output logic [31:0]                    idx_offset,
  output logic [9:0]                     idx_seq,
  input  logic                           binner_empty,
  output logic                           barrier_start,
  input  logic                           sweep_busy,
  output logic                           pressure,
  output logic                           evt_index,
  output logic                           evt_error,
  output logic                           evt_barrier,
  output logic                           idle
);

  localparam int BW = $clog2(NUM_BUCKETS);

  localparam logic [1:0] KIND_INDEX = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_BARRIER = 2'd2;

  // port registers
  logic        port_valid;
  logic [63:0] port_addr;
  logic        port_barrier;
  logic        ready_sent;

  always_ff @(posedge clk) begin
    port_valid <= req_valid;
    port_addr <= req_addr;
    port_barrier <= req_barrier;
  end

  // request decode
  logic          in_valid;
  logic          in_error;
  logic [1:0]    in_kind;
  logic [BW-1:0] in_bucket;
  logic [31:0]   in_offset;

  assign in_valid = port_valid & ready_sent;
  assign in_bucket = port_addr[32 +: BW];
  assign in_offset = port_addr[31:0];

  if (NUM_BUCKETS < (1 << BW)) begin : g_sparse_nodes
    assign in_error = (|port_addr[63:32+BW]) | (in_bucket >= BW'(NUM_BUCKETS));
  end else begin : g_dense_nodes
    assign in_error = |port_addr[63:32+BW];
  end

  always_comb begin
    if (port_barrier) begin
      in_kind = KIND_BARRIER;
    end else if (in_error) begin
      in_kind = KIND_ERROR;
    end else begin
      in_kind = KIND_INDEX;
    end
  end

  // two-entry skid buffer
  // req_ready is a register, so up to two requests can arrive after the head stalls
  logic [1:0]    skid_count;
  logic          skid_read;
  logic          skid_write;
  logic [1:0][1:0]    skid_kind;
  logic [1:0][BW-1:0] skid_bucket;
  logic [1:0][31:0]   skid_offset;
  logic          skid_push;
  logic          skid_pop;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic          entry_clk;
    logic [1:0]    kind_q;
    logic [BW-1:0] bucket_q;
    logic [31:0]   offset_q;

    rge_clock_gate u_gate (
      .clk        (clk),
      .enable     (skid_push & (skid_write == 1'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= in_kind;
      bucket_q <= in_bucket;
      offset_q <= in_offset;
    end

    assign skid_kind[e] = kind_q;
    assign skid_bucket[e] = bucket_q;
    assign skid_offset[e] = offset_q;
  end

  // head of the request order
  logic          head_from_skid;
  logic          head_valid;
  logic [1:0]    head_kind;
  logic [BW-1:0] head_bucket;
  logic [31:0]   head_offset;

  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | in_valid;
  assign head_kind = head_from_skid ? skid_kind[skid_read] : in_kind;
  assign head_bucket = head_from_skid ? skid_bucket[skid_read] : in_bucket;
  assign head_offset = head_from_skid ? skid_offset[skid_read] : in_offset;

  // acceptance
  logic [10:0] alloc_count;
  logic        room;
  logic        hold;
  logic        take_special;
  logic        take;

  assign hold = !room | barrier_start | sweep_busy;
  assign idx_valid = head_valid & (head_kind == KIND_INDEX) & !hold;
  assign idx_bucket = head_bucket;
  assign idx_offset = head_offset;
  assign idx_seq = alloc_count[9:0];

  // a barrier waits for the binner so that every earlier index sits in a half before the sweep
  assign take_special = head_valid & !hold & !special_full & ((head_kind == KIND_ERROR) | ((head_kind == KIND_BARRIER) & binner_empty));
  assign take = (idx_valid & idx_ready) | take_special;

  assign skid_pop = take & head_from_skid;
  assign skid_push = in_valid & !(take & !head_from_skid);

  // skid occupancy and ready
  logic [1:0] skid_count_next;
  logic       ready_next;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
    ready_next = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !req_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      req_ready <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      req_ready <= ready_next;
      ready_sent <= req_ready;
    end
  end

  // window
  logic [10:0] outstanding;
  logic [10:0] outstanding_q;
  logic [11:0] pressure_sum;
  logic        special_wait;

  assign outstanding = alloc_count - head_count;
  assign pressure_sum = {1'b0, outstanding_q} + {2'b00, cfg_pressure};

  // an error or barrier held by a full special-slot queue raises pressure as well, because with timeouts off
  // nothing else may close the half of the head that those slots wait for
  assign special_wait = head_valid & (head_kind != KIND_INDEX) & special_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= 11'd0;
      room <= 1'b0;
      outstanding_q <= 11'd0;
      pressure <= 1'b0;
    end else begin
      if (take) begin
        alloc_count <= alloc_count + 11'd1;
      end
      if (take) begin
        room <= outstanding < 11'd1023;
      end else begin
        room <= outstanding < 11'd1024;
      end
      outstanding_q <= outstanding;
      pressure <= (pressure_sum > 12'd1024) | special_wait;
    end
  end

  // allocation and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      barrier_start <= 1'b0;
      evt_index <= 1'b0;
      evt_error <= 1'b0;
      evt_barrier <= 1'b0;
    end else begin
      alloc_valid <= take;
      barrier_start <= take & (head_kind == KIND_BARRIER);
      evt_index <= take & (head_kind == KIND_INDEX);
      evt_error <= take & (head_kind == KIND_ERROR);
      evt_barrier <= take & (head_kind == KIND_BARRIER);
    end
  end

  always_ff @(posedge clk) begin
    alloc_seq <= alloc_count[9:0];
    alloc_kind <= head_kind;
  end

  assign idle = !in_valid & !head_from_skid;

  // checks
  a_skid_depth: assert property (@(posedge clk) disable iff (!rst_n) !(skid_count == 2'd3) && !((skid_count == 2'd2) && in_valid));
  a_window: assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 11'd1024);
  a_special: assert property (@(posedge clk) disable iff (!rst_n) !(take_special && special_full));

endmodule
