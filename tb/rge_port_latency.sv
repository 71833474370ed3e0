module rge_port_latency (
  input logic        clk,
  input logic        rst_n,
  input logic        val_valid,
  input logic [1:0]  val_flit,
  input logic [4:0]  val_count,
  input logic [7:0]  val_list_id,
  input logic        val_credit,
  input logic        rsp_valid,
  input logic        rsp_ready,
  input logic [63:0] rsp_data
);

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  typedef struct {
    bit          head;
    bit          idle;
    longint      cycle;
    logic [63:0] data;
    bit [38:0]   key;
  } arrival_t;

  arrival_t    arrivals [int];
  bit [3:0]    flit_banks [$];
  longint      cycle;
  int unsigned answered;
  bit          held;

  initial begin
    port_monitors++;
    cycle    = 0;
    answered = 0;
    held     = 1'b0;
  end

  function automatic void take_sample(arrival_t arrival);
    int latency;
    latency = int'(cycle - arrival.cycle);
    port_latency_samples++;
    if (latency > port_latency_max)
      port_latency_max = latency;
    if (arrival.idle) begin
      port_latency_idle_samples++;
      if (latency > port_latency_idle_max)
        port_latency_idle_max = latency;
    end
    // the bound is checked for a flit that meets an idle return path
    if (arrival.idle && latency > port_latency_bound)
      fail($sformatf("%m: head-of-order value 0x%016h on rsp_data %0d cycles after its flit at the val port, bound %0d",
                     arrival.data, latency, port_latency_bound));
  endfunction

  // every edge sees the response side first, so a flit taken in the edge that hands over the last earlier
  // response counts as the head
  always @(posedge clk) begin
    int          port;
    int          slot;
    logic [4:0]  node;
    logic [31:0] offset;
    bit [38:0]   key;
    bit [3:0]    banks;
    bit [3:0]    busy;

    cycle++;
    if (rst_n !== 1'b1) begin
      arrivals.delete();
      flit_banks.delete();
      answered = 0;
      held     = 1'b0;
    end else begin
      // response presented
      if (rsp_valid === 1'b1 && !held) begin
        slot = int'(answered % WINDOW);
        if (arrivals.exists(slot)) begin
          if (arrivals[slot].head && arrivals[slot].data === rsp_data)
            take_sample(arrivals[slot]);
          arrivals.delete(slot);
        end
      end
      held = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        answered++;

      // credits come back in flit order
      if (val_credit === 1'b1 && flit_banks.size() > 0)
        void'(flit_banks.pop_front());
      busy = '0;
      foreach (flit_banks[i])
        busy |= flit_banks[i];

      // value flit taken
      if (val_valid === 1'b1) begin
        port  = id_partition(val_list_id);
        node  = val_list_id[5:1];
        banks = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (!lane_used(int'(val_flit), lane, int'(val_count)))
            continue;
          offset = list_offsets[val_list_id][val_flit][32 * lane +: 32];
          key    = address_key(port, node, offset);
          if (!known.exists(key)) begin
            banks = 4'hF;
            continue;
          end
          slot = int'(known[key].seq);
          banks[slot % 4] = 1'b1;
          if (arrivals.exists(slot) && arrivals[slot].key == key)
            continue;
          arrivals[slot] = '{head: slot == int'(answered % WINDOW) && !busy[slot % 4],
                             idle: flit_banks.size() == 0,
                             cycle: cycle,
                             data: remote_value(node, offset, engine_id),
                             key: key};
        end
        flit_banks.push_back(banks);
      end
    end
  end

endmodule
