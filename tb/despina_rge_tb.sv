`timescale 1ns/1ps

module despina_rge_tb;

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  // derived limits, in core cycles
  localparam int TIMEOUT_SCAN    = 40;
  localparam int SHIP_SLACK      = 50;
  localparam int STALL_LIMIT     = 8000;
  localparam int RUN_LIMIT       = 80000;
  localparam int NEVER           = 1 << 30;

  // value flit at ni_val to rsp, with no other list in the way: 1 network cycle into the inbound FIFO,
  // then crossing and read 4, steering and value bus 3, partition 5 (its tag read waits for no tag write),
  // 3 for earlier flits of its own list and 3 for other lanes of its flit queued ahead in its bank
  localparam real LATENCY_NETWORK_NS = 1.0;
  localparam int  LATENCY_PARTITION  = 5;
  localparam int  LATENCY_CORE       = 4 + 3 + LATENCY_PARTITION + 3 + 3;

  logic clk_core;
  logic clk_ni;
  logic clk_axi;
  logic rst_core_n;
  logic rst_ni_n;
  logic rst_axi_n;

  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][63:0]  req_addr;
  logic [3:0]        req_barrier;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][63:0]  rsp_data;
  logic [3:0]        rsp_error;

  logic              ni_lst_valid;
  logic              ni_lst_ready;
  logic [127:0]      ni_lst_data;
  logic [23:0]       ni_lst_hdr;
  logic              ni_val_valid;
  logic              ni_val_ready;
  logic [255:0]      ni_val_data;
  logic [9:0]        ni_val_hdr;
  logic [2:0]        ni_engine_id;

  logic              axi_awvalid;
  logic              axi_awready;
  logic [11:0]       axi_awaddr;
  logic              axi_wvalid;
  logic              axi_wready;
  logic [31:0]       axi_wdata;
  logic [3:0]        axi_wstrb;
  logic              axi_bvalid;
  logic              axi_bready;
  logic [1:0]        axi_bresp;
  logic              axi_arvalid;
  logic              axi_arready;
  logic [11:0]       axi_araddr;
  logic              axi_rvalid;
  logic              axi_rready;
  logic [31:0]       axi_rdata;
  logic [1:0]        axi_rresp;

  logic              test_mode;
  logic [19:0]       scan_out;

  // loop bounds set at run time, so that the test loops are compiled as loops and not unrolled
  int     ports;
  int     buckets;

  string  test_name;
  string  tests [$];
  real    period_ns;
  int     core_high_ps;
  int     core_low_ps;
  int     ni_phase_ps;
  int     seed;
  int     engine;
  bit     counters_exact;
  int     seen_ni_resets;
  int     ni_ready_cycles;
  real    core_edge_ns;
  int     expected_duplicates [4];
  bit     pressure_exact;
  int     stall_limit;
  longint run_limit;

  despina_rge dut (
    .clk_core      (clk_core),
    .clk_ni        (clk_ni),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_ni_n      (rst_ni_n),
    .rst_axi_n     (rst_axi_n),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_addr     (req_addr[0]),
    .req0_barrier  (req_barrier[0]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_ready    (rsp_ready[0]),
    .rsp0_data     (rsp_data[0]),
    .rsp0_error    (rsp_error[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_addr     (req_addr[1]),
    .req1_barrier  (req_barrier[1]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_ready    (rsp_ready[1]),
    .rsp1_data     (rsp_data[1]),
    .rsp1_error    (rsp_error[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_addr     (req_addr[2]),
    .req2_barrier  (req_barrier[2]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_ready    (rsp_ready[2]),
    .rsp2_data     (rsp_data[2]),
    .rsp2_error    (rsp_error[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_addr     (req_addr[3]),
    .req3_barrier  (req_barrier[3]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_ready    (rsp_ready[3]),
    .rsp3_data     (rsp_data[3]),
    .rsp3_error    (rsp_error[3]),
    .ni_lst_valid  (ni_lst_valid),
    .ni_lst_ready  (ni_lst_ready),
    .ni_lst_data   (ni_lst_data),
    .ni_lst_hdr    (ni_lst_hdr),
    .ni_val_valid  (ni_val_valid),
    .ni_val_ready  (ni_val_ready),
    .ni_val_data   (ni_val_data),
    .ni_val_hdr    (ni_val_hdr),
    .ni_engine_id  (ni_engine_id),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  for (genvar k = 0; k < 4; k++) begin : g_port
    rge_requester #(.PORT(k)) u_requester (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .req_valid   (req_valid[k]),
      .req_ready   (req_ready[k]),
      .req_addr    (req_addr[k]),
      .req_barrier (req_barrier[k]),
      .rsp_valid   (rsp_valid[k]),
      .rsp_ready   (rsp_ready[k]),
      .rsp_data    (rsp_data[k]),
      .rsp_error   (rsp_error[k])
    );
  end

  rge_network u_network (
    .clk        (clk_ni),
    .rst_n      (rst_ni_n),
    .core_rst_n (rst_core_n),
    .engine_id  (ni_engine_id),
    .lst_valid  (ni_lst_valid),
    .lst_ready  (ni_lst_ready),
    .lst_data   (ni_lst_data),
    .lst_hdr    (ni_lst_hdr),
    .val_valid  (ni_val_valid),
    .val_ready  (ni_val_ready),
    .val_data   (ni_val_data),
    .val_hdr    (ni_val_hdr)
  );

  rge_axil_master u_axil (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // clk_axi is clk_core divided by 2, toggled in the same step so that both see one edge
  initial begin
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      #(core_low_ps * 1ps);
    end
  end

  initial begin
    clk_ni = 1'b0;
    #(1.0);
    #(ni_phase_ps * 1ps);
    forever begin
      clk_ni = 1'b1;
      #(0.5);
      clk_ni = 1'b0;
      #(0.5);
    end
  end

  always @(negedge clk_core)
    core_cycle++;

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  // core cycle of the latest write and read handshakes on the register port
  longint write_handshake_cycle;
  longint read_handshake_cycle;

  always @(posedge clk_axi) begin
    if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1)
      write_handshake_cycle = core_cycle;
    if (axi_arvalid && axi_arready === 1'b1)
      read_handshake_cycle = core_cycle;
  end

  // network cycles from the release of rst_ni_n to ni_val_ready, the time of the flush handshake
  always @(posedge rst_ni_n) begin
    int count;
    count = 0;
    while (rst_ni_n && ni_val_ready !== 1'b1 && count < 1000) begin
      @(posedge clk_ni);
      count++;
    end
    if (rst_ni_n && ni_val_ready === 1'b1)
      ni_ready_cycles = count;
  end

  function automatic void split_tests(string text, ref string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic int name_hash(string text);
    int hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++)
      hash = (hash * 31 + int'(text[i])) & 32'h7FFF_FFFF;
    return hash;
  endfunction

  // checks and waits

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit answered_before(longint cycle);
    for (int p = 0; p < ports; p++)
      if (expected[p].size() != 0 && longint'(expected[p][0].accept_cycle) < cycle)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < ports; p++)
      if (requester_busy[p] || stimulus[p].size() != 0 || gen_remaining[p] != 0 || outstanding(p) != 0)
        return 1'b0;
    return net_idle && net_owed == 0;
  endfunction

  task automatic wait_drained(string what);
    longint start;
    start = core_cycle;
    while (!traffic_idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > 30000) begin
        fail($sformatf("%s: traffic did not drain", what));
        finish_run();
      end
    end
    core_cycles(8);
    if (replays_due != 0)
      fail($sformatf("%s: %0d halves outstanding at a network reset were never shipped again", what, replays_due));
    // all halves released, link up
    reg_expect(REG_STATUS, 32'h0000_00F1, $sformatf("STATUS at rest after %s", what));
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", fail_count, test_name);
      $fatal(1, "testbench checks failed");
    end
  endtask

  task automatic watchdog();
    longint last_progress;
    longint still;
    last_progress = -1;
    still         = 0;
    forever begin
      core_cycles(500);
      if (progress != last_progress) begin
        last_progress = progress;
        still         = 0;
      end else begin
        still += 500;
      end
      if (still >= stall_limit) begin
        for (int p = 0; p < ports; p++)
          note($sformatf("port %0d: %0d responses owed, stimulus %0d, ready %b valid %b", p, outstanding(p),
                         stimulus[p].size(), req_ready[p], rsp_valid[p]));
        note($sformatf("network: %0d value flits owed, idle %b", net_owed, net_idle));
        fail($sformatf("no progress for %0d core cycles", still));
        finish_run();
      end
      if (core_cycle > run_limit) begin
        fail($sformatf("run longer than %0d core cycles", run_limit));
        finish_run();
      end
      if (fail_count >= MAX_FAILS)
        finish_run();
    end
  endtask

  // stimulus

  function automatic void send(int port, logic barrier, logic [63:0] addr, longint not_before = 0);
    stimulus_t item;
    item.barrier    = barrier;
    item.addr       = addr;
    item.not_before = not_before;
    stimulus[port].push_back(item);
  endfunction

  function automatic void send_index(int port, int node, longint not_before = 0);
    send(port, 1'b0, index_addr(node, random_offset()), not_before);
  endfunction

  function automatic void send_barrier(int port);
    send(port, 1'b1, {$urandom(), $urandom()});
  endfunction

  function automatic void send_error(int port);
    send(port, 1'b0, error_addr());
  endfunction

  function automatic void start_traffic(int port, gen_mode_t mode, int count, int rate,
                                        int error_rate = 0, int barrier_rate = 0);
    gen_mode[port]         = mode;
    gen_remaining[port]    = count;
    gen_rate[port]         = rate;
    gen_error_rate[port]   = error_rate;
    gen_barrier_rate[port] = barrier_rate;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < ports; p++)
      gen_remaining[p] = 0;
  endfunction

  function automatic void set_rsp_ready_rate(int rate);
    for (int p = 0; p < ports; p++)
      rsp_ready_rate[p] = rate;
  endfunction

  task automatic flush_and_drain(string what);
    stop_traffic();
    for (int p = 0; p < ports; p++)
      send_barrier(p);
    wait_drained(what);
  endtask

  task automatic wait_generated();
    while (gen_remaining[0] + gen_remaining[1] + gen_remaining[2] + gen_remaining[3] > 0)
      @(posedge clk_core);
  endtask

  // registers

  // sequential register accesses run in one process, so that the transfer tasks are compiled once
  int          reg_issued = 0;
  int          reg_done   = 0;
  bit          reg_is_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_resp;
  bit          reg_ok;
  longint      reg_accept;

  initial begin
    forever begin
      wait (reg_issued != reg_done);
      if (reg_is_write)
        u_axil.write(reg_addr, reg_wdata, reg_strb, reg_resp, reg_ok, reg_accept);
      else
        u_axil.read(reg_addr, reg_rdata, reg_resp, reg_ok, reg_accept);
      reg_done++;
    end
  end

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                            logic [1:0] expect_resp, output logic [31:0] rdata);
    reg_is_write = write;
    reg_addr     = addr;
    reg_wdata    = wdata;
    reg_strb     = strb;
    reg_issued++;
    wait (reg_done == reg_issued);
    rdata = reg_rdata;
    if (!reg_ok)
      fail($sformatf("%s of 0x%03h aborted", write ? "write" : "read", addr));
    else if (reg_resp !== expect_resp)
      fail($sformatf("%s of 0x%03h answered %b, expected %b", write ? "write" : "read", addr, reg_resp, expect_resp));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] expect_resp = RESP_OKAY);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, strb, expect_resp, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    reg_access(1'b0, addr, '0, '0, expect_resp, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected_value, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected_value)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, data, expected_value));
  endtask

  task automatic set_timeout(int cycles);
    reg_write(REG_TIMEOUT, cycles);
    reg_expect(REG_TIMEOUT, cycles, "TIMEOUT");
    core_cycles(4);
    net_timeout_min = cycles == 0 ? NEVER : cycles;
    net_timeout_max = 0;
  endtask

  task automatic set_pressure(int slots);
    reg_write(REG_PRESSURE, slots);
    reg_expect(REG_PRESSURE, slots, "PRESSURE");
    core_cycles(4);
  endtask

  task automatic wait_link_up();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        return;
      core_cycles(10);
    end
    fail("STATUS never shows the network link up");
  endtask

  // the event counters against the bench's own counts
  logic [11:0] counter_addrs [$];
  logic [31:0] counter_values [$];
  bit          counter_bounds [$];

  function automatic void expect_counter(logic [11:0] addr, int unsigned value, bit at_most = 1'b0);
    counter_addrs.push_back(addr);
    counter_values.push_back(value);
    counter_bounds.push_back(at_most);
  endfunction

  task automatic check_counters(string when);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    bit          at_most;
    int unsigned lists_total;
    int unsigned flits_total;
    if (!counters_exact) begin
      fail($sformatf("%s: counters compared after a reset in traffic", when));
      return;
    end
    lists_total = 0;
    flits_total = 0;
    for (int p = 0; p < ports; p++) begin
      expect_counter(part_reg(p, PART_INDICES), seen_indices[p]);
      expect_counter(part_reg(p, PART_LISTS), net_lists[p]);
      expect_counter(part_reg(p, PART_FLITS), net_value_flits[p]);
      expect_counter(part_reg(p, PART_BARRIERS), seen_barriers[p]);
      expect_counter(part_reg(p, PART_ERRORS), seen_errors[p]);
      expect_counter(part_reg(p, PART_TIMEOUTS), net_timeout_lists[p]);
      // urgent partial lists also come from barriers, so this is a bound unless none were sent
      expect_counter(part_reg(p, PART_PRESSURE), net_urgent_partial[p], !pressure_exact);
      expect_counter(part_reg(p, PART_DUPLICATES), expected_duplicates[p]);
      lists_total += net_lists[p];
      flits_total += net_value_flits[p];
    end
    expect_counter(REG_LISTS_SENT, lists_total);
    expect_counter(REG_VALUES_STEERED, flits_total);
    expect_counter(REG_STALE_DROPS, net_stale_flits);
    expect_counter(REG_NI_RESETS, seen_ni_resets);

    while (counter_addrs.size() > 0) begin
      addr    = counter_addrs.pop_front();
      value   = counter_values.pop_front();
      at_most = counter_bounds.pop_front();
      reg_read(addr, data);
      if (at_most ? data > value : data !== value)
        fail($sformatf("%s: %s reads %0d, expected %s%0d", when, register_name(addr), data,
                       at_most ? "at most " : "", value));
    end
  endtask

  // only at rest, so that the counters and the bench agree
  task automatic clear_counters();
    reg_write(REG_EVENT_CLEAR, 32'h1);
    clear_counts();
    seen_ni_resets = 0;
    for (int p = 0; p < ports; p++)
      expected_duplicates[p] = 0;
    counters_exact = 1'b1;
  endtask

  // resets, asserted and released between clock edges

  task automatic core_reset_pulse(int cycles, bit at_once = 1'b0);
    if (!at_once) begin
      @(posedge clk_core);
      #(period_ns * (0.2 + 0.6 * $urandom_range(100, 0) / 100.0));
    end
    rst_core_n = 1'b0;
    model_core_reset();
    counters_exact = 1'b0;
    core_cycles(cycles);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic ni_reset_pulse(int cycles);
    @(posedge clk_ni);
    #(0.1 + 0.8 * $urandom_range(100, 0) / 100.0);
    rst_ni_n = 1'b0;
    seen_ni_resets++;
    repeat (cycles) @(posedge clk_ni);
    #(0.4);
    rst_ni_n = 1'b1;
  endtask

  task automatic wait_ni_ready();
    while (ni_val_ready !== 1'b1)
      @(posedge clk_ni);
  endtask

  // the clk_ni edge that follows a clk_core edge by less than one step of their 91 ps drift, then more network cycles
  task automatic ni_phase_align(int cycles);
    do
      @(posedge clk_ni);
    while ($realtime - core_edge_ns >= 0.091);
    repeat (cycles)
      @(posedge clk_ni);
  endtask

  // the resets fall before the first clock edge, so that they act whatever value the simulator starts with,
  // and the design's assertions are off until the registers have been reset
  task automatic power_up();
    $assertoff;
    rst_core_n = 1'b1;
    rst_ni_n   = 1'b1;
    rst_axi_n  = 1'b1;
    #(0.1);
    rst_core_n = 1'b0;
    rst_ni_n   = 1'b0;
    rst_axi_n  = 1'b0;
    core_cycles(12);
    #(0.3);
    rst_axi_n = 1'b1;
    #(0.2);
    rst_ni_n = 1'b1;
    #(0.1);
    rst_core_n = 1'b1;
    $asserton;
  endtask

  // head-of-order latency at the partition ports, where the monitors are bound
  task automatic report_port_latency();
    if (port_monitors == 0) begin
      note("no partition port monitor is bound, so partition_head_latency_cycles is not measured");
      return;
    end
    if (port_latency_idle_samples == 0)
      fail("no head-of-order value was measured at a partition port on an idle return path");
    $display("FIGURE partition_head_latency_cycles %0d", port_latency_idle_max);
    $display("FIGURE partition_head_latency_queued_cycles %0d", port_latency_max);
    $display("partition head latency: %0d samples on an idle return path (longest %0d), %0d in all from %0d monitors (longest %0d)",
             port_latency_idle_samples, port_latency_idle_max, port_latency_samples, port_monitors, port_latency_max);
    $display("a_head_latency antecedent held %0d times, consequent met %0d", head_latency_antecedents, head_latency_met);
    $display("a_head_latency_stalled antecedent held %0d times, consequent met %0d", head_latency_stalled_antecedents,
             head_latency_stalled_met);
  endtask

  // runs

  task automatic run_workload(int interleave, string figure);
    longint responses_start;
    longint responses_end;
    longint cycle_start;
    longint cycle_end;
    real    start_ns;
    real    end_ns;
    real    rate;
    net_interleave   = interleave;
    net_lst_low_rate = 4;
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 1 << 20, 256);

    core_cycles(3000);
    responses_start = 0;
    for (int p = 0; p < ports; p++)
      responses_start += index_responses[p];
    cycle_start = core_cycle;
    start_ns    = $realtime;
    core_cycles(6000);
    responses_end = 0;
    for (int p = 0; p < ports; p++)
      responses_end += index_responses[p];
    cycle_end = core_cycle;
    end_ns    = $realtime;
    rate = real'(responses_end - responses_start) / real'(cycle_end - cycle_start);

    flush_and_drain("workload");
    check_counters("after the workload");
    report_port_latency();
    $display("FIGURE %s %0.3f", figure, rate);
    if (interleave == 1) begin
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", end_ns);
    end
  endtask

  // indices in time order per port, so a later index can be placed after a close
  task automatic send_timed(int port, logic [63:0] addr, longint at);
    stimulus_t item;
    int        position;
    item.barrier    = 1'b0;
    item.addr       = addr;
    item.not_before = at;
    position = stimulus[port].size();
    while (position > 0 && longint'(stimulus[port][position - 1].not_before) > at)
      position--;
    stimulus[port].insert(position, item);
  endtask

  task automatic run_ordering();
    int     bucket;
    int     counts [5];
    longint base;
    longint accept_33;
    longint done_first;
    logic [7:0] id_a;
    logic [7:0] id_b;
    int     lists_a;
    int     lists_b;
    int     slots [4];
    int     padding;
    int unsigned flits_before;
    longint started;

    // slot reuse after a head value taken from its bank write queue
    // The index that takes the slot again is held back by the network, so an early answer shows.
    set_timeout(0);
    slots = '{300, 557, 42, 811};
    for (int p = 0; p < ports; p++) begin
      padding = (slots[p] - int'(accepted[p] % WINDOW) + WINDOW) % WINDOW;
      repeat (padding)
        send_error(p);
      send_index(p, 30);
      send_barrier(p);
    end
    wait_drained("index answered at the head");
    for (int p = 0; p < ports; p++) begin
      for (int b = 0; b < buckets; b++)
        repeat (16)
          send_index(p, b);
      repeat (WINDOW - 2 - 16 * 32)
        send_error(p);
      send_index(p, 31);
      send_barrier(p);
    end
    for (int p = 0; p < ports; p++)
      while (stimulus[p].size() > 2)
        @(posedge clk_core);
    net_delay = 600;
    core_cycles(40);
    wait_drained("slot reused behind a held list");
    net_delay = 100;

    // odd halves returned at once while tag reads are busy
    // Sixteen full lists of partition 0 wait for the link and return together, and buckets 29 to 31 fill
    // during that burst.
    net_lst_low_rate = 256;
    for (int b = 0; b < 16; b++)
      repeat (16)
        send_index(0, b);
    core_cycles(400);
    net_delay        = 150;
    net_lst_low_rate = 0;
    flits_before     = net_value_flits[0];
    started          = core_cycle;
    while (net_value_flits[0] < flits_before + 4 && core_cycle - started < 2000)
      @(posedge clk_core);
    net_delay = 0;
    send_index(0, 29);
    repeat (3)
      send_index(0, 30);
    repeat (5)
      send_index(0, 31);
    send_barrier(0);
    wait_drained("odd halves returned at once");
    net_delay = 100;

    // odd halves closed by barrier, each followed at once by an index to its bucket
    set_timeout(0);
    net_expect_urgent = 1;
    counts = '{1, 3, 5, 7, 15};
    for (int p = 0; p < ports; p++) begin
      for (int k = 0; k < 5; k++) begin
        bucket = (7 * p + 5 * k) % 32;
        repeat (counts[k])
          send_index(p, bucket);
        send_barrier(p);
        send_index(p, bucket);
      end
      send_barrier(p);
      send_barrier(p);
    end
    wait_drained("odd halves closed by barrier");

    // one barrier, 32 odd halves
    for (int p = 0; p < ports; p++) begin
      for (int b = 0; b < buckets; b++)
        repeat (b % 2 == 0 ? 1 : 3)
          send_index(p, b);
      send_barrier(p);
      for (int b = 0; b < buckets; b++)
        send_index(p, b);
      send_barrier(p);
    end
    wait_drained("barrier closing 32 odd halves");

    // odd halves closed by timeout, with the next index swept across the close cycle
    set_timeout(64);
    net_expect_urgent = 0;
    base = core_cycle + 20;
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < buckets; b++) begin
        repeat (3)
          send_timed(p, index_addr(b, random_offset()), base + 3 * b);
        send_timed(p, index_addr(b, random_offset()), base + 3 * b + 64 + (b + 8 * p) % 48 - 2);
      end
    core_cycles(600);
    wait_drained("odd halves closed by timeout");

    // single-index lists on two partitions, reusing their list IDs
    set_timeout(0);
    net_expect_urgent = 1;
    lists_a = net_lists[0];
    lists_b = net_lists[1];
    for (int round = 0; round < 12; round++)
      for (int p = 0; p < 2; p++) begin
        send_index(p, 9);
        send_barrier(p);
      end
    wait_drained("single-index lists");
    if (net_lists[0] - lists_a != 12 || net_lists[1] - lists_b != 12)
      fail($sformatf("single-index lists: %0d and %0d lists seen, expected 12 each",
                     net_lists[0] - lists_a, net_lists[1] - lists_b));

    // both halves of a bucket outstanding
    net_delay = 400;
    id_a      = list_id_of(2, 7, 0);
    id_b      = list_id_of(2, 7, 1);
    net_list_done_cycle[id_a] = -1;
    net_list_done_cycle[id_b] = -1;
    accept_log[2].delete();
    log_accepts[2] = 1'b1;
    for (int i = 0; i < 40; i++)
      send_index(2, 7);
    send_barrier(2);
    // the stalled index and two more may enter the input stages, the next must wait for a return
    while (accept_log[2].size() < INPUT_BUFFER + 33)
      @(posedge clk_core);
    accept_33  = accept_log[2][INPUT_BUFFER + 32];
    done_first = net_list_done_cycle[id_a];
    if (done_first < 0 || (net_list_done_cycle[id_b] >= 0 && net_list_done_cycle[id_b] < done_first))
      done_first = net_list_done_cycle[id_b];
    for (int i = 1; i < 32; i++)
      if (accept_log[2][i] != accept_log[2][0] + i)
        fail($sformatf("port 2: index %0d to bucket 7 accepted %0d cycles after the first, a stall", i,
                       accept_log[2][i] - accept_log[2][0]));
    if (done_first < 0 || done_first >= accept_33)
      fail($sformatf("port 2: index to bucket 7 accepted at cycle %0d while both of its halves were outstanding (first return %0d)",
                     accept_33, done_first));
    log_accepts[2] = 1'b0;
    wait_drained("both halves outstanding");
    net_delay = 100;

    // mixed requests with response back-pressure
    set_timeout(200);
    net_expect_urgent = -1;
    net_lst_low_rate  = 64;
    set_rsp_ready_rate(128);
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 700, 160, 10, 6);
    wait_generated();
    flush_and_drain("response back-pressure");
    set_rsp_ready_rate(256);
    check_counters("after the ordering run");
  endtask

  task automatic run_timeout();
    localparam int EARLY_TIMEOUT = 68;
    logic [31:0] first_offset  [4][32];
    logic [31:0] second_offset [4][32];
    longint base;
    longint gap;
    int     checked;
    longint written;
    int     lists_before [4];
    bit     shipped [4];
    int     remaining;

    // light traffic, so that a list leaves soon after its half closes
    set_timeout(120);
    net_timeout_max   = 120 + TIMEOUT_SCAN + SHIP_SLACK;
    net_expect_urgent = 0;
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 60, 8);
    wait_generated();
    core_cycles(300);
    wait_drained("TIMEOUT 120");
    if (net_timeout_lists[0] + net_timeout_lists[1] + net_timeout_lists[2] + net_timeout_lists[3] == 0)
      fail("TIMEOUT 120: no list was closed by timeout");

    set_timeout(500);
    net_timeout_max = 500 + TIMEOUT_SCAN + SHIP_SLACK;
    for (int p = 0; p < ports; p++)
      for (int i = 0; i < 5; i++)
        repeat (i + 1)
          send_timed(p, index_addr(4 * i + p, random_offset()), core_cycle + 50 * i);
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 30, 6);
    wait_generated();
    core_cycles(700);
    wait_drained("TIMEOUT 500");

    // TIMEOUT 0, then a small TIMEOUT closes the old halves
    set_timeout(0);
    for (int p = 0; p < ports; p++) begin
      lists_before[p] = net_lists[p];
      repeat (3)
        send_index(p, 20 + p);
    end
    core_cycles(1000);
    for (int p = 0; p < ports; p++)
      if (net_lists[p] != lists_before[p])
        fail($sformatf("port %0d shipped a list with TIMEOUT 0", p));
    reg_write(REG_TIMEOUT, 50);
    written = core_cycle;
    net_timeout_min = 50;
    net_timeout_max = 0;
    remaining = 4;
    shipped = '{0, 0, 0, 0};
    while (remaining > 0 && core_cycle - written < 400) begin
      @(posedge clk_core);
      for (int p = 0; p < ports; p++)
        if (!shipped[p] && net_lists[p] != lists_before[p]) begin
          shipped[p] = 1'b1;
          remaining--;
          if (core_cycle - written > TIMEOUT_SCAN + SHIP_SLACK + 8)
            fail($sformatf("port %0d: half older than the new TIMEOUT shipped %0d cycles after the write",
                           p, core_cycle - written));
        end
    end
    if (remaining > 0)
      fail("halves older than the new TIMEOUT did not ship");
    wait_drained("TIMEOUT 0 then 50");

    // second index just before TIMEOUT
    // It must join the half of the first, which is not yet TIMEOUT cycles old. Trials 44 cycles apart meet the
    // scan at every phase, and no close of another bucket can hold the binner when a second index arrives.
    set_timeout(EARLY_TIMEOUT);
    net_timeout_max = EARLY_TIMEOUT + TIMEOUT_SCAN + SHIP_SLACK;
    base = core_cycle + 20;
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < buckets; b++) begin
        first_offset[p][b]  = random_offset();
        second_offset[p][b] = random_offset();
        send_timed(p, index_addr(b, first_offset[p][b]), base + 44 * b + p);
        send_timed(p, index_addr(b, second_offset[p][b]), base + 44 * b + p + EARLY_TIMEOUT - 1);
      end
    core_cycles(44 * 32 + 200);
    wait_drained("second index just before TIMEOUT");
    checked = 0;
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < buckets; b++) begin
        gap = accept_cycle_of(p, 5'(b), second_offset[p][b]) - accept_cycle_of(p, 5'(b), first_offset[p][b]);
        if (gap > EARLY_TIMEOUT - 1)
          continue;
        checked++;
        if (list_serial_of(p, 5'(b), first_offset[p][b]) != list_serial_of(p, 5'(b), second_offset[p][b]))
          fail($sformatf("port %0d bucket %0d: index accepted %0d cycles after the first entry did not join its half, TIMEOUT %0d",
                         p, b, gap, EARLY_TIMEOUT));
      end
    if (checked < ports * buckets / 2)
      fail($sformatf("only %0d of %0d second indices came in time to test an early timeout", checked, ports * buckets));
    check_counters("after the timeout run");
  endtask

  // lone indices of the timeout_wrap run, and the core cycle at which the list of each one left
  localparam int LONE_MOST = 128;

  int          lone_port    [LONE_MOST];
  int          lone_node    [LONE_MOST];
  logic [31:0] lone_offset  [LONE_MOST];
  longint      lone_accept  [LONE_MOST];
  longint      lone_shipped [LONE_MOST];
  int          lone_count;

  task automatic place_lone(int port, int node, longint at);
    lone_port[lone_count]    = port;
    lone_node[lone_count]    = node;
    lone_offset[lone_count]  = random_offset();
    lone_accept[lone_count]  = -1;
    lone_shipped[lone_count] = -1;
    send_timed(port, index_addr(node, lone_offset[lone_count]), at);
    lone_count++;
  endtask

  // until the group of count indices from first has shipped, or the cycle last_cycle
  task automatic watch_lone(int first, int count, longint last_cycle);
    int left;
    do begin
      left = 0;
      for (int i = first; i < first + count; i++) begin
        if (lone_accept[i] < 0)
          lone_accept[i] = accept_cycle_of(lone_port[i], 5'(lone_node[i]), lone_offset[i]);
        if (lone_shipped[i] < 0 && list_serial_of(lone_port[i], 5'(lone_node[i]), lone_offset[i]) != 0)
          lone_shipped[i] = core_cycle;
        if (lone_shipped[i] < 0)
          left++;
      end
      if (left > 0 && core_cycle < last_cycle)
        @(posedge clk_core);
    end while (left > 0 && core_cycle < last_cycle);
  endtask

  // acceptance of a group, earliest or latest
  function automatic longint lone_accepted(int first, int count, bit latest);
    longint cycle;
    cycle = lone_accept[first];
    for (int i = first; i < first + count; i++)
      if (latest ? lone_accept[i] > cycle : lone_accept[i] < cycle)
        cycle = lone_accept[i];
    return cycle;
  endfunction

  // a group must ship within TIMEOUT + 40 + 50 cycles of each index, as the network's age check holds it
  task automatic check_lone_group(int first, int count, int timeout);
    int missed;
    core_cycles(int'(lone_accepted(first, count, 1'b0) + timeout - core_cycle) - 8);
    watch_lone(first, count, lone_accepted(first, count, 1'b1) + timeout + TIMEOUT_SCAN + SHIP_SLACK);
    missed = 0;
    for (int i = first; i < first + count; i++)
      if (lone_shipped[i] < 0 || lone_shipped[i] - lone_accept[i] > timeout + TIMEOUT_SCAN + SHIP_SLACK) begin
        missed++;
        note($sformatf("TIMEOUT %0d: the list of the lone index of port %0d to node %0d, accepted at cycle %0d, had not left %0d cycles later",
                       timeout, lone_port[i], lone_node[i], lone_accept[i], timeout + TIMEOUT_SCAN + SHIP_SLACK));
      end
    if (missed > 0)
      fail($sformatf("TIMEOUT %0d: %0d of %0d lone indices not sent within TIMEOUT + %0d + %0d cycles, though a half closes at most %0d cycles after its age reaches TIMEOUT",
                     timeout, missed, count, TIMEOUT_SCAN, SHIP_SLACK, TIMEOUT_SCAN));
  endtask

  // a group is oldest + gap cycles old when TIMEOUT 0 becomes timeout at the cycle write_at, and must ship within
  // 40 + 50 + 8 cycles of the write, as in the timeout run, and before last_cycle
  // Where several halves of one partition close at once, each list of the partition that leaves before one adds
  // LIST_CYCLES: the top grants a partition again no sooner than three cycles after the last flit of its list, and the
  // link takes one flit a network cycle for all four partitions.
  localparam int LIST_CYCLES = 5;

  task automatic check_old_group(int first, int count, int timeout, longint oldest, longint write_at, longint last_cycle);
    longint written;
    longint age;
    int     missed;
    int     ahead;
    int     late_most;
    string  outcome;
    core_cycles(int'(write_at - core_cycle));
    watch_lone(first, count, core_cycle);
    reg_write(REG_TIMEOUT, timeout);
    written = core_cycle;
    net_timeout_min = timeout;
    net_timeout_max = 0;
    for (int i = first; i < first + count; i++) begin
      age = written - lone_accept[i];
      if (lone_shipped[i] >= 0)
        fail($sformatf("the half of port %0d node %0d shipped %0d cycles after its index, before TIMEOUT %0d was written",
                       lone_port[i], lone_node[i], lone_shipped[i] - lone_accept[i], timeout));
      else if (age < oldest || age >= oldest + TIMEOUT_SCAN)
        fail($sformatf("lone index of port %0d is %0d cycles old at the write of TIMEOUT %0d, outside %0d to %0d",
                       lone_port[i], age, timeout, oldest, oldest + TIMEOUT_SCAN - 1));
    end
    watch_lone(first, count, last_cycle);
    missed    = 0;
    late_most = -1000;
    for (int i = first; i < first + count; i++) begin
      age   = written - lone_accept[i];
      ahead = 0;
      for (int j = first; j < first + count; j++)
        if (lone_port[j] == lone_port[i] && lone_shipped[j] >= 0 && lone_shipped[j] < lone_shipped[i])
          ahead++;
      if (lone_shipped[i] < 0 || lone_shipped[i] - written > TIMEOUT_SCAN + SHIP_SLACK + 8 + LIST_CYCLES * ahead)
        missed++;
      if (lone_shipped[i] >= 0 && lone_shipped[i] - written - LIST_CYCLES * ahead > late_most)
        late_most = int'(lone_shipped[i] - written) - LIST_CYCLES * ahead;
      if (count <= ports * 2 || lone_shipped[i] < 0) begin
        outcome = lone_shipped[i] < 0 ? "did not ship" : $sformatf("shipped %0d cycles after it", lone_shipped[i] - written);
        note($sformatf("TIMEOUT 0 to %0d: the half of port %0d node %0d, %0d + %0d cycles old at the write, %s",
                       timeout, lone_port[i], lone_node[i], oldest, age - oldest, outcome));
      end
    end
    note($sformatf("TIMEOUT 0 to %0d: %0d halves older than %0d cycles, the latest, less %0d cycles for each list of its partition ahead of it, shipped %0d cycles after the write",
                   timeout, count, oldest, LIST_CYCLES, late_most));
    if (missed > 0)
      fail($sformatf("TIMEOUT 0 to %0d: %0d of %0d halves older than %0d cycles not sent within %0d cycles of the write and %0d for each list of the partition ahead, though a half already older than the new value closes within %0d cycles",
                     timeout, missed, count, oldest, TIMEOUT_SCAN + SHIP_SLACK + 8, LIST_CYCLES, TIMEOUT_SCAN));
  endtask

  // TIMEOUT 65535 and 65534, and halves older than 98,304 and 65,536 cycles when TIMEOUT 0 becomes 65535 and 100
  // Four groups of lone indices share one wait. The first two and the last hold two a port at different buckets and
  // arrival phases, so that no outcome rests on one phase of the scan, and the third every other bucket of each port.
  // TIMEOUT stays 0 while they age, and is set to each value in turn before the group that tests it comes of age and
  // after the group before has shipped. Where a 16-bit age reads only the gap, the third group is 98,304 + gap cycles
  // old when TIMEOUT 65535 reaches the core, the fourth 65,536 + gap when TIMEOUT 100 does.
  task automatic run_timeout_wrap();
    localparam int LONE          = 8;
    localparam int AGE_WRAP      = 1 << 16;
    localparam int AGE_WRAP_HALF = 3 << 15;
    localparam int LATE_TIMEOUT  = 100;
    localparam int FOURTH_DELAY  = 33300;
    localparam int SWEEP_TIMEOUT = 200;
    int     near_top [2];
    int     gaps [LONE];
    int     first [5];
    bit     taken [NUM_PORTS][NUM_BUCKETS];
    bit     recent [NUM_PORTS][NUM_BUCKETS];
    int     slot;
    int     node;
    longint base;
    longint third;
    longint fourth;
    longint write_cycles;

    // the wait is idle by design
    stall_limit = AGE_WRAP + 2000;
    if (run_limit < core_cycle + AGE_WRAP_HALF + 8000)
      run_limit = core_cycle + AGE_WRAP_HALF + 8000;

    set_timeout(0);
    write_cycles = core_cycle;
    reg_write(REG_TIMEOUT, 0);
    write_cycles = core_cycle - write_cycles;
    near_top = '{65535, 65534};
    gaps     = '{2, 6, 11, 16, 21, 26, 31, 35};
    net_expect_urgent = 0;
    base   = core_cycle + 100;
    third  = base + 538;
    fourth = third + FOURTH_DELAY;
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < buckets; b++) begin
        taken[p][b]  = 1'b0;
        recent[p][b] = 1'b0;
      end
    lone_count = 0;
    first[0] = lone_count;
    for (int i = 0; i < LONE; i++)
      place_lone(i % ports, (11 * i + 3) % buckets, base + 7 * i);
    first[1] = lone_count;
    for (int i = 0; i < LONE; i++)
      place_lone(i % ports, (11 * i + 19) % buckets, base + 250 + 5 * i);
    for (int i = 0; i < LONE; i++) begin
      taken[i % ports][(11 * i + 27) % buckets]  = 1'b1;
      recent[i % ports][(11 * i + 27) % buckets] = 1'b1;
    end
    for (int i = first[0]; i < lone_count; i++)
      taken[lone_port[i]][lone_node[i]] = 1'b1;
    first[2] = lone_count;
    for (int p = 0; p < ports; p++) begin
      slot = 0;
      for (int k = 0; k < buckets; k++) begin
        node = (7 * k + 5 * p) % buckets;
        if (!taken[p][node]) begin
          place_lone(p, node, third - 30 + slot);
          slot++;
        end
      end
    end
    first[3] = lone_count;
    for (int i = 0; i < LONE; i++)
      place_lone(i % ports, (11 * i + 27) % buckets, fourth - gaps[LONE - 1 - i]);
    first[4] = lone_count;
    core_cycles(int'(third - core_cycle) + 8);
    for (int group = 0; group < 3; group++)
      watch_lone(first[group], first[group + 1] - first[group], core_cycle);

    // lone indices at TIMEOUT 65535, then at 65534
    for (int group = 0; group < 2; group++) begin
      core_cycles(int'(lone_accepted(first[group], LONE, 1'b0) + near_top[group] - 300 - core_cycle));
      set_timeout(near_top[group]);
      net_timeout_max = near_top[group] + TIMEOUT_SCAN + SHIP_SLACK;
      if (core_cycle + 4 > lone_accepted(first[group], LONE, 1'b0) + near_top[group])
        fail($sformatf("TIMEOUT %0d written at cycle %0d, after the first index of its group came of age at %0d",
                       near_top[group], core_cycle, lone_accepted(first[group], LONE, 1'b0) + near_top[group]));
      check_lone_group(first[group], LONE, near_top[group]);
    end

    // halves older than the age count, with TIMEOUT 0 while they pass 65,535 cycles
    watch_lone(first[3], LONE, core_cycle);
    for (int group = 2; group < 4; group++) begin
      set_timeout(0);
      watch_lone(first[group], first[group + 1] - first[group], core_cycle);
      if (core_cycle + 4 > lone_accepted(first[group], first[group + 1] - first[group], 1'b0) + near_top[3 - group])
        fail($sformatf("TIMEOUT 0 written at cycle %0d, after the first index of the next group reached %0d cycles at %0d",
                       core_cycle, near_top[3 - group],
                       lone_accepted(first[group], first[group + 1] - first[group], 1'b0) + near_top[3 - group]));
      // the third group is watched until TIMEOUT 0 must be written again, before the fourth reaches 65535 cycles
      if (group == 2)
        check_old_group(first[2], first[3] - first[2], near_top[0], AGE_WRAP_HALF, third + AGE_WRAP_HALF - write_cycles,
                        lone_accepted(first[3], LONE, 1'b0) + near_top[0] - 60);
      else
        check_old_group(first[3], LONE, LATE_TIMEOUT, AGE_WRAP, fourth + AGE_WRAP - write_cycles,
                        fourth + AGE_WRAP + TIMEOUT_SCAN + SHIP_SLACK + 8 + LIST_CYCLES * LONE + 100);
    end

    // halves left open by a missed close
    net_expect_urgent = -1;
    flush_and_drain("lone indices near the top of TIMEOUT");

    // new first entries in buckets last stamped 32,768 to 65,535 cycles before, one at each phase of the scan
    // A new first entry clears both age bits, so each half closes by timeout no sooner than TIMEOUT, whatever the scan
    // was reading when its stamp was written. The fourth group's buckets were stamped too late to take part.
    set_timeout(SWEEP_TIMEOUT);
    net_expect_urgent = 0;
    base = core_cycle + 20;
    for (int p = 0; p < ports; p++)
      for (int b = 0; b < buckets; b++)
        if (!recent[p][b])
          send_timed(p, index_addr(b, random_offset()), base + 2 * b);
    core_cycles(2 * buckets + SWEEP_TIMEOUT + TIMEOUT_SCAN + 40);
    wait_drained("new first entries in buckets with old stamps");
    check_counters("after the timeout wrap run");
    set_timeout(TIMEOUT_RESET);
    stall_limit = STALL_LIMIT;
  endtask

  task automatic run_pressure();
    int          total;
    logic [31:0] data;
    longint      started;
    longint      written;
    int unsigned pressure_before [4];

    set_timeout(0);
    net_delay         = 600;
    net_expect_urgent = 1;
    pressure_exact    = 1'b1;

    // the head waits alone in its half while the rest of the window fills
    for (int p = 0; p < ports; p++) begin
      send_index(p, p);
      for (int i = 0; i < 960; i++)
        send_index(p, (p + 1 + i % 31) % 32);
    end
    core_cycles(1500);
    for (int p = 0; p < ports; p++)
      if (net_urgent_partial[p] == 0)
        fail($sformatf("port %0d: no window-pressure list while the head waited in a one-entry half", p));

    // second pressure close after the first half has shipped
    // The 464 indices left sit in open halves of 14 or 15, with the head first in its half, and 560 slots are free.
    started = core_cycle;
    for (int p = 0; p < ports; p++)
      while (outstanding(p) > 464 && core_cycle - started < 3000)
        @(posedge clk_core);
    for (int p = 0; p < ports; p++) begin
      pressure_before[p] = net_urgent_partial[p];
      if (outstanding(p) != 464)
        fail($sformatf("port %0d: %0d responses owed before the second pressure close, expected 464", p, outstanding(p)));
    end
    reg_write(REG_PRESSURE, 600);
    written = core_cycle;
    for (int p = 0; p < ports; p++) begin
      while (net_urgent_partial[p] == pressure_before[p] && core_cycle - written < TIMEOUT_SCAN + SHIP_SLACK + 8)
        @(posedge clk_core);
      if (net_urgent_partial[p] == pressure_before[p])
        fail($sformatf("port %0d: no second window-pressure list within %0d cycles of PRESSURE 600", p,
                       TIMEOUT_SCAN + SHIP_SLACK + 8));
    end

    reg_write(REG_PRESSURE, 400);
    reg_expect(REG_PRESSURE, 400, "PRESSURE");
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 2000, 256);
    wait_generated();

    // drain the open halves by timeout
    net_expect_urgent = -1;
    set_timeout(64);
    wait_drained("window pressure");
    net_delay = 100;
    check_counters("after the pressure run");
    total = 0;
    for (int p = 0; p < ports; p++) begin
      reg_read(part_reg(p, PART_PRESSURE), data);
      total += data;
    end
    reg_write(REG_PRESSURE, PRESSURE_RESET);
    $display("FIGURE pressure_ships %0d", total);
  endtask

  // lists return with gaps between them, so that a head-of-order flit finds the top's path empty
  task automatic run_latency();
    net_list_gap  = 12;
    latency_check = 1'b1;
    latency_bound = LATENCY_CORE + LATENCY_NETWORK_NS * 1000.0 / core_period_ps;
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_STRIDE, 1200, 256);
    wait_generated();
    flush_and_drain("cyclic-stride load");
    if (latency_samples == 0)
      fail("no head-of-order value was measured");
    note($sformatf("%0d head-of-order values, longest %0.2f core cycles, bound %0.2f", latency_samples, latency_max, latency_bound));
    $display("FIGURE head_latency_cycles %0.2f", latency_max);
    check_counters("after the latency run");
    report_port_latency();
  endtask

  // Head H alone on node 1 of port 0, closed by a TIMEOUT of one cycle, and a full list of node 2, both held by the
  // network. Then 64 indices on consecutive cycles, one to each node and a second to each in the same order, so that
  // tag macro 0 takes the 32 pair 0 writes in a row. Once index 30 + shift is taken the network returns flits 0 to 2
  // of node 2's list on consecutive network cycles, and H's flit ten core cycles later. H's own one-flit list and
  // the earlier flits gone from its partition leave the latency run's bound without its two allowances of 3.
  task automatic tag_run_case(int shift, output real latency);
    localparam int HEAD_NODE = 1;
    localparam int FULL_NODE = 2;
    logic [31:0] head_offset;
    logic [63:0] head_value;
    int unsigned lists_before;
    longint      start;

    wait_drained("before a tag run");
    net_lst_low_rate      = 0;
    rsp_ready_rate[0]     = 256;
    u_network.hold_values = 1'b1;
    set_timeout(1);
    lists_before = net_lists[0];
    head_offset  = random_offset();
    head_value   = remote_value(5'(HEAD_NODE), head_offset, ni_engine_id);
    send(0, 1'b0, index_addr(HEAD_NODE, head_offset));
    start = core_cycle;
    while (net_lists[0] < lists_before + 1 || net_in_list) begin
      core_cycles(1);
      if (core_cycle - start > 500) begin
        fail("tag run: H's list did not leave");
        finish_run();
      end
    end

    set_timeout(0);
    repeat (HALF_SIZE)
      send_index(0, FULL_NODE);
    while (net_lists[0] < lists_before + 2 || net_in_list) begin
      core_cycles(1);
      if (core_cycle - start > 1000) begin
        fail("tag run: the full list did not leave");
        finish_run();
      end
    end

    accept_log[0].delete();
    log_accepts[0] = 1'b1;
    for (int round = 0; round < 2; round++)
      for (int node = 0; node < buckets; node++)
        send_index(0, node);
    while (accept_log[0].size() < 30 + shift)
      core_cycles(1);
    for (int flit = 0; flit < 3; flit++)
      u_network.return_order.push_back('{node: FULL_NODE, flit: flit});
    core_cycles(10);
    u_network.return_order.push_back('{node: HEAD_NODE, flit: 0});
    u_network.hold_values = 1'b0;

    start   = core_cycle;
    latency = -1.0;
    while (latency < 0.0 && core_cycle - start < 200) begin
      @(posedge clk_core);
      if (rsp_valid[0] === 1'b1 && rsp_ready[0] === 1'b1 && rsp_data[0] === head_value)
        latency = real'(now_ps() - arrival_of(0, 5'(HEAD_NODE), head_offset)) / core_period_ps;
    end
    if (latency < 0.0)
      fail("tag run: H's value did not reach rsp_data");
    flush_and_drain("tag run");
    log_accepts[0] = 1'b0;
    if (accept_log[0].size() < 2 * buckets + 1)
      fail($sformatf("tag run: %0d requests taken around the run, expected the %0d indices and a barrier",
                     accept_log[0].size(), 2 * buckets));
    set_timeout(TIMEOUT_RESET);
  endtask

  task automatic run_tag_run();
    real   latency;
    real   worst;
    real   bound;
    string latencies;
    worst     = 0.0;
    latencies = "";
    bound     = LATENCY_NETWORK_NS * 1000.0 / core_period_ps + 4 + 3 + LATENCY_PARTITION;
    for (int shift = -4; shift <= 4; shift++) begin
      tag_run_case(shift, latency);
      latencies = {latencies, $sformatf(" %0.2f", latency)};
      if (latency > worst)
        worst = latency;
    end
    note($sformatf("tag run: H took%s core cycles from ni_val to rsp with the return at index 26 to 34", latencies));
    $display("FIGURE head_latency_tag_run_cycles %0.2f", worst);
    if (worst > bound)
      fail($sformatf("tag run: head-of-order value took %0.2f core cycles from ni_val to rsp, bound %0.2f", worst,
                     bound));
    check_counters("after the tag run");
    report_port_latency();
  endtask

  // nodes 1 to HELD_NODES of port 0, whose full lists the network takes and whose 68 value flits it keeps
  localparam int HELD_NODES = 17;

  task automatic send_held_lists(string what);
    int unsigned lists_before;
    longint      start;
    net_lst_low_rate      = 0;
    net_interleave        = 1;
    net_list_gap          = 0;
    rsp_ready_rate[0]     = 256;
    u_network.hold_values = 1'b1;
    lists_before = net_lists[0];
    for (int node = 1; node <= HELD_NODES; node++)
      repeat (HALF_SIZE)
        send_index(0, node);
    start = core_cycle;
    while (net_lists[0] < lists_before + HELD_NODES || net_in_list) begin
      core_cycles(1);
      if (core_cycle - start > 1000) begin
        fail($sformatf("%s: the full lists did not leave", what));
        finish_run();
      end
    end
  endtask

  // A lone index to node 0 of port 0 ages under TIMEOUT 400 while the network keeps the value flits of the held
  // lists. From 250 cycles after it, one index to each other node leaves one entry in its open half. lead cycles
  // before node 0's half comes of age the network returns the 68 flits, and six cycles later a second index to each
  // other node completes pair 0 of its half, so tag macro 0 takes 31 pair writes in a row while the return path reads
  // tags in two cycles of three. The close of node 0's half, a one-entry half like theirs, must not wait for
  // them. The index to node 0 is placed at the core cycle given by phase modulo 32, so that the trials meet
  // the bucket scan at different phases.
  task automatic timeout_tag_case(int lead, int phase, int timeout, output int cycles);
    localparam int LONE_NODE  = 0;
    localparam int OPEN_DELAY = 250;
    localparam int PAIR_DELAY = 6;
    logic [31:0] lone_index_offset;
    longint      placed;
    longint      taken;

    send_held_lists("timeout tag case");
    placed = core_cycle + 8;
    placed += (phase - placed % NUM_BUCKETS + NUM_BUCKETS) % NUM_BUCKETS;
    lone_index_offset = random_offset();
    send_timed(0, index_addr(LONE_NODE, lone_index_offset), placed);
    while (accept_cycle_of(0, 5'(LONE_NODE), lone_index_offset) < 0)
      core_cycles(1);
    taken = accept_cycle_of(0, 5'(LONE_NODE), lone_index_offset);

    for (int node = 1; node < buckets; node++) begin
      send_timed(0, index_addr(node, random_offset()), taken + OPEN_DELAY + node - 1);
      send_timed(0, index_addr(node, random_offset()), taken + timeout - lead + PAIR_DELAY + node - 1);
    end
    core_cycles(int'(taken + timeout - lead - core_cycle));
    u_network.hold_values = 1'b0;

    while (list_serial_of(0, 5'(LONE_NODE), lone_index_offset) == 0 && core_cycle - taken < 2 * timeout)
      core_cycles(1);
    cycles = int'(core_cycle - taken);
    wait_drained("timeout tag case");
  endtask

  task automatic run_timeout_tag();
    localparam int TAG_TIMEOUT = 400;
    localparam int LEAD_FIRST  = 4;
    localparam int LEAD_LAST   = 44;
    // TIMEOUT, the close within 40 cycles of that age, about 17 cycles from the close of a one-entry half to its list
    // flit on an idle network port, and 4 cycles of margin
    localparam int LIST_BOUND  = TAG_TIMEOUT + TIMEOUT_SCAN + 17 + 4;
    logic [31:0] pressure_before;
    int          cycles;
    int          worst;
    int          late;
    string       figures;

    // a case takes about four times TIMEOUT
    if (run_limit < core_cycle + (LEAD_LAST - LEAD_FIRST + 1) * 5 * TAG_TIMEOUT)
      run_limit = core_cycle + (LEAD_LAST - LEAD_FIRST + 1) * 5 * TAG_TIMEOUT;
    reg_read(REG_PRESSURE, pressure_before);
    set_pressure(0);
    set_timeout(TAG_TIMEOUT);
    net_expect_urgent = 0;
    worst   = 0;
    late    = 0;
    figures = "";
    for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++) begin
      // 13 is odd, so 32 trials in a row take every scan phase
      timeout_tag_case(lead, 13 * lead, TAG_TIMEOUT, cycles);
      figures = {figures, $sformatf(" %0d", cycles)};
      if (cycles > LIST_BOUND)
        late++;
      if (cycles > worst)
        worst = cycles;
    end
    note($sformatf("timeout tag: node 0's list left%s core cycles after its index, with the return %0d to %0d cycles before its age reached TIMEOUT %0d",
                   figures, LEAD_FIRST, LEAD_LAST, TAG_TIMEOUT));
    $display("FIGURE timeout_tag_list_cycles %0d", worst);
    if (late > 0)
      fail($sformatf("timeout tag: in %0d of %0d cases a one-entry list left up to %0d cycles after its index, bound %0d",
                     late, LEAD_LAST - LEAD_FIRST + 1, worst, LIST_BOUND));
    check_counters("after the timeout tag run");
    set_timeout(TIMEOUT_RESET);
    set_pressure(pressure_before);
    net_expect_urgent = -1;
  endtask

  // The held lists keep the halves of nodes 1 to 17 of port 0 outstanding, and one index to each node leaves every
  // open half with one entry. delay cycles after the network starts to return the 68 flits a barrier closes all 32
  // one-entry halves, the pair 0 of each in tag macro 0's rows, while the return path reads tags in two cycles of three. Eight
  // indices to nodes whose other half is free follow the barrier, so that req_ready falls for the barrier's sweep
  // alone.
  task automatic barrier_tag_case(int delay, output int low_cycles);
    localparam int FOLLOWERS = 8;
    longint released;
    longint start;

    send_held_lists("barrier tag case");
    for (int node = 0; node < buckets; node++)
      send_index(0, node);
    while (stimulus[0].size() > 0 || req_valid[0])
      core_cycles(1);
    core_cycles(8);

    accept_log[0].delete();
    log_accepts[0] = 1'b1;
    released = core_cycle;
    u_network.hold_values = 1'b0;
    send(0, 1'b1, {$urandom(), $urandom()}, released + delay);
    for (int i = 0; i < FOLLOWERS; i++)
      send_index(0, HELD_NODES + 1 + i);

    // req_ready low between the acceptance of the barrier and that of the last follower
    start = core_cycle;
    while (accept_log[0].size() == 0 && core_cycle - start < 1000)
      core_cycles(1);
    low_cycles = 0;
    while (accept_log[0].size() < 1 + FOLLOWERS && core_cycle - start < 1000) begin
      core_cycles(1);
      if (req_ready[0] !== 1'b1)
        low_cycles++;
    end
    if (accept_log[0].size() < 1 + FOLLOWERS)
      fail($sformatf("barrier tag case: %0d of the barrier and its %0d followers taken", accept_log[0].size(), FOLLOWERS));
    log_accepts[0] = 1'b0;
    flush_and_drain("barrier tag case");
  endtask

  task automatic run_barrier_tag();
    localparam int DELAY_FIRST = 6;
    localparam int DELAY_LAST  = 20;
    // the sweep of NUM_BUCKETS buckets and its pipeline of 4 cycles, and 4 cycles of margin
    localparam int READY_LOW_BOUND = NUM_BUCKETS + 4 + 4;
    logic [31:0] pressure_before;
    int          low_cycles;
    int          worst;
    int          late;
    string       figures;

    reg_read(REG_PRESSURE, pressure_before);
    set_pressure(1);
    set_timeout(0);
    net_expect_urgent = 1;
    pressure_exact    = 1'b0;
    worst   = 0;
    late    = 0;
    figures = "";
    for (int delay = DELAY_FIRST; delay <= DELAY_LAST; delay++) begin
      barrier_tag_case(delay, low_cycles);
      figures = {figures, $sformatf(" %0d", low_cycles)};
      if (low_cycles > READY_LOW_BOUND)
        late++;
      if (low_cycles > worst)
        worst = low_cycles;
    end
    note($sformatf("barrier tag: req_ready low for%s core cycles after the barrier, with the barrier %0d to %0d cycles after the return",
                   figures, DELAY_FIRST, DELAY_LAST));
    $display("FIGURE barrier_tag_ready_low_cycles %0d", worst);
    if (late > 0)
      fail($sformatf("barrier tag: in %0d of %0d cases req_ready stayed low for up to %0d cycles after the barrier, bound %0d",
                     late, DELAY_LAST - DELAY_FIRST + 1, worst, READY_LOW_BOUND));
    check_counters("after the barrier tag run");
    set_timeout(TIMEOUT_RESET);
    set_pressure(pressure_before);
    net_expect_urgent = -1;
  endtask

  task automatic run_registers();
    logic [11:0] undefined [14];
    logic [11:0] readonly [5];
    logic [31:0] data;
    logic [31:0] data_old;
    logic [1:0]  resp_write;
    logic [1:0]  resp_read;
    bit          ok_write;
    bit          ok_read;
    longint      edge_write;
    longint      edge_read;
    longint      done_write;
    longint      done_read;

    // reset values, read from the first cycle after reset
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    reg_expect(REG_PRESSURE, PRESSURE_RESET, "PRESSURE");
    reg_expect(REG_EVENT_CLEAR, 0, "EVENT_CLEAR");
    wait_link_up();
    reg_expect(REG_STATUS, 32'h0000_00F1, "STATUS at rest");
    check_counters("after reset");

    // byte strobes
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT, 32'h0000_FFFF, "TIMEOUT");
    reg_write(REG_TIMEOUT, 32'h1234_5678, 4'b0001);
    reg_expect(REG_TIMEOUT, 32'h0000_FF78, "TIMEOUT after a byte 0 write");
    reg_write(REG_TIMEOUT, 32'h0000_AB00, 4'b0010);
    reg_expect(REG_TIMEOUT, 32'h0000_AB78, "TIMEOUT after a byte 1 write");
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    reg_expect(REG_TIMEOUT, 32'h0000_AB78, "TIMEOUT after an upper byte write");
    reg_write(REG_TIMEOUT, 32'h0000_0000, 4'b0000);
    reg_expect(REG_TIMEOUT, 32'h0000_AB78, "TIMEOUT after a write without strobes");
    reg_write(REG_PRESSURE, 32'hFFFF_FFFF);
    reg_expect(REG_PRESSURE, 32'h0000_03FF, "PRESSURE");
    reg_write(REG_PRESSURE, 32'h0000_0100, 4'b0010);
    reg_expect(REG_PRESSURE, 32'h0000_01FF, "PRESSURE after a byte 1 write");
    reg_write(REG_PRESSURE, 32'h0000_0255, 4'b0001);
    reg_expect(REG_PRESSURE, 32'h0000_0155, "PRESSURE after a byte 0 write");

    // writes to read-only registers
    readonly = '{REG_ID, REG_STATUS, part_reg(2, PART_INDICES), REG_LISTS_SENT, REG_NI_RESETS};
    foreach (readonly[i])
      reg_write(readonly[i], 32'hA5A5_5A5A);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0000_00F1, "STATUS after a write");
    reg_expect(part_reg(2, PART_INDICES), 0, "P2_INDICES after a write");
    reg_expect(REG_LISTS_SENT, 0, "LISTS_SENT after a write");
    reg_expect(REG_NI_RESETS, 0, "NI_RESETS after a write");

    // undefined addresses
    undefined = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h0F0, 12'h190, 12'h1A0, 12'h1FC,
                  12'h200, 12'h504, 12'h904, 12'hFFC, 12'h002, 12'h107};
    foreach (undefined[i]) begin
      reg_read(undefined[i], data, RESP_SLVERR);
      if (data !== 32'd0)
        fail($sformatf("read of undefined 0x%03h returns 0x%08h", undefined[i], data));
      reg_write(undefined[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    reg_expect(REG_TIMEOUT, 32'h0000_AB78, "TIMEOUT after writes to undefined addresses");
    reg_expect(REG_PRESSURE, 32'h0000_0155, "PRESSURE after writes to undefined addresses");

    // read and write of one register together
    for (int lag = 0; lag < 3; lag++) begin
      reg_read(REG_TIMEOUT, data_old);
      fork
        begin
          u_axil.write(REG_TIMEOUT, 32'h0000_0300 + lag, 4'hF, resp_write, ok_write, edge_write);
          done_write = u_axil.edge_count;
        end
        begin
          repeat (lag) @(posedge clk_axi);
          u_axil.read(REG_TIMEOUT, data, resp_read, ok_read, edge_read);
        end
      join
      if (!ok_write || !ok_read)
        fail("read and write of TIMEOUT aborted");
      else if (edge_read <= edge_write && data !== data_old)
        fail($sformatf("read accepted with the write (lag %0d) returned 0x%08h, expected the old 0x%08h", lag, data, data_old));
      else if (edge_read > done_write && data !== 32'h0000_0300 + lag)
        fail($sformatf("read accepted after the write response returned 0x%08h", data));
    end

    // read during a write
    u_axil.hold_bready = 14;
    fork
      begin
        u_axil.write(REG_PRESSURE, 32'h0000_00A0, 4'hF, resp_write, ok_write, edge_write);
        done_write = u_axil.edge_count;
      end
      begin
        repeat (3) @(posedge clk_axi);
        u_axil.read(REG_ID, data, resp_read, ok_read, edge_read);
        done_read = u_axil.edge_count;
      end
    join
    u_axil.hold_bready = 0;
    if (!ok_read || data !== ID_VALUE || done_read >= done_write)
      fail($sformatf("read of ID during a write returned 0x%08h at edge %0d, write done at %0d", data, done_read, done_write));
    reg_expect(REG_PRESSURE, PRESSURE_RESET, "PRESSURE");

    // address errors on every port
    u_axil.response_delay_max = 3;
    set_timeout(0);
    set_rsp_ready_rate(180);
    for (int p = 0; p < ports; p++) begin
      for (int i = 0; i < 48; i++) begin
        case (i % 6)
          1:       send_error(p);
          4:       send(p, 1'b0, {1'b1, 26'd0, 5'(i), random_offset()});
          default: send_index(p, (i * 5 + p) % 32);
        endcase
        if (i % 16 == 15)
          send_barrier(p);
      end
      send(p, 1'b0, {26'd0, 1'b1, 5'(p), random_offset()});
      send_barrier(p);
      // each of bits 63:37 alone
      // With TIMEOUT 0 the barriers keep the special-slot queue from filling behind open halves.
      for (int bit_index = 37; bit_index < 64; bit_index++) begin
        send(p, 1'b0, (64'd1 << bit_index) | index_addr((bit_index + p) % 32, random_offset()));
        send_index(p, (bit_index + p) % 32);
        if (bit_index % 4 == 3)
          send_barrier(p);
      end
      send_barrier(p);
    end
    core_cycles(40);
    wait_drained("address errors");
    set_rsp_ready_rate(256);
    check_counters("after address errors");

    // value flits for IDs that are not outstanding
    net_inject_stale = 3;
    while (net_inject_stale > 0 || !net_idle)
      @(posedge clk_core);
    core_cycles(40);
    check_counters("after stale value flits");

    // STATUS with open halves
    send_index(1, 3);
    send_index(1, 3);
    send_index(1, 4);
    core_cycles(60);
    reg_expect(REG_STATUS, 32'h0000_00D1, "STATUS with open halves in partition 1");
    send_barrier(1);
    wait_drained("partial half");
    reg_expect(REG_STATUS, 32'h0000_00F1, "STATUS at rest");

    // EVENT_CLEAR
    reg_write(REG_EVENT_CLEAR, 32'h0000_0002);
    reg_write(REG_EVENT_CLEAR, 32'h0000_0001, 4'b1110);
    reg_write(REG_EVENT_CLEAR, 32'h0000_0100);
    check_counters("after EVENT_CLEAR writes without bit 0");
    clear_counters();
    check_counters("after EVENT_CLEAR");

    // EVENT_CLEAR and a read of Pk_INDICES while port k takes one index a cycle
    set_timeout(0);
    for (int p = 0; p < ports; p++)
      clear_in_stream(p, p);
    clear_counters();
    check_counters("after EVENT_CLEAR in a stream of indices");
    u_axil.response_delay_max = 0;
    set_timeout(TIMEOUT_RESET);
  endtask

  // With an index taking its slot at every edge, the count read back depends only on the two handshakes. The clear
  // acts two clk_core edges after the write handshake, and the read takes the count two edges after its own, which
  // may or may not include the event of that edge.
  task automatic clear_in_stream(int port, int read_delay);
    localparam int STREAM = 240;
    localparam int MARGIN = 40;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    longint      accept;
    longint      first;
    longint      span;
    int          counted_min;
    int          gaps;

    accept_log[port].delete();
    log_accepts[port] = 1'b1;
    for (int i = 0; i < STREAM; i++)
      send_index(port, i % 32);
    while (accept_log[port].size() < MARGIN + 20)
      @(posedge clk_core);
    counters_exact = 1'b0;
    u_axil.write(REG_EVENT_CLEAR, 32'h1, 4'hF, resp, ok, accept);
    repeat (read_delay)
      @(posedge clk_axi);
    u_axil.read(part_reg(port, PART_INDICES), data, resp, ok, accept);
    while (stimulus[port].size() > 0 || req_valid[port])
      @(posedge clk_core);
    log_accepts[port] = 1'b0;

    first = accept_log[port][0];
    gaps  = 0;
    foreach (accept_log[port][i])
      if (accept_log[port][i] != first + i)
        gaps++;
    if (gaps != 0 || accept_log[port].size() != STREAM || write_handshake_cycle - MARGIN < first
        || read_handshake_cycle + MARGIN > first + STREAM - 1)
      fail($sformatf("port %0d: the stream around EVENT_CLEAR was not one index a cycle (%0d accepted, %0d gaps)",
                     port, accept_log[port].size(), gaps));
    span        = read_handshake_cycle - write_handshake_cycle;
    counted_min = int'(span) - 2;
    if (!ok || int'(data) < counted_min || int'(data) > counted_min + 1)
      fail($sformatf("P%0d_INDICES reads %0d with the read %0d cycles after EVENT_CLEAR in a stream of one index a cycle, expected %0d or %0d",
                     port, data, span, counted_min, counted_min + 1));
    else
      note($sformatf("P%0d_INDICES reads %0d with the read %0d cycles after EVENT_CLEAR", port, data, span));
    send_barrier(port);
    wait_drained("EVENT_CLEAR in a stream of indices");
  endtask

  // address errors fill the special-slot queue behind an index whose half is still open
  // With TIMEOUT 0 only a barrier or window pressure can close that half. Each port sends an index and 6 to 10 address
  // errors, one request a cycle with rsp_ready high, then a barrier at once, a barrier 100 cycles later, or after 8 or
  // more errors nothing, so that either a barrier is taken or an error or barrier is held at the port by the full queue.
  task automatic run_error_head();
    localparam int ROUNDS       = 4;
    localparam int LATE_BARRIER = 100;
    // a close within one scan or sweep, a round trip of about 170 cycles and a later barrier, with room to spare
    localparam int ANSWER_LIMIT = 1000;
    localparam int QUIET_CYCLES = 400;
    int     error_counts [ROUNDS * NUM_PORTS];
    int     barrier_modes [ROUNDS * NUM_PORTS];
    string  mode_names [3];
    int     errors [NUM_PORTS];
    int     mode [NUM_PORTS];
    int     owed [NUM_PORTS];
    int     lists_before [NUM_PORTS];
    longint started;
    longint slowest;
    bit     stuck;

    error_counts  = '{8, 9, 6, 10, 6, 7, 10, 7, 9, 8, 6, 10, 7, 10, 9, 8};
    barrier_modes = '{1, 0, 2, 1, 1, 2, 0, 1, 1, 0, 2, 0, 2, 1, 0, 1};
    mode_names    = '{"", " and a barrier", " and a later barrier"};
    set_timeout(0);
    net_expect_urgent = -1;
    slowest = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      started = core_cycle + 4;
      for (int p = 0; p < ports; p++) begin
        errors[p] = error_counts[NUM_PORTS * round + p];
        mode[p]   = barrier_modes[NUM_PORTS * round + p];
        send(p, 1'b0, index_addr($urandom_range(NUM_BUCKETS - 1, 0), random_offset()), started + 3 * p);
        repeat (errors[p])
          send_error(p);
        if (mode[p] != 0)
          send(p, 1'b1, {$urandom(), $urandom()}, mode[p] == 2 ? started + 3 * p + errors[p] + LATE_BARRIER : 0);
      end

      while (!traffic_idle() && core_cycle - started < ANSWER_LIMIT)
        @(posedge clk_core);
      if (core_cycle - started > slowest)
        slowest = core_cycle - started;
      stuck = 1'b0;
      for (int p = 0; p < ports; p++) begin
        owed[p] = outstanding(p) + stimulus[p].size() + int'(req_valid[p]);
        if (owed[p] > 0) begin
          stuck = 1'b1;
          fail($sformatf("port %0d, TIMEOUT 0: %0d of the %0d responses to an index, %0d address errors%s missing %0d cycles after the index, req_ready %b; a barrier closes every non-empty open half, an error or barrier held by a full special-slot queue raises window pressure, and an address error completes with rsp_error",
                         p, owed[p], 1 + errors[p] + int'(mode[p] != 0), errors[p], mode_names[mode[p]], ANSWER_LIMIT,
                         req_ready[p]));
        end
      end
      // a port that keeps req_ready low takes no barrier, so nothing can drain it
      if (stuck)
        return;
      wait_drained($sformatf("address errors behind an open head, round %0d", round));
    end
    note($sformatf("the last response of a round came at most %0d cycles after its first index, limit %0d", slowest,
                   ANSWER_LIMIT));

    // six errors fill the queue behind the head, and only indices follow
    // No error or barrier is held at the port and the free slots stay far above PRESSURE, so no half may close
    // until the barriers that end the round.
    started = core_cycle + 4;
    for (int p = 0; p < ports; p++) begin
      lists_before[p] = net_lists[p];
      send(p, 1'b0, index_addr(p, random_offset()), started + 3 * p);
      repeat (6)
        send_error(p);
      for (int i = 0; i < 40; i++)
        send_index(p, (p + 1 + i) % NUM_BUCKETS);
    end
    core_cycles(QUIET_CYCLES);
    for (int p = 0; p < ports; p++)
      if (net_lists[p] != lists_before[p])
        fail($sformatf("port %0d, TIMEOUT 0: halves closed and left as %0d lists with six address errors waiting behind the head and none held at the port, though only a barrier, window pressure or a full half closes a half",
                       p, net_lists[p] - lists_before[p]));
    for (int p = 0; p < ports; p++)
      send_barrier(p);
    wait_drained("six address errors and indices behind an open head");
    check_counters("after address errors behind an open head");
    set_timeout(TIMEOUT_RESET);
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] data;
    int unsigned padding_before;
    int          cut_counts [2];

    // core reset in traffic
    net_lst_low_rate = 16;
    set_rsp_ready_rate(200);
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 1 << 20, 220, 6, 4);
    core_cycles(1200);
    fork
      core_reset_pulse(24);
      begin
        core_cycles(4);
        reg_read(part_reg(0, PART_INDICES), data);
        if (data !== 0)
          fail($sformatf("P0_INDICES reads %0d during the core reset", data));
      end
    join
    core_cycles(600);
    flush_and_drain("core reset in traffic");

    // two core resets within one network round trip
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 1 << 20, 256, 4, 2);
    core_cycles(700);
    core_reset_pulse(8);
    core_cycles(30);
    // the first lists after the reset can leave later when the crossings settle late
    for (int wait_cycles = 0; wait_cycles < 200 && net_owed == 0; wait_cycles++)
      core_cycles(1);
    if (net_owed == 0)
      fail("two core resets: no value flit was owed to the engine at the second reset");
    core_reset_pulse(8);
    core_cycles(800);
    flush_and_drain("two core resets");

    // core reset inside a list of three and of four flits
    set_rsp_ready_rate(256);
    net_lst_low_rate = 0;
    cut_counts = '{12, 16};
    foreach (cut_counts[k]) begin
      net_stall_mid_list = 80;
      repeat (cut_counts[k])
        send_index(1, 3);
      send_barrier(1);
      while (!net_stalled_mid_list)
        @(posedge clk_core);
      core_cycles(3);
      if (!net_in_list)
        fail($sformatf("core reset inside a list of %0d: the list was not in progress on the network port", cut_counts[k]));
      padding_before = net_padding_flits;
      core_reset_pulse(8);
      net_stalled_mid_list = 1'b0;
      for (int p = 0; p < ports; p++)
        start_traffic(p, GEN_UNIFORM, k == 0 ? 300 : 100, 128, 8, 4);
      wait_generated();
      flush_and_drain($sformatf("core reset inside a list of %0d", cut_counts[k]));
      note($sformatf("%0d padding flits finished the list of %0d cut by the core reset", net_padding_flits - padding_before,
                     cut_counts[k]));
      reg_read(REG_STATUS, status);
      if (status[2] !== 1'b0 || status[0] !== 1'b1)
        fail($sformatf("STATUS 0x%08h after the stale value flits have drained", status));
    end

    // counters after the resets
    clear_counters();
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 400, 200, 8, 4);
    wait_generated();
    flush_and_drain("after core resets");
    check_counters("after the core resets");
  endtask

  // a core reset 0 to 15 cycles after the value flit of the head is taken, held 2 to 12 cycles
  // The network returns value flit 0 of a list of four flits in the network cycle after it takes list flit 0, so the
  // value reaches the partition while the list is still being sent.
  task automatic run_reset_head_flit();
    int          port;
    int          node;
    int unsigned echoes;

    net_delay         = 16;
    net_expect_urgent = 1;
    for (int delay = 0; delay < 16; delay++) begin
      note($sformatf("core resets %0d cycles after the head's value flit", delay));
      for (int length = 2; length <= 12; length++) begin
        port   = (delay + length) % ports;
        node   = (5 * delay + length) % buckets;
        echoes = u_network.echo_flits;
        u_network.head_echo = 1'b1;
        repeat (HALF_SIZE)
          send_index(port, node);
        wait (u_network.echo_flits != echoes);
        u_network.head_echo = 1'b0;
        repeat (delay)
          @(posedge clk_core);
        #(period_ns * 0.3);
        core_reset_pulse(length, 1'b1);

        // the first requests after the release
        send_index(port, node);
        send_index(port, (node + 7) % buckets);
        send_barrier(port);
        wait_drained($sformatf("core reset %0d cycles after the head's value flit, held %0d cycles", delay, length));
      end
    end
    net_delay = 100;
  endtask

  task automatic run_reset_ni();
    logic [31:0] status;
    logic [31:0] resets_before;
    logic [31:0] resets_after;
    int          lists_before;
    int          delivered [4];
    longint      started;
    int unsigned flits_before;

    // replay of every outstanding half
    // 63 halves of each partition are out with flit 0 held back, and half 1 of bucket 25 fills while the link is
    // down, so that its grant comes first after the replay pulse.
    net_out_of_order = 1'b1;
    net_flit0_first  = 1'b0;
    net_slow_delay   = 3000;
    for (int p = 0; p < ports; p++) begin
      for (int b = 0; b < buckets; b++)
        send_index(p, b);
      send_barrier(p);
      for (int b = 0; b < buckets; b++)
        if (b != 17 && b != 25)
          send_index(p, b);
      repeat (16)
        send_index(p, 17);
      send_barrier(p);
    end
    started = core_cycle;
    while (net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3] < 4 * 63 && core_cycle - started < 3000)
      @(posedge clk_core);
    core_cycles(300);
    for (int p = 0; p < ports; p++) begin
      if (net_lists[p] != 63)
        fail($sformatf("port %0d: %0d lists before the network reset, expected 63", p, net_lists[p]));
      expected_duplicates[p] = net_value_flits[p];
    end
    fork
      ni_reset_pulse(60);
      begin
        core_cycles(2);
        net_out_of_order = 1'b0;
        for (int p = 0; p < ports; p++)
          repeat (16)
            send_index(p, 25);
      end
    join
    started = core_cycle;
    while (replays_due > 0 && core_cycle - started < 2000)
      @(posedge clk_core);
    if (replays_due > 0) begin
      fail($sformatf("%0d halves outstanding at the network reset were not shipped again", replays_due));
      finish_run();
    end
    wait_drained("replay of every half");
    check_counters("after the replay of every half");

    // network reset with the value queue of partition 0 full
    // Sixteen full lists wait for the link and return together, so the top runs out of credits.
    counters_exact   = 1'b0;
    net_lst_low_rate = 256;
    for (int b = 0; b < 16; b++)
      repeat (16)
        send_index(0, b);
    core_cycles(400);
    net_delay        = 150;
    net_lst_low_rate = 0;
    flits_before     = net_value_flits[0];
    started          = core_cycle;
    while (net_value_flits[0] < flits_before + 12 && core_cycle - started < 2000)
      @(posedge clk_core);
    ni_reset_pulse(10);
    net_delay = 100;
    wait_drained("network reset inside a burst of value flits");

    // network reset in traffic
    clear_counters();
    net_lst_low_rate = 8;
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 1 << 20, 220, 4, 3);
    core_cycles(1500);
    counters_exact = 1'b0;
    ni_reset_pulse(12);
    reg_read(REG_STATUS, status);
    core_cycles(800);
    flush_and_drain("network reset in traffic");
    reg_expect(REG_NI_RESETS, 1, "NI_RESETS after one network reset");

    // replayed flits returned out of order: flit 0 last before the reset, first after it
    clear_counters();
    net_out_of_order = 1'b1;
    net_flit0_first  = 1'b0;
    net_slow_delay   = 400;
    lists_before     = net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3];
    for (int p = 0; p < ports; p++)
      for (int b = 8; b < 16; b++)
        repeat (16)
          send_index(p, b);
    while (net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3] < lists_before + 32)
      @(posedge clk_core);
    core_cycles(300);
    for (int p = 0; p < ports; p++) begin
      delivered[p]           = net_value_flits[p];
      expected_duplicates[p] = delivered[p];
    end
    ni_reset_pulse(10);
    net_flit0_first = 1'b1;
    for (int p = 0; p < ports; p++)
      for (int b = 8; b < 16; b++)
        repeat (32)
          send_index(p, b);
    wait_drained("replay returned out of order");
    net_out_of_order = 1'b0;
    for (int p = 0; p < ports; p++)
      if (delivered[p] == 0)
        fail($sformatf("port %0d: no value flit arrived before the network reset", p));
    check_counters("after the replay");
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS 0x%08h after the replay", status));

    // second network reset while the first handshake ends, then a barrier during the replay
    // Half 0 of buckets 0 to 15 is out with flit 0 held back and half 0 of buckets 16 to 31 is open. The second
    // reset comes while the network side still acknowledges the first flush, so both resets give one replay.
    clear_counters();
    set_timeout(0);
    net_out_of_order = 1'b1;
    net_flit0_first  = 1'b0;
    net_slow_delay   = 3000;
    for (int p = 0; p < ports; p++) begin
      for (int b = 0; b < 16; b++)
        repeat (16)
          send_index(p, b);
      for (int b = 16; b < buckets; b++)
        repeat (3)
          send_index(p, b);
    end
    started = core_cycle;
    while (net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3] < 64 && core_cycle - started < 3000)
      @(posedge clk_core);
    core_cycles(300);
    for (int p = 0; p < ports; p++)
      expected_duplicates[p] = net_value_flits[p];
    ni_reset_pulse(10);
    repeat (ni_ready_cycles - 6)
      @(posedge clk_ni);
    ni_reset_pulse(10);
    // NI_RESETS counts replays
    seen_ni_resets--;
    net_out_of_order = 1'b0;
    wait_ni_ready();
    for (int p = 0; p < ports; p++)
      send_barrier(p);
    wait_drained("second network reset as the handshake ends");
    for (int p = 0; p < ports; p++)
      if (net_lists[p] != 48)
        fail($sformatf("port %0d: %0d lists, expected 16 before the resets, 16 replays and 16 closed by the barrier",
                       p, net_lists[p]));
    check_counters("after two network resets in one handshake");

    // second network reset as the acknowledgement falls, at each phase of clk_ni against clk_core
    // The clocks come back to one phase every ten network cycles, so a handshake started at one phase always takes the
    // same time. A single reset measures it, and in the pair that follows the second reset comes just after the
    // core side has seen the acknowledgement fall. One list of each port stays outstanding throughout.
    counters_exact   = 1'b0;
    net_out_of_order = 1'b1;
    lists_before     = net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3];
    for (int p = 0; p < ports; p++)
      repeat (16)
        send_index(p, 28);
    while (net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3] < lists_before + 4)
      @(posedge clk_core);
    core_cycles(300);
    reg_read(REG_NI_RESETS, resets_before);
    for (int phase = 0; phase < 10; phase++) begin
      ni_phase_align(phase);
      ni_reset_pulse(10);
      wait_ni_ready();
      core_cycles(40);
      ni_phase_align(phase);
      ni_reset_pulse(10);
      repeat (ni_ready_cycles - 3)
        @(posedge clk_ni);
      ni_reset_pulse(10);
      wait_ni_ready();
      core_cycles(40);
    end
    net_out_of_order = 1'b0;
    wait_drained("second network reset as the acknowledgement falls");
    // at some phases the core side replays between the two resets of a pair
    reg_read(REG_NI_RESETS, resets_after);
    if (resets_after - resets_before < 20 || resets_after - resets_before > 30)
      fail($sformatf("NI_RESETS grew by %0d over ten single resets and ten pairs", resets_after - resets_before));

    // second network reset halfway through the handshake, while the network side still sees the flush request
    net_out_of_order = 1'b1;
    lists_before     = net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3];
    for (int p = 0; p < ports; p++)
      repeat (16)
        send_index(p, 29);
    while (net_lists[0] + net_lists[1] + net_lists[2] + net_lists[3] < lists_before + 4)
      @(posedge clk_core);
    core_cycles(300);
    for (int k = 0; k < 4; k++) begin
      ni_reset_pulse(10);
      repeat (ni_ready_cycles / 2 - 2 + k)
        @(posedge clk_ni);
      ni_reset_pulse(10);
      wait_ni_ready();
      core_cycles(40);
    end
    net_out_of_order = 1'b0;
    wait_drained("second network reset halfway through the handshake");

    // short network resets inside a burst of value flits
    // Every list holds indices of one bank, so each of its flits takes four cycles to scatter, and the value queues
    // are still busy when the handshake after a one-cycle reset ends. Each reset starts where a clk_ni edge trails a
    // clk_core edge by about 0.75 ns, the phase at which that handshake is two core cycles shorter than at most others.
    net_lst_low_rate = 256;
    for (int p = 0; p < ports; p++)
      for (int group = 0; group < 8; group++)
        repeat (16)
          for (int b = 0; b < 4; b++)
            send_index(p, 4 * group + b);
    for (int p = 0; p < ports; p++)
      while (stimulus[p].size() > 0)
        @(posedge clk_core);
    core_cycles(100);
    net_delay        = 150;
    net_lst_low_rate = 0;
    for (int k = 0; k < 8; k++) begin
      flits_before = net_value_flits[0];
      started      = core_cycle;
      while (net_value_flits[0] < flits_before + 20 && core_cycle - started < 2000)
        @(posedge clk_core);
      if (net_value_flits[0] < flits_before + 20)
        break;
      ni_phase_align(8 + k % 2);
      ni_reset_pulse(1);
    end
    net_delay = 100;
    wait_drained("short network resets inside a burst of value flits");
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          ok;
    longint      accept;
    int          accepted_at_assert;
    int          accepted_at_read;
    longint      asserted;
    longint      released;
    int          ready_edges;

    set_timeout(100);
    reg_write(REG_PRESSURE, 200);
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 1 << 20, 64, 4, 2);
    core_cycles(800);

    // register reset during a write and a read
    u_axil.hold_bready = 30;
    fork
      begin
        u_axil.write(REG_TIMEOUT, 32'h0000_0777, 4'hF, resp, ok, accept);
        if (ok)
          fail("write in progress completed across the register reset");
      end
      begin
        u_axil.read(REG_PRESSURE, data, resp, ok, accept);
        u_axil.read(REG_PRESSURE, data, resp, ok, accept);
      end
      begin
        core_cycles(6);
        #(period_ns * 0.4);
        rst_axi_n          = 1'b0;
        counters_exact     = 1'b0;
        accepted_at_assert = seen_indices[0];
        asserted           = core_cycle;
      end
    join
    u_axil.hold_bready = 0;
    core_cycles(14);
    #(period_ns * 0.6);
    rst_axi_n = 1'b1;
    released  = core_cycle;
    net_timeout_min = 100;
    net_timeout_max = 0;

    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after the register reset");
    reg_expect(REG_PRESSURE, PRESSURE_RESET, "PRESSURE after the register reset");
    // an index is counted when it takes its sequence slot. up to three requests accepted before the assertion can
    // still wait in the input register and skid buffer, behind a barrier sweep, and take their slots after the release
    accepted_at_read = seen_indices[0];
    reg_read(part_reg(0, PART_INDICES), data);
    if (int'(data) > int'(seen_indices[0]) - accepted_at_assert + INPUT_BUFFER
        || int'(data) < accepted_at_read - accepted_at_assert - 64)
      fail($sformatf("P0_INDICES reads %0d after the register reset, %0d indices accepted since it", data,
                     seen_indices[0] - accepted_at_assert));

    // traffic under the reset values
    // a list closed under the old TIMEOUT can wait behind urgent lists long after the release. the reset value is
    // judged from the point where every request accepted before the assertion has been answered
    while (core_cycle - released < 100 || !answered_before(asserted))
      @(posedge clk_core);
    net_timeout_min = TIMEOUT_RESET;
    core_cycles(2200);
    flush_and_drain("register reset");

    // register reset at rest, through the synchronizer and with test_mode bypassing it
    // A read waits from the release, so axi_arready follows in the cycle after the register logic leaves reset.
    for (int bypass = 0; bypass < 2; bypass++) begin
      test_mode            = 1'(bypass);
      u_axil.release_edges = bypass == 1 ? 1 : 3;
      @(posedge clk_axi);
      #(period_ns * 0.5);
      rst_axi_n      = 1'b0;
      counters_exact = 1'b0;
      repeat (4)
        @(posedge clk_axi);
      #(period_ns * 0.5);
      rst_axi_n = 1'b1;
      fork
        u_axil.read(REG_ID, data, resp, ok, accept);
        begin
          ready_edges = 0;
          do begin
            @(posedge clk_axi);
            ready_edges++;
          end while (axi_arready !== 1'b1 && ready_edges < 10);
        end
      join
      if (!ok || data !== ID_VALUE)
        fail($sformatf("read of ID after a register reset with test_mode %0d returned 0x%08h", bypass, data));
      if (ready_edges != (bypass == 1 ? 2 : 4))
        fail($sformatf("axi_arready seen at clk_axi edge %0d after the release with test_mode %0d, expected %0d",
                       ready_edges, bypass, bypass == 1 ? 2 : 4));
      // test_mode falls only once the synchronizer has released too
      repeat (4)
        @(posedge clk_axi);
      test_mode            = 1'b0;
      u_axil.release_edges = 3;
    end

    clear_counters();
    for (int p = 0; p < ports; p++)
      start_traffic(p, GEN_UNIFORM, 300, 200, 6, 3);
    wait_generated();
    flush_and_drain("after the register reset");
    check_counters("after the register reset");
  endtask

  initial begin
    rst_core_n   = 1'b0;
    rst_ni_n     = 1'b0;
    rst_axi_n    = 1'b0;
    test_mode    = 1'b0;
    period_ns    = 0.909;
    ni_engine_id = 3'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    void'($urandom(seed));
    if (!$value$plusargs("ni_phase_ps=%d", ni_phase_ps))
      ni_phase_ps = name_hash({test_name, "phase"}) % 1000;
    if (!$value$plusargs("engine=%d", engine))
      engine = test_name == "reset_axi" ? 5 : 1 + name_hash({test_name, "engine"}) % 7;
    ni_engine_id = engine[2:0];

    ports   = NUM_PORTS;
    buckets = NUM_BUCKETS;
    bench_init();
    model_init(ni_engine_id);
    void'($value$plusargs("partition_latency_bound=%d", port_latency_bound));
    core_period_ps = real'(core_high_ps + core_low_ps);
    counters_exact = 1'b1;
    seen_ni_resets = 0;
    ni_ready_cycles = 0;
    core_edge_ns    = 0.0;
    pressure_exact = 1'b0;
    stall_limit    = STALL_LIMIT;
    run_limit      = RUN_LIMIT;
    for (int p = 0; p < ports; p++)
      expected_duplicates[p] = 0;
    $display("test %s: clk_core %0d ps, clk_ni phase %0d ps, engine %0d, seed %0d",
             test_name, core_high_ps + core_low_ps, ni_phase_ps, engine, seed);

    fork
      watchdog();
    join_none
    power_up();

    // a comma-separated list runs its tests one after the other, each from the rest the one before left
    split_tests(test_name, tests);
    foreach (tests[i])
      case (tests[i])
        "workload":        run_workload(1, "indices_per_cycle");
        "interleave4":     run_workload(4, "indices_per_cycle_interleave4");
        "interleave32":    run_workload(32, "indices_per_cycle_interleave32");
        "ordering":        run_ordering();
        "timeout":         run_timeout();
        "timeout_wrap":    run_timeout_wrap();
        "pressure":        run_pressure();
        "latency":         run_latency();
        "tag_run":         run_tag_run();
        "timeout_tag":     run_timeout_tag();
        "barrier_tag":     run_barrier_tag();
        "registers":       run_registers();
        "error_head":      run_error_head();
        "reset_core":      run_reset_core();
        "reset_head_flit": run_reset_head_flit();
        "reset_ni":        run_reset_ni();
        "reset_axi":       run_reset_axi();
        default:           fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish_run();
  end

endmodule
