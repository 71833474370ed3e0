package despina_rge_bench_pkg;

  import rge_ref_pkg::*;

  localparam int MAX_FAILS = 20;

  typedef enum int {
    GEN_OFF     = 0,
    GEN_UNIFORM = 1,
    GEN_STRIDE  = 2
  } gen_mode_t;

  typedef struct packed {
    logic        barrier;
    logic [63:0] addr;
    logic [63:0] not_before;
  } stimulus_t;

  int     fail_count;
  real    core_period_ps;
  longint core_cycle;
  longint ni_cycle;
  longint progress;

  // requester stimulus and generator settings
  stimulus_t stimulus [NUM_PORTS][$];
  gen_mode_t gen_mode        [NUM_PORTS];
  int        gen_remaining   [NUM_PORTS];
  int        gen_rate        [NUM_PORTS];
  int        gen_error_rate  [NUM_PORTS];
  int        gen_barrier_rate[NUM_PORTS];
  int        gen_next_node   [NUM_PORTS];
  int        rsp_ready_rate  [NUM_PORTS];
  bit        requester_busy  [NUM_PORTS];
  bit        log_accepts     [NUM_PORTS];
  longint    accept_log      [NUM_PORTS][$];

  // counts mirrored against the event counters
  int unsigned seen_indices  [NUM_PORTS];
  int unsigned seen_barriers [NUM_PORTS];
  int unsigned seen_errors   [NUM_PORTS];
  int unsigned index_responses[NUM_PORTS];

  // head-of-order latency, in core cycles
  bit     latency_check;
  real    latency_bound;
  real    latency_max;
  int     latency_samples;

  // head-of-order latency at the partition ports, in core cycles
  int     port_latency_bound;
  int     port_monitors;
  int     port_latency_max;
  int     port_latency_idle_max;
  int     port_latency_samples;
  int     port_latency_idle_samples;
  int     head_latency_antecedents;
  int     head_latency_stalled_antecedents;
  int     head_latency_met;
  int     head_latency_stalled_met;

  // list offsets of the latest shipment of each list ID, by flit
  logic [3:0][127:0] list_offsets [256];

  // network model settings
  int  net_delay;
  int  net_interleave;
  int  net_list_gap;
  bit  net_out_of_order;
  bit  net_flit0_first;
  int  net_slow_delay;
  int  net_lst_low_rate;
  int  net_stall_mid_list;
  int  net_inject_stale;
  bit  net_stalled_mid_list;
  int  net_expect_urgent;
  int  net_timeout_min;
  int  net_timeout_max;

  // network model state and counts
  int unsigned net_lists          [NUM_PORTS];
  int unsigned net_value_flits    [NUM_PORTS];
  int unsigned net_timeout_lists  [NUM_PORTS];
  int unsigned net_urgent_partial [NUM_PORTS];
  int unsigned net_stale_flits;
  int unsigned net_resets;
  int unsigned net_padding_flits;
  int          net_owed;
  bit          net_idle;
  bit          net_in_list;
  longint      net_list_done_cycle  [256];
  int unsigned net_list_serial;

  // halves that the engine owes the network again after a network reset
  bit          replay_due   [256];
  int          replay_count [256];
  int          replays_due;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= MAX_FAILS)
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic logic [31:0] random_offset();
    /*verilator no_inline_task*/
    logic [31:0] offset;
    do
      offset = $urandom();
    while (offset == 0);
    return offset;
  endfunction

  function automatic logic [63:0] index_addr(int node, logic [31:0] offset);
    /*verilator no_inline_task*/
    return {27'd0, node[4:0], offset};
  endfunction

  function automatic logic [63:0] error_addr();
    /*verilator no_inline_task*/
    logic [26:0] upper;
    do
      upper = 27'($urandom());
    while (upper == 0);
    return {upper, 5'($urandom()), random_offset()};
  endfunction

  function automatic void bench_init();
    fail_count = 0;
    core_period_ps = 909.0;
    core_cycle = 0;
    ni_cycle   = 0;
    progress   = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      stimulus[p].delete();
      accept_log[p].delete();
      gen_mode[p]         = GEN_OFF;
      gen_remaining[p]    = 0;
      gen_rate[p]         = 256;
      gen_error_rate[p]   = 0;
      gen_barrier_rate[p] = 0;
      gen_next_node[p]    = 0;
      rsp_ready_rate[p]   = 256;
      requester_busy[p]   = 1'b0;
      log_accepts[p]      = 1'b0;
      index_responses[p]  = 0;
    end
    latency_check      = 1'b0;
    latency_bound      = 0.0;
    latency_max        = 0.0;
    latency_samples    = 0;
    port_latency_bound        = 8;
    port_latency_max          = 0;
    port_latency_idle_max     = 0;
    port_latency_samples      = 0;
    port_latency_idle_samples = 0;
    head_latency_antecedents         = 0;
    head_latency_stalled_antecedents = 0;
    head_latency_met                 = 0;
    head_latency_stalled_met         = 0;
    net_delay          = 100;
    net_interleave     = 1;
    net_list_gap       = 0;
    net_out_of_order   = 1'b0;
    net_flit0_first    = 1'b0;
    net_slow_delay     = 300;
    net_lst_low_rate   = 0;
    net_stall_mid_list = 0;
    net_inject_stale   = 0;
    net_stalled_mid_list = 1'b0;
    net_expect_urgent  = -1;
    net_timeout_min    = int'(TIMEOUT_RESET);
    net_timeout_max    = 0;
    net_resets         = 0;
    net_padding_flits  = 0;
    net_owed           = 0;
    net_idle           = 1'b1;
    net_in_list        = 1'b0;
    net_list_serial    = 0;
    replays_due        = 0;
    for (int i = 0; i < 256; i++) begin
      net_list_done_cycle[i] = -1;
      replay_due[i]          = 1'b0;
      replay_count[i]        = 0;
    end
    clear_counts();
  endfunction

  // mirrors of the event counters, cleared with them
  function automatic void clear_counts();
    for (int p = 0; p < NUM_PORTS; p++) begin
      seen_indices[p]       = 0;
      seen_barriers[p]      = 0;
      seen_errors[p]        = 0;
      net_lists[p]          = 0;
      net_value_flits[p]    = 0;
      net_timeout_lists[p]  = 0;
      net_urgent_partial[p] = 0;
    end
    net_stale_flits = 0;
  endfunction

endpackage
