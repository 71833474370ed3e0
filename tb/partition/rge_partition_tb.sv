`timescale 1ns/1ps

module rge_partition_tb;

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  localparam int PORT        = 0;
  localparam int STALL_LIMIT = 4000;
  localparam int RUN_LIMIT   = 60000;

  logic          clk;
  logic          rst_core_n;
  logic          rst_n;
  logic [1:0]    reset_sync;

  logic          req_valid;
  logic          req_ready;
  logic [63:0]   req_addr;
  logic          req_barrier;
  logic          rsp_valid;
  logic          rsp_ready;
  logic [63:0]   rsp_data;
  logic          rsp_error;
  logic          lst_valid;
  logic          lst_ready;
  logic [127:0]  lst_data;
  logic [4:0]    lst_bucket;
  logic          lst_half;
  logic [1:0]    lst_flit;
  logic [4:0]    lst_count;
  logic          lst_last;
  logic          lst_urgent;
  logic          val_valid;
  logic [255:0]  val_data;
  logic [4:0]    val_bucket;
  logic          val_half;
  logic [1:0]    val_flit;
  logic [4:0]    val_count;
  logic [7:0]    val_list_id;
  logic          val_credit;
  logic          rel_valid;
  logic [7:0]    rel_list_id;
  logic [15:0]   cfg_timeout;
  logic [9:0]    cfg_pressure;
  logic          cfg_replay;
  logic          evt_index;
  logic          evt_list;
  logic          evt_flit;
  logic          evt_barrier;
  logic          evt_error;
  logic          evt_timeout;
  logic          evt_pressure;
  logic          evt_duplicate;
  logic          sts_idle;
  logic          sts_return_idle;
  logic [3:0]    scan_out;

  string  test_name;
  real    period_ns;
  int     high_ps;
  int     low_ps;
  int     seed;
  int     engine;

  rge_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_barrier    (req_barrier),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_error),
    .lst_valid      (lst_valid),
    .lst_ready      (lst_ready),
    .lst_data       (lst_data),
    .lst_bucket     (lst_bucket),
    .lst_half       (lst_half),
    .lst_flit       (lst_flit),
    .lst_count      (lst_count),
    .lst_last       (lst_last),
    .lst_urgent     (lst_urgent),
    .val_valid      (val_valid),
    .val_data       (val_data),
    .val_bucket     (val_bucket),
    .val_half       (val_half),
    .val_flit       (val_flit),
    .val_count      (val_count),
    .val_list_id    (val_list_id),
    .val_credit     (val_credit),
    .rel_valid      (rel_valid),
    .rel_list_id    (rel_list_id),
    .cfg_timeout    (cfg_timeout),
    .cfg_pressure   (cfg_pressure),
    .cfg_replay     (cfg_replay),
    .evt_index      (evt_index),
    .evt_list       (evt_list),
    .evt_flit       (evt_flit),
    .evt_barrier    (evt_barrier),
    .evt_error      (evt_error),
    .evt_timeout    (evt_timeout),
    .evt_pressure   (evt_pressure),
    .evt_duplicate  (evt_duplicate),
    .sts_idle       (sts_idle),
    .sts_return_idle(sts_return_idle),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  rge_requester #(.PORT(PORT)) u_requester (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_barrier (req_barrier),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_error   (rsp_error)
  );

  rge_partition_network #(.PORT(PORT)) u_network (
    .clk         (clk),
    .rst_n       (rst_n),
    .lst_valid   (lst_valid),
    .lst_ready   (lst_ready),
    .lst_data    (lst_data),
    .lst_bucket  (lst_bucket),
    .lst_half    (lst_half),
    .lst_flit    (lst_flit),
    .lst_count   (lst_count),
    .lst_last    (lst_last),
    .lst_urgent  (lst_urgent),
    .val_valid   (val_valid),
    .val_data    (val_data),
    .val_bucket  (val_bucket),
    .val_half    (val_half),
    .val_flit    (val_flit),
    .val_count   (val_count),
    .val_list_id (val_list_id),
    .val_credit  (val_credit),
    .rel_valid   (rel_valid),
    .rel_list_id (rel_list_id)
  );

  rge_port_latency u_port_latency (
    .clk        (clk),
    .rst_n      (rst_n),
    .val_valid  (val_valid),
    .val_flit   (val_flit),
    .val_count  (val_count),
    .val_list_id(val_list_id),
    .val_credit (val_credit),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

  // clock
  initial begin
    clk = 1'b0;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  always @(negedge clk)
    core_cycle++;

  // the top's reset synchronizer, asserted at once and released after two edges
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  assign rst_n = reset_sync[1];

  // event pulses
  int unsigned evt_counts [8];

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      evt_counts[PART_INDICES]    += 32'(evt_index === 1'b1);
      evt_counts[PART_LISTS]      += 32'(evt_list === 1'b1);
      evt_counts[PART_FLITS]      += 32'(evt_flit === 1'b1);
      evt_counts[PART_BARRIERS]   += 32'(evt_barrier === 1'b1);
      evt_counts[PART_ERRORS]     += 32'(evt_error === 1'b1);
      evt_counts[PART_TIMEOUTS]   += 32'(evt_timeout === 1'b1);
      evt_counts[PART_PRESSURE]   += 32'(evt_pressure === 1'b1);
      evt_counts[PART_DUPLICATES] += 32'(evt_duplicate === 1'b1);
    end
  end

  function automatic int name_hash(string text);
    int hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++)
      hash = (hash * 31 + int'(text[i])) & 32'h7FFF_FFFF;
    return hash;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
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
      cycles(500);
      if (progress != last_progress) begin
        last_progress = progress;
        still         = 0;
      end else begin
        still += 500;
      end
      if (still >= STALL_LIMIT) begin
        note($sformatf("%0d responses owed, stimulus %0d, req_ready %b, rsp_valid %b, %0d value flits owed",
                       outstanding(PORT), stimulus[PORT].size(), req_ready, rsp_valid, u_network.owed));
        fail($sformatf("no progress for %0d cycles", still));
        finish_run();
      end
      if (core_cycle > RUN_LIMIT) begin
        fail($sformatf("run longer than %0d cycles", RUN_LIMIT));
        finish_run();
      end
      if (fail_count >= MAX_FAILS)
        finish_run();
    end
  endtask

  // traffic

  function automatic bit traffic_idle();
    return !requester_busy[PORT] && stimulus[PORT].size() == 0 && gen_remaining[PORT] == 0 && outstanding(PORT) == 0
           && u_network.idle();
  endfunction

  function automatic void send_index(int node);
    stimulus_t item;
    item.barrier    = 1'b0;
    item.addr       = index_addr(node, random_offset());
    item.not_before = 0;
    stimulus[PORT].push_back(item);
  endfunction

  function automatic void send_barrier();
    stimulus_t item;
    item.barrier    = 1'b1;
    item.addr       = {$urandom(), $urandom()};
    item.not_before = 0;
    stimulus[PORT].push_back(item);
  endfunction

  function automatic void start_traffic(gen_mode_t mode, int count, int rate, int error_rate, int barrier_rate);
    gen_mode[PORT]         = mode;
    gen_remaining[PORT]    = count;
    gen_rate[PORT]         = rate;
    gen_error_rate[PORT]   = error_rate;
    gen_barrier_rate[PORT] = barrier_rate;
  endfunction

  task automatic wait_drained(string what);
    longint start;
    start = core_cycle;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: traffic did not drain", what));
        finish_run();
      end
    end
    cycles(8);
    if (sts_idle !== 1'b1 || sts_return_idle !== 1'b1)
      fail($sformatf("%s: sts_idle %b sts_return_idle %b at rest", what, sts_idle, sts_return_idle));
  endtask

  task automatic flush_and_drain(string what);
    gen_remaining[PORT] = 0;
    send_barrier();
    wait_drained(what);
  endtask

  // event pulses against the bench's own counts, at rest
  task automatic check_events(string when);
    int unsigned expected_counts [8];
    string       names [8] = '{"evt_index", "evt_list", "evt_flit", "evt_barrier", "evt_error", "evt_timeout",
                               "evt_pressure", "evt_duplicate"};
    expected_counts[PART_INDICES]    = seen_indices[PORT];
    expected_counts[PART_LISTS]      = u_network.lists;
    expected_counts[PART_FLITS]      = u_network.value_flits;
    expected_counts[PART_BARRIERS]   = seen_barriers[PORT];
    expected_counts[PART_ERRORS]     = seen_errors[PORT];
    expected_counts[PART_TIMEOUTS]   = u_network.timeout_lists;
    expected_counts[PART_PRESSURE]   = u_network.urgent_partial;
    expected_counts[PART_DUPLICATES] = 0;
    for (int k = 0; k < 8; k++) begin
      // urgent partial lists also come from barriers
      if (k == PART_PRESSURE ? evt_counts[k] > expected_counts[k] : evt_counts[k] != expected_counts[k])
        fail($sformatf("%s: %0d pulses of %s, expected %s%0d", when, evt_counts[k], names[k],
                       k == PART_PRESSURE ? "at most " : "", expected_counts[k]));
    end
    if (u_network.releases != u_network.lists)
      fail($sformatf("%s: %0d lists shipped and %0d released", when, u_network.lists, u_network.releases));
  endtask

  task automatic report_latency();
    if (port_latency_idle_samples == 0)
      fail("no head-of-order value was measured at the partition ports on an idle return path");
    $display("FIGURE partition_head_latency_cycles %0d", port_latency_idle_max);
    $display("FIGURE partition_head_latency_queued_cycles %0d", port_latency_max);
    $display("partition head latency: %0d samples on an idle return path (longest %0d), %0d in all (longest %0d)",
             port_latency_idle_samples, port_latency_idle_max, port_latency_samples, port_latency_max);
    $display("traffic: %0d indices, %0d barriers, %0d errors, %0d lists (%0d full, %0d by timeout), %0d value flits",
             seen_indices[PORT], seen_barriers[PORT], seen_errors[PORT], u_network.lists, u_network.full_lists,
             u_network.timeout_lists, u_network.value_flits);
  endtask

  // power-up, with the design's assertions off until the registers have been reset
  task automatic power_up();
    $assertoff;
    rst_core_n = 1'b1;
    #(0.1);
    rst_core_n = 1'b0;
    cycles(12);
    #(0.3);
    rst_core_n = 1'b1;
    $asserton;
    cycles(8);
  endtask

  // runs

  // a cyclic stride like the top's latency run, then single lists that return to an idle partition
  // lists come back at once, but with gaps between them, so that a head-of-order flit finds the return path empty
  task automatic run_latency();
    int count;
    u_network.list_gap = 32;
    start_traffic(GEN_STRIDE, 1200, 256, 0, 0);
    while (gen_remaining[PORT] > 0)
      @(posedge clk);
    flush_and_drain("cyclic-stride load");

    for (int list = 0; list < 48; list++) begin
      count = $urandom_range(HALF_SIZE, 1);
      repeat (count)
        send_index(list % NUM_BUCKETS);
      if (count < HALF_SIZE)
        send_barrier();
      wait_drained($sformatf("single list %0d", list));
    end
    check_events("after the latency run");
    report_latency();
  endtask

  // uniform load with errors, barriers, timeouts, a slow requester and a network that returns flits late and out of order
  task automatic run_workload();
    longint start_cycle;
    int     start_responses;
    u_network.return_delay    = 12;
    u_network.return_spread   = 60;
    u_network.grant_hold_rate = 32;
    u_network.send_idle_rate  = 24;
    cfg_timeout               = 16'd400;
    rsp_ready_rate[PORT]      = 240;
    start_traffic(GEN_UNIFORM, 9000, 256, 3, 0);
    fork
      while (gen_remaining[PORT] > 0) begin
        cycles(1500);
        send_barrier();
      end
    join_none
    cycles(2000);
    start_cycle     = core_cycle;
    start_responses = index_responses[PORT];
    cycles(4000);
    $display("indices answered per cycle at the partition: %0.3f",
             real'(index_responses[PORT] - start_responses) / real'(core_cycle - start_cycle));
    while (gen_remaining[PORT] > 0)
      @(posedge clk);
    flush_and_drain("workload");
    check_events("after the workload");
    report_latency();
  endtask

  initial begin
    rst_core_n   = 1'b0;
    cfg_timeout  = TIMEOUT_RESET[15:0];
    cfg_pressure = PRESSURE_RESET[9:0];
    cfg_replay   = 1'b0;
    period_ns    = 0.909;
    for (int k = 0; k < 8; k++)
      evt_counts[k] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    void'($urandom(seed));
    if (!$value$plusargs("engine=%d", engine))
      engine = 1 + name_hash({test_name, "engine"}) % 7;

    bench_init();
    model_init(3'(engine));
    core_period_ps = real'(high_ps + low_ps);
    // the bound is the sign-off goal's to judge, unless a run asks for it here
    port_latency_bound = 1 << 20;
    void'($value$plusargs("partition_latency_bound=%d", port_latency_bound));
    $display("test %s: clk %0d ps, engine %0d, seed %0d", test_name, high_ps + low_ps, engine, seed);

    fork
      watchdog();
    join_none
    power_up();

    case (test_name)
      "latency":  run_latency();
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
