package rge_ref_pkg;

  localparam int NUM_PORTS   = 4;
  localparam int NUM_BUCKETS = 32;
  localparam int HALF_SIZE   = 16;
  localparam int WINDOW      = 1024;
  // req_ready is registered: three requests past a stall wait in the input stages without a sequence slot,
  // and the response register and its skid hold three responses whose slots are already free
  localparam int INPUT_BUFFER  = 3;
  localparam int OUTPUT_BUFFER = 3;
  localparam int PORT_LIMIT    = WINDOW + INPUT_BUFFER + OUTPUT_BUFFER;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_TIMEOUT        = 12'h004;
  localparam logic [11:0] REG_PRESSURE       = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_EVENT_CLEAR    = 12'h010;
  localparam logic [11:0] REG_PART_BASE      = 12'h100;
  localparam logic [11:0] REG_PART_STRIDE    = 12'h020;
  localparam logic [11:0] REG_LISTS_SENT     = 12'h180;
  localparam logic [11:0] REG_VALUES_STEERED = 12'h184;
  localparam logic [11:0] REG_STALE_DROPS    = 12'h188;
  localparam logic [11:0] REG_NI_RESETS      = 12'h18C;

  localparam int PART_INDICES    = 0;
  localparam int PART_LISTS      = 1;
  localparam int PART_FLITS      = 2;
  localparam int PART_BARRIERS   = 3;
  localparam int PART_ERRORS     = 4;
  localparam int PART_TIMEOUTS   = 5;
  localparam int PART_PRESSURE   = 6;
  localparam int PART_DUPLICATES = 7;

  localparam logic [31:0] ID_VALUE       = 32'h5247_0001;
  localparam logic [31:0] TIMEOUT_RESET  = 32'd2048;
  localparam logic [31:0] PRESSURE_RESET = 32'd160;
  localparam logic [31:0] TIMEOUT_MASK   = 32'h0000_FFFF;
  localparam logic [31:0] PRESSURE_MASK  = 32'h0000_03FF;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    KIND_INDEX   = 2'd0,
    KIND_ERROR   = 2'd1,
    KIND_BARRIER = 2'd2
  } kind_t;

  // ni_lst_hdr fields, msb first
  typedef struct packed {
    logic [2:0] engine;
    logic [4:0] node;
    logic [7:0] list_id;
    logic [1:0] flit;
    logic [3:0] count_m1;
    logic       last;
    logic       urgent;
  } list_header_t;

  typedef struct packed {
    kind_t        kind;
    logic [4:0]   node;
    logic [31:0]  offset;
    logic [9:0]   seq;
    logic [63:0]  data;
    logic         error;
    logic [63:0]  accept_cycle;
  } expect_t;

  typedef struct packed {
    logic [9:0]  seq;
    logic [63:0] accept_cycle;
    logic [63:0] arrival_ps;
    logic [31:0] list_serial;
  } address_info_t;

  logic [2:0] engine_id;

  // per requester: responses still owed, in order
  expect_t     expected [NUM_PORTS][$];
  int unsigned accepted [NUM_PORTS];

  // every index address seen, keyed by {port, node, offset}
  address_info_t known [bit [38:0]];

  function automatic logic [63:0] remote_value(logic [4:0] node, logic [31:0] offset, logic [2:0] engine);
    /*verilator no_inline_task*/
    logic [31:0] scrambled;
    scrambled = offset * 32'h9E37_79B1;
    return {offset ^ {engine, node, 24'h3C_A5_96}, scrambled ^ {node, engine, 24'h0F_1E_2D}};
  endfunction

  function automatic logic [63:0] barrier_word(logic [9:0] seq);
    return {54'b0, seq};
  endfunction

  function automatic bit is_address_error(logic [63:0] addr);
    return addr[63:37] != '0;
  endfunction

  function automatic int flits_of(int count);
    return (count + 3) / 4;
  endfunction

  function automatic logic [7:0] list_id_of(int partition, int bucket, int half);
    return {partition[1:0], bucket[4:0], half[0]};
  endfunction

  function automatic int id_partition(logic [7:0] id);
    return int'(id[7:6]);
  endfunction

  function automatic int id_bucket(logic [7:0] id);
    return int'(id[5:1]);
  endfunction

  function automatic bit lane_used(int flit, int lane, int count);
    return 4 * flit + lane < count;
  endfunction

  function automatic logic [11:0] part_reg(int partition, int counter);
    /*verilator no_inline_task*/
    return REG_PART_BASE + REG_PART_STRIDE * partition[1:0] + 12'(4 * counter);
  endfunction

  function automatic string register_name(logic [11:0] addr);
    string counters [8] = '{"INDICES", "LISTS", "FLITS", "BARRIERS", "ERRORS", "TIMEOUTS", "PRESSURE", "DUPLICATES"};
    case (addr)
      REG_ID:             return "ID";
      REG_TIMEOUT:        return "TIMEOUT";
      REG_PRESSURE:       return "PRESSURE";
      REG_STATUS:         return "STATUS";
      REG_EVENT_CLEAR:    return "EVENT_CLEAR";
      REG_LISTS_SENT:     return "LISTS_SENT";
      REG_VALUES_STEERED: return "VALUES_STEERED";
      REG_STALE_DROPS:    return "STALE_DROPS";
      REG_NI_RESETS:      return "NI_RESETS";
      default: ;
    endcase
    if (addr >= REG_PART_BASE && addr < REG_LISTS_SENT && addr[1:0] == 2'b00)
      return $sformatf("P%0d_%s", (addr - REG_PART_BASE) / REG_PART_STRIDE, counters[addr[4:2]]);
    return $sformatf("0x%03h", addr);
  endfunction

  function automatic bit [38:0] address_key(int port, logic [4:0] node, logic [31:0] offset);
    return {port[1:0], node, offset};
  endfunction

  function automatic void model_init(logic [2:0] engine);
    engine_id = engine;
    known.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected[p].delete();
      accepted[p] = 0;
    end
  endfunction

  // requests in flight are lost and the sequence restarts
  function automatic void model_core_reset();
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected[p].delete();
      accepted[p] = 0;
    end
  endfunction

  function automatic expect_t model_accept(int port, logic barrier, logic [63:0] addr, longint cycle);
    expect_t       record;
    address_info_t info;
    record.node         = addr[36:32];
    record.offset       = addr[31:0];
    record.seq          = accepted[port][9:0];
    record.accept_cycle = cycle;
    if (barrier) begin
      record.kind  = KIND_BARRIER;
      record.data  = barrier_word(record.seq);
      record.error = 1'b0;
    end else if (is_address_error(addr)) begin
      record.kind  = KIND_ERROR;
      record.data  = 64'd0;
      record.error = 1'b1;
    end else begin
      record.kind  = KIND_INDEX;
      record.data  = remote_value(record.node, record.offset, engine_id);
      record.error = 1'b0;
      info.seq          = record.seq;
      info.accept_cycle = cycle;
      info.arrival_ps   = '0;
      info.list_serial  = '0;
      known[address_key(port, record.node, record.offset)] = info;
    end
    accepted[port]++;
    expected[port].push_back(record);
    return record;
  endfunction

  function automatic bit address_known(int port, logic [4:0] node, logic [31:0] offset);
    return known.exists(address_key(port, node, offset));
  endfunction

  function automatic longint accept_cycle_of(int port, logic [4:0] node, logic [31:0] offset);
    bit [38:0] key;
    key = address_key(port, node, offset);
    if (!known.exists(key))
      return -1;
    return longint'(known[key].accept_cycle);
  endfunction

  // first arrival of a value at the network port, for the latency check
  function automatic void note_arrival(int port, logic [4:0] node, logic [31:0] offset, longint time_ps);
    bit [38:0] key;
    key = address_key(port, node, offset);
    if (known.exists(key) && known[key].arrival_ps == 0)
      known[key].arrival_ps = time_ps;
  endfunction

  // the first list that carried an index, numbered in the order lists reach the network
  function automatic void note_shipped(int port, logic [4:0] node, logic [31:0] offset, int unsigned serial);
    bit [38:0] key;
    key = address_key(port, node, offset);
    if (known.exists(key) && known[key].list_serial == 0)
      known[key].list_serial = serial;
  endfunction

  function automatic int unsigned list_serial_of(int port, logic [4:0] node, logic [31:0] offset);
    bit [38:0] key;
    key = address_key(port, node, offset);
    if (!known.exists(key))
      return 0;
    return int'(known[key].list_serial);
  endfunction

  function automatic longint arrival_of(int port, logic [4:0] node, logic [31:0] offset);
    bit [38:0] key;
    key = address_key(port, node, offset);
    if (!known.exists(key))
      return 0;
    return longint'(known[key].arrival_ps);
  endfunction

  function automatic int outstanding(int port);
    return expected[port].size();
  endfunction

endpackage
