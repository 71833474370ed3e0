module rge_requester #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_addr,
  output logic        req_barrier,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data,
  input  logic        rsp_error
);

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  int          reset_edges;
  int          run_edges;
  bit          powered;
  bit          rsp_waiting;
  logic [63:0] held_data;
  logic        held_error;
  bit          shown;
  logic [63:0] shown_data;
  logic        shown_error;
  longint      last_rsp_ps;
  bit          window_overrun;

  initial begin
    req_valid   = 1'b0;
    req_addr    = '0;
    req_barrier = 1'b0;
    rsp_ready   = 1'b0;
    reset_edges = 0;
    run_edges   = 0;
    powered     = 1'b0;
    rsp_waiting = 1'b0;
    held_data   = '0;
    held_error  = 1'b0;
    shown       = 1'b0;
    shown_data  = '0;
    shown_error = 1'b0;
    last_rsp_ps = 0;
    window_overrun = 1'b0;
  end

  function automatic stimulus_t generate_request();
    stimulus_t request;
    int        roll;
    int        node;
    roll = $urandom_range(255, 0);
    request.not_before = '0;
    request.barrier    = 1'b0;
    if (roll < gen_barrier_rate[PORT]) begin
      request.barrier = 1'b1;
      request.addr    = {$urandom(), $urandom()};
    end else if (roll < gen_barrier_rate[PORT] + gen_error_rate[PORT]) begin
      request.addr = error_addr();
    end else begin
      case (gen_mode[PORT])
        GEN_STRIDE: begin
          node = gen_next_node[PORT];
          gen_next_node[PORT] = (node + 1) % NUM_BUCKETS;
        end
        default:    node = $urandom_range(NUM_BUCKETS - 1, 0);
      endcase
      request.addr = index_addr(node, random_offset());
    end
    return request;
  endfunction

  function automatic void check_response(expect_t expect_head);
    string kind_name;
    kind_name = expect_head.kind.name();
    if (rsp_error !== expect_head.error || rsp_data !== expect_head.data)
      fail($sformatf("port %0d: response for %s seq %0d node %0d offset 0x%08h is data 0x%016h error %b, expected 0x%016h error %b",
                     PORT, kind_name, expect_head.seq, expect_head.node, expect_head.offset,
                     rsp_data, rsp_error, expect_head.data, expect_head.error));
    if (expect_head.kind == KIND_INDEX && arrival_of(PORT, expect_head.node, expect_head.offset) == 0)
      fail($sformatf("port %0d: index seq %0d node %0d offset 0x%08h answered before its value flit arrived",
                     PORT, expect_head.seq, expect_head.node, expect_head.offset));
  endfunction

  // head-of-order latency: the value arrived after the previous response left
  function automatic void check_latency(expect_t expect_head);
    longint arrival;
    real    cycles;
    if (!latency_check || expect_head.kind != KIND_INDEX)
      return;
    arrival = arrival_of(PORT, expect_head.node, expect_head.offset);
    if (arrival <= 0 || arrival <= last_rsp_ps)
      return;
    cycles = real'(now_ps() - arrival) / core_period_ps;
    latency_samples++;
    if (cycles > latency_max)
      latency_max = cycles;
    if (cycles > latency_bound)
      fail($sformatf("port %0d: head-of-order value seq %0d took %0.2f core cycles from ni_val to rsp, bound %0.2f",
                     PORT, expect_head.seq, cycles, latency_bound));
  endfunction

  always @(posedge clk) begin
    stimulus_t next;
    expect_t   record;
    expect_t   expect_head;
    bit        held_low;
    bit        take_next;
    bit        valid_next;

    if (!rst_n) begin
      reset_edges++;
      run_edges = 0;
    end else begin
      if (reset_edges > 0)
        powered = 1'b1;
      reset_edges = 0;
      if (run_edges < 16)
        run_edges++;
    end

    // ports are low from the second edge of a reset until one cycle after the synchronized release
    held_low = (rst_n == 1'b0 && reset_edges >= (powered ? 2 : 4)) || (rst_n && run_edges <= 3);
    if (held_low) begin
      if (req_ready !== 1'b0)
        fail($sformatf("port %0d: req_ready is %b while the core logic is in reset", PORT, req_ready));
      if (rsp_valid !== 1'b0)
        fail($sformatf("port %0d: rsp_valid is %b while the core logic is in reset", PORT, rsp_valid));
    end else if (rst_n && powered) begin
      if ($isunknown(req_ready) || $isunknown(rsp_valid))
        fail($sformatf("port %0d: req_ready %b rsp_valid %b unknown", PORT, req_ready, rsp_valid));
    end

    // response transfer
    if (rst_n && rsp_waiting) begin
      if (rsp_valid !== 1'b1 || rsp_data !== held_data || rsp_error !== held_error)
        fail($sformatf("port %0d: response withdrawn or changed before rsp_ready", PORT));
    end
    if (rst_n && !held_low && rsp_valid === 1'b1 && rsp_ready) begin
      if (expected[PORT].size() == 0) begin
        fail($sformatf("port %0d: response 0x%016h error %b with no request outstanding", PORT, rsp_data, rsp_error));
      end else begin
        expect_head = expected[PORT].pop_front();
        check_response(expect_head);
        check_latency(expect_head);
        if (expect_head.kind == KIND_INDEX)
          index_responses[PORT]++;
      end
      progress++;
      last_rsp_ps = now_ps();
    end
    rsp_waiting = rst_n && rsp_valid === 1'b1 && !rsp_ready;
    held_data   = rsp_data;
    held_error  = rsp_error;

    // between responses the port keeps showing the last one, until a core reset
    if (!rst_n || held_low) begin
      shown = 1'b0;
    end else if (rsp_valid === 1'b1) begin
      shown       = 1'b1;
      shown_data  = rsp_data;
      shown_error = rsp_error;
    end else if (shown && (rsp_data !== shown_data || rsp_error !== shown_error)) begin
      fail($sformatf("port %0d: rsp_data 0x%016h error %b changed from 0x%016h error %b while rsp_valid is low",
                     PORT, rsp_data, rsp_error, shown_data, shown_error));
      shown_data  = rsp_data;
      shown_error = rsp_error;
    end

    // request transfer
    take_next = !req_valid;
    if (req_valid && req_ready === 1'b1) begin
      take_next = 1'b1;
      if (rst_n && !held_low) begin
        record = model_accept(PORT, req_barrier, req_addr, core_cycle);
        progress++;
        case (record.kind)
          KIND_INDEX:   seen_indices[PORT]++;
          KIND_ERROR:   seen_errors[PORT]++;
          KIND_BARRIER: seen_barriers[PORT]++;
          default: ;
        endcase
        if (log_accepts[PORT])
          accept_log[PORT].push_back(core_cycle);
        // a response in the same edge frees its slot first
        if (outstanding(PORT) > PORT_LIMIT && !window_overrun) begin
          window_overrun = 1'b1;
          fail($sformatf("port %0d: request accepted with %0d requests outstanding, more than the window allows", PORT, outstanding(PORT) - 1));
        end
      end
    end

    // next request
    valid_next = req_valid;
    if (take_next) begin
      valid_next = 1'b0;
      if (stimulus[PORT].size() > 0 && longint'(stimulus[PORT][0].not_before) <= core_cycle) begin
        next = stimulus[PORT].pop_front();
        valid_next = 1'b1;
      end else if (stimulus[PORT].size() == 0 && gen_remaining[PORT] > 0 && gen_mode[PORT] != GEN_OFF
                   && $urandom_range(255, 0) < gen_rate[PORT]) begin
        next = generate_request();
        gen_remaining[PORT]--;
        valid_next = 1'b1;
      end
      if (valid_next) begin
        req_addr    <= next.addr;
        req_barrier <= next.barrier;
      end else begin
        req_addr    <= {$urandom(), $urandom()};
        req_barrier <= 1'($urandom());
      end
      req_valid <= valid_next;
    end
    rsp_ready <= $urandom_range(255, 0) < rsp_ready_rate[PORT];
    requester_busy[PORT] = valid_next || stimulus[PORT].size() > 0 || (gen_remaining[PORT] > 0 && gen_mode[PORT] != GEN_OFF);
  end

endmodule
