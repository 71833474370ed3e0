`timescale 1ns/1ps

module rge_partition_tb;

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  localparam int PORT        = 0;
  localparam int STALL_LIMIT = 4000;
  localparam int RUN_LIMIT   = 60000;

  // longest head-of-order latency of the directed head cases, in core cycles
  localparam int QUEUED_HEAD_BOUND = 14;
  localparam int IDLE_RUN_BOUND    = 8;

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

  // head value of a directed case, from its flit at the val pins to its value on rsp_data
  bit          head_armed;
  logic [4:0]  head_bucket;
  logic        head_half;
  logic [63:0] head_value;
  logic [31:0] head_offset;
  longint      head_flit_cycle = -1;
  int          head_latency;
  int          head_flits_ahead;

  always @(posedge clk) begin
    if (head_armed && rst_n === 1'b1) begin
      if (head_flit_cycle < 0 && val_valid === 1'b1 && val_bucket == head_bucket && val_flit == 2'd0
          && val_data[63:0] === head_value) begin
        head_flit_cycle  = core_cycle;
        head_half        = val_half;
        head_flits_ahead = u_network.CREDITS - 1 - u_network.credits;
        if (expected[PORT].size() == 0 || expected[PORT][0].node != head_bucket
            || expected[PORT][0].offset != head_offset)
          fail("directed head: the head index is not the oldest request when its flit arrives");
      end
      if (head_flit_cycle >= 0 && rsp_valid === 1'b1 && rsp_data === head_value) begin
        head_latency = int'(core_cycle - head_flit_cycle);
        head_armed   = 1'b0;
      end
    end
  end

  // tag macro 0 around the head's tag read, at the macro pins
  // the head's read met a run when the macro was written in the four cycles before it and again in the four after.
  // A close writes no tag, so a run of closes is seen at evt_timeout and at the bucket macros' padded word writes
  logic [3:0]  tag_write_history;
  logic [3:0]  close_history;
  longint      head_read_cycle = -1;
  bit          head_writes_before;
  bit          head_writes_after;
  bit          head_closes_before;
  bit          head_closes_after;
  bit          closes_by_timeout;

  always @(posedge clk) begin
    bit write;
    bit read;
    bit close;
    write = dut.u_tag_ram0.ce === 1'b1 && dut.u_tag_ram0.we === 1'b1;
    read  = dut.u_tag_ram0.ce === 1'b1 && dut.u_tag_ram0.we === 1'b0;
    if (closes_by_timeout)
      close = evt_timeout === 1'b1;
    else
      close = dut.u_bucket_ram0.ce === 1'b1 && dut.u_bucket_ram0.we === 1'b1
              || dut.u_bucket_ram1.ce === 1'b1 && dut.u_bucket_ram1.we === 1'b1;
    if (rst_n !== 1'b1) begin
      tag_write_history = '0;
      close_history     = '0;
    end else begin
      if (head_flit_cycle >= 0 && head_read_cycle < 0 && read
          && dut.u_tag_ram0.addr == {head_bucket, head_half, 2'd0}) begin
        head_read_cycle    = core_cycle;
        head_writes_before = |tag_write_history;
        head_closes_before = |close_history;
      end else if (head_read_cycle >= 0 && core_cycle - head_read_cycle <= 4) begin
        head_writes_after |= write;
        head_closes_after |= close;
      end
      tag_write_history = {tag_write_history[2:0], write};
      close_history     = {close_history[2:0], close};
    end
  end

  // timeout closes and barriers at the event pins
  longint      first_timeout_cycle = -1;
  int unsigned pass_timeout_closes;
  longint      barrier_cycle = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && evt_timeout === 1'b1) begin
      if (first_timeout_cycle < 0)
        first_timeout_cycle = core_cycle;
      if (core_cycle - first_timeout_cycle < NUM_BUCKETS)
        pass_timeout_closes++;
    end
    if (rst_n === 1'b1 && evt_barrier === 1'b1)
      barrier_cycle = core_cycle;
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

  // directed head cases

  typedef enum int {
    QUEUED_SPREAD,
    QUEUED_ONE_BANK,
    QUEUED_HEAD_BANK
  } queued_banks_t;

  // tag writes to macro 0 while the head's flit returns
  typedef enum int {
    RUN_NONE,
    RUN_PAIRS,
    RUN_TIMEOUTS,
    RUN_BARRIER
  } tag_run_t;

  typedef struct {
    int latency;
    int held;
    bit met;
    int closes;
  } head_case_t;

  localparam int HEAD_NODE    = 1;
  localparam int QUEUED_NODE  = 2;
  localparam int HEAD_TIMEOUT = 200;

  function automatic logic [31:0] send_index_at(int node, longint not_before);
    stimulus_t   item;
    logic [31:0] offset;
    offset          = random_offset();
    item.barrier    = 1'b0;
    item.addr       = index_addr(node, offset);
    item.not_before = not_before;
    stimulus[PORT].push_back(item);
    return offset;
  endfunction

  task automatic wait_lists(int unsigned count, string what);
    longint start;
    start = core_cycle;
    while (u_network.lists < count || u_network.granted) begin
      @(posedge clk);
      if (core_cycle - start > 2000) begin
        fail($sformatf("%s: lists not shipped", what));
        finish_run();
      end
    end
  endtask

  task automatic wait_event(ref longint seen, input int limit, input string what);
    longint start;
    start = core_cycle;
    while (seen < 0) begin
      @(posedge clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("directed head: no %s within %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // Head index H on node 1, then 16 indices to each of nodes 2 to 5, either node by node (spread banks) or in turn,
  // so that node 2's entries are four sequence numbers apart and the lanes of each of its flits share one bank, a bank
  // other than H's or H's own. The network holds every value flit until the five lists have left, then sends the
  // first flits of node 2's list and H's flit on consecutive cycles.
  // The runs put one index in every bucket and then write tag macro 0 once per bucket on consecutive cycles: a second
  // index to every bucket completes pair 0, or the scan closes the 32 one-entry halves by timeout, or a barrier sweep
  // closes them. After the timeout closes two more indices to every bucket write pair 0 of the reopened half.
  task automatic queued_head(queued_banks_t banks, int ahead, bit fill_first, tag_run_t run, int run_phase,
                             output head_case_t result);
    int          order [4];
    int unsigned lists_before;
    int unsigned short_before;
    longint      head_close;
    longint      pass;
    longint      release_cycle;

    wait_drained("before a directed head");
    cfg_timeout             = 16'(HEAD_TIMEOUT);
    net_timeout_min         = HEAD_TIMEOUT;
    u_network.hold_values   = 1'b1;
    u_network.return_delay  = 1;
    u_network.return_spread = 0;
    u_network.list_gap      = 0;
    lists_before            = u_network.lists;
    first_timeout_cycle     = -1;

    head_offset = send_index_at(HEAD_NODE, 0);
    order = banks == QUEUED_HEAD_BANK ? '{3, 4, 5, QUEUED_NODE} : '{QUEUED_NODE, 3, 4, 5};
    if (banks == QUEUED_SPREAD) begin
      foreach (order[k])
        repeat (HALF_SIZE)
          void'(send_index_at(order[k], 0));
    end else begin
      repeat (HALF_SIZE)
        foreach (order[k])
          void'(send_index_at(order[k], 0));
    end
    wait_lists(lists_before + 5, "directed head");

    result        = '{latency: -1, held: 0, met: 1'b0, closes: 0};
    head_close    = first_timeout_cycle;
    barrier_cycle = -1;
    short_before  = u_network.lists - u_network.full_lists;
    release_cycle = core_cycle + 2 * NUM_BUCKETS + 8;
    case (run)
      RUN_PAIRS: begin
        for (int node = 0; node < NUM_BUCKETS; node++)
          void'(send_index_at(node, 0));
        for (int node = 0; node < NUM_BUCKETS; node++)
          void'(send_index_at(node, release_cycle + run_phase));
        accept_log[PORT].delete();
        log_accepts[PORT] = 1'b1;
      end
      RUN_TIMEOUTS: begin
        // The scan closes bucket 0 one cycle before H's bucket 1 and every 32 cycles. First entries placed half a
        // scan period more than TIMEOUT before one of those passes all expire in it, whatever the pipeline delays.
        if (head_close < 0) begin
          fail("directed head: H's half closed without a timeout close at evt_timeout");
          finish_run();
        end
        pass = head_close - 1;
        while (pass - HEAD_TIMEOUT - NUM_BUCKETS / 2 < core_cycle + 4)
          pass += NUM_BUCKETS;
        for (int node = 0; node < NUM_BUCKETS; node++)
          void'(send_index_at(node, pass - HEAD_TIMEOUT - NUM_BUCKETS / 2));
        for (int node = 0; node < NUM_BUCKETS; node++)
          repeat (2)
            void'(send_index_at(node, pass));
        first_timeout_cycle = -1;
        pass_timeout_closes = 0;
        release_cycle       = pass + run_phase;
      end
      RUN_BARRIER: begin
        for (int node = 0; node < NUM_BUCKETS; node++)
          void'(send_index_at(node, 0));
        send_barrier();
        wait_event(barrier_cycle, 4 * NUM_BUCKETS, "barrier");
        release_cycle = barrier_cycle + run_phase;
      end
      default: ;
    endcase
    while (core_cycle < release_cycle)
      @(posedge clk);

    head_bucket        = 5'(HEAD_NODE);
    head_value         = remote_value(5'(HEAD_NODE), head_offset, engine_id);
    head_flit_cycle    = -1;
    head_latency       = -1;
    head_flits_ahead   = -1;
    head_read_cycle    = -1;
    head_writes_before = 1'b0;
    head_writes_after  = 1'b0;
    head_closes_before = 1'b0;
    head_closes_after  = 1'b0;
    closes_by_timeout  = run == RUN_TIMEOUTS;
    head_armed         = 1'b1;

    // three flits whose tag reads fill the buffer, back before H's flit leaves, so that H meets an idle return path
    if (fill_first) begin
      for (int flit = 0; flit < 3; flit++)
        u_network.return_order.push_back('{bucket: QUEUED_NODE + 1, flit: flit});
      while (u_network.return_order.size() > 0 || u_network.credits < u_network.CREDITS)
        @(posedge clk);
    end
    for (int flit = 0; flit < ahead; flit++)
      u_network.return_order.push_back('{bucket: QUEUED_NODE, flit: flit});
    u_network.return_order.push_back('{bucket: HEAD_NODE, flit: 0});
    u_network.hold_values = 1'b0;
    while (head_armed && core_cycle < release_cycle + 400)
      @(posedge clk);
    result.latency = head_latency;
    if (run == RUN_TIMEOUTS || run == RUN_BARRIER)
      result.met = head_closes_before && head_closes_after;
    else
      result.met = head_writes_before && head_writes_after;
    if (head_armed) begin
      head_armed = 1'b0;
      fail("directed head: the head value did not reach rsp_data");
    end else if (head_flits_ahead != ahead) begin
      fail($sformatf("directed head: %0d flits ahead of the head, expected %0d", head_flits_ahead, ahead));
    end
    if (head_read_cycle < 0)
      fail("directed head: the head's tag read was not seen at tag macro 0");
    if (run == RUN_TIMEOUTS && (first_timeout_cycle < pass || first_timeout_cycle >= pass + NUM_BUCKETS))
      fail($sformatf("directed head: first timeout close of the run at cycle %0d, expected in the pass from %0d",
                     first_timeout_cycle, pass));
    flush_and_drain("directed head");
    result.closes = int'(pass_timeout_closes);

    // the closing barrier finds every half closed already
    if (run == RUN_BARRIER && u_network.lists - u_network.full_lists - short_before != NUM_BUCKETS)
      fail($sformatf("directed head: %0d short lists around the barrier, expected one for each of the %0d buckets",
                     u_network.lists - u_network.full_lists - short_before, NUM_BUCKETS));

    // the run's indices may wait in the binner while a tag write buffer is nearly full, but all of them must pass
    if (run == RUN_PAIRS) begin
      log_accepts[PORT] = 1'b0;
      if (accept_log[PORT].size() < 2 * NUM_BUCKETS + 1)
        fail($sformatf("directed head: %0d requests accepted around the run", accept_log[PORT].size()));
      else
        result.held = int'(accept_log[PORT][2 * NUM_BUCKETS - 1] - accept_log[PORT][NUM_BUCKETS]) - (NUM_BUCKETS - 1);
    end
    cfg_timeout     = TIMEOUT_RESET[15:0];
    net_timeout_min = int'(TIMEOUT_RESET);
  endtask

  task automatic sweep_tag_run(string name, queued_banks_t banks, int ahead, bit fill_first, tag_run_t run,
                               int phase_low, int phase_high, int bound);
    head_case_t result;
    int         worst;
    int         worst_phase;
    int         inner_worst;
    int         held_max;
    int         closes_low;
    int         closes_high;
    string      met;
    string      latencies;
    string      run_meets;
    bit         inner_met;
    worst       = -1;
    inner_worst = -1;
    held_max    = 0;
    closes_low  = NUM_BUCKETS;
    closes_high = 0;
    met         = "";
    latencies   = "";
    run_meets   = run == RUN_TIMEOUTS || run == RUN_BARRIER ? "closes" : "tag writes";
    for (int phase = phase_low; phase <= phase_high; phase++) begin
      queued_head(banks, ahead, fill_first, run, phase, result);
      if (result.latency > worst) begin
        worst       = result.latency;
        worst_phase = phase;
      end
      if (phase != phase_low && phase != phase_high && result.latency > inner_worst)
        inner_worst = result.latency;
      held_max    = result.held > held_max ? result.held : held_max;
      closes_low  = result.closes < closes_low ? result.closes : closes_low;
      closes_high = result.closes > closes_high ? result.closes : closes_high;
      met       = {met, result.met ? "1" : "0"};
      latencies = {latencies, $sformatf(" %0d", result.latency)};
    end
    $display("FIGURE partition_head_latency_%s_cycles %0d", name, worst);
    note($sformatf("%s: phases %0d to %0d took%s cycles, longest first at phase %0d", name, phase_low, phase_high,
                   latencies, worst_phase));
    note($sformatf("%s: the head's tag read met %s on both sides at phases %s", name, run_meets, met));
    if (run == RUN_PAIRS)
      note($sformatf("%s: the run's 32 indices took up to %0d cycles more than one a cycle", name, held_max));
    if (run == RUN_TIMEOUTS)
      note($sformatf("%s: the first pass of the scan closed %0d to %0d of the %0d one-entry halves", name, closes_low,
                     closes_high, NUM_BUCKETS));

    // A flat sweep peaks at every phase, so only a peak that no inner phase reaches counts as lying at an end.
    if (inner_worst < worst)
      fail($sformatf("%s: the longest latency lies at the end of the phase sweep", name));
    inner_met = 1'b1;
    for (int i = 1; i < met.len() - 1; i++)
      inner_met &= met[i] == "1";
    if (!inner_met)
      fail($sformatf("%s: the head's tag read did not meet %s on both sides at every inner phase", name, run_meets));
    if (worst > bound)
      fail($sformatf("%s: head-of-order value on rsp_data %0d cycles after its flit, bound %0d", name, worst, bound));
  endtask

  task automatic run_queued_head();
    string      names [3] = '{"queued_spread", "queued_one_bank", "queued_head_bank"};
    head_case_t result;
    int         queued_bound;
    int         idle_bound;
    queued_bound = QUEUED_HEAD_BOUND;
    idle_bound   = IDLE_RUN_BOUND;
    void'($value$plusargs("queued_head_bound=%d", queued_bound));
    void'($value$plusargs("idle_run_bound=%d", idle_bound));

    for (int banks = QUEUED_SPREAD; banks <= QUEUED_HEAD_BANK; banks++) begin
      queued_head(queued_banks_t'(banks), 3, 1'b0, RUN_NONE, 0, result);
      $display("FIGURE partition_head_latency_%s_cycles %0d", names[banks], result.latency);
      if (result.latency > queued_bound)
        fail($sformatf("%s: head-of-order value on rsp_data %0d cycles after its flit, bound %0d", names[banks],
                       result.latency, queued_bound));
    end
    sweep_tag_run("queued_run", QUEUED_ONE_BANK, 3, 1'b0, RUN_PAIRS, -12, 2, queued_bound);
    sweep_tag_run("idle_run", QUEUED_SPREAD, 0, 1'b1, RUN_PAIRS, -12, 2, idle_bound);
    sweep_tag_run("timeout_run", QUEUED_SPREAD, 0, 1'b1, RUN_TIMEOUTS, -8, 10, idle_bound);
    sweep_tag_run("barrier_run", QUEUED_SPREAD, 0, 1'b1, RUN_BARRIER, 0, 12, idle_bound);
    check_events("after the directed head cases");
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
      "latency":     run_latency();
      "workload":    run_workload();
      "queued_head": run_queued_head();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
