module rge_partition_network #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lst_valid,
  output logic         lst_ready,
  input  logic [127:0] lst_data,
  input  logic [4:0]   lst_bucket,
  input  logic         lst_half,
  input  logic [1:0]   lst_flit,
  input  logic [4:0]   lst_count,
  input  logic         lst_last,
  input  logic         lst_urgent,
  output logic         val_valid,
  output logic [255:0] val_data,
  output logic [4:0]   val_bucket,
  output logic         val_half,
  output logic [1:0]   val_flit,
  output logic [4:0]   val_count,
  output logic [7:0]   val_list_id,
  input  logic         val_credit,
  input  logic         rel_valid,
  input  logic [7:0]   rel_list_id
);

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  localparam int CREDITS = 4;

  typedef struct {
    logic [7:0]  list_id;
    int          flit;
    int          count;
    longint      due;
    longint      order;
  } value_flit_t;

  typedef struct {
    int bucket;
    int flit;
  } return_slot_t;

  // settings, written by the testbench
  int return_delay;
  int return_spread;
  int list_gap;
  int grant_hold_rate;
  int send_idle_rate;
  bit hold_values;

  // value flits to send first, in this order, by bucket and flit number
  return_slot_t return_order [$];

  // counts
  int unsigned lists;
  int unsigned full_lists;
  int unsigned urgent_partial;
  int unsigned timeout_lists;
  int unsigned value_flits;
  int unsigned releases;
  int unsigned owed;

  value_flit_t       waiting [$];
  longint            cycle;
  longint            serial;
  longint            gap_end;
  int                credits;
  bit                outstanding [256];
  int                owed_by_id [256];
  logic [3:0][127:0] offsets [256];

  // granted list in transit on lst_*
  bit          granted;
  bit          grant_edge;
  int          next_flit;
  int          list_flits;
  logic [7:0]  list_id;
  logic [4:0]  list_bucket;
  logic        list_half;
  logic [4:0]  list_count;
  logic        list_urgent;

  initial begin
    lst_ready       = 1'b0;
    val_valid       = 1'b0;
    val_data        = '0;
    val_bucket      = '0;
    val_half        = 1'b0;
    val_flit        = '0;
    val_count       = '0;
    val_list_id     = '0;
    return_delay    = 1;
    return_spread   = 0;
    list_gap        = 0;
    grant_hold_rate = 0;
    send_idle_rate  = 0;
    hold_values     = 1'b0;
    cycle           = 0;
    serial          = 0;
    clear();
    clear_counts();
  end

  function automatic void clear();
    waiting.delete();
    gap_end    = 0;
    credits    = CREDITS;
    granted    = 1'b0;
    grant_edge = 1'b0;
    next_flit  = 0;
    owed       = 0;
    return_order.delete();
    for (int i = 0; i < 256; i++) begin
      outstanding[i] = 1'b0;
      owed_by_id[i]  = 0;
    end
  endfunction

  function automatic void clear_counts();
    lists          = 0;
    full_lists     = 0;
    urgent_partial = 0;
    timeout_lists  = 0;
    value_flits    = 0;
    releases       = 0;
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && !granted && owed == 0;
  endfunction

  // list flits

  function automatic void grant();
    list_id     = list_id_of(PORT, int'(lst_bucket), int'(lst_half));
    list_bucket = lst_bucket;
    list_half   = lst_half;
    list_count  = lst_count;
    list_urgent = lst_urgent;
    list_flits  = flits_of(int'(lst_count));
    if (lst_count == 0 || lst_count > 5'(HALF_SIZE))
      fail($sformatf("list of bucket %0d half %0d offered with count %0d", lst_bucket, lst_half, lst_count));
    if (outstanding[list_id])
      fail($sformatf("list 0x%02h offered again before its release", list_id));
    if (lst_count == 5'(HALF_SIZE) && lst_urgent)
      fail($sformatf("full list 0x%02h marked urgent", list_id));
    outstanding[list_id] = 1'b1;
    granted    = 1'b1;
    grant_edge = 1'b1;
    next_flit  = 0;
    lists++;
    if (lst_count == 5'(HALF_SIZE))
      full_lists++;
    else if (lst_urgent)
      urgent_partial++;
    else
      timeout_lists++;
    progress++;
  endfunction

  function automatic void take_flit();
    logic [31:0] offset;
    value_flit_t entry;
    if (lst_valid !== 1'b1 || lst_flit != 2'(next_flit) || lst_bucket != list_bucket || lst_half != list_half
        || lst_count != list_count || lst_urgent != list_urgent) begin
      fail($sformatf("list 0x%02h flit %0d expected, lst_valid %b flit %0d bucket %0d half %0d count %0d urgent %b",
                     list_id, next_flit, lst_valid, lst_flit, lst_bucket, lst_half, lst_count, lst_urgent));
      granted = 1'b0;
      return;
    end
    if (lst_last !== (next_flit == list_flits - 1))
      fail($sformatf("list 0x%02h of %0d entries: flit %0d has last %b", list_id, list_count, next_flit, lst_last));
    for (int lane = 0; lane < 4; lane++) begin
      offset = lst_data[32 * lane +: 32];
      if (!lane_used(next_flit, lane, int'(list_count))) begin
        if (offset !== '0)
          fail($sformatf("list 0x%02h flit %0d padding lane %0d carries 0x%08h", list_id, next_flit, lane, offset));
      end else if (!address_known(PORT, list_bucket, offset)) begin
        fail($sformatf("list 0x%02h flit %0d lane %0d: offset 0x%08h was never requested for node %0d",
                       list_id, next_flit, lane, offset, list_bucket));
      end
    end
    offsets[list_id][next_flit] = lst_data;
    list_offsets[list_id][next_flit] = lst_data;

    entry.list_id = list_id;
    entry.flit    = next_flit;
    entry.count   = int'(list_count);
    entry.due     = cycle + return_delay + (return_spread > 0 ? $urandom_range(return_spread, 0) : 0);
    entry.order   = serial++;
    waiting.push_back(entry);
    owed++;
    owed_by_id[list_id]++;
    progress++;
    next_flit++;
    if (next_flit == list_flits)
      granted = 1'b0;
  endfunction

  // value flits

  // with a list gap, flits leave in list order and a list starts only after the gap
  // a listed flit is taken from the oldest list of its bucket, since both halves of a bucket can be out
  function automatic int pick();
    int best;
    best = -1;
    if (return_order.size() > 0) begin
      foreach (waiting[i])
        if (best < 0 && id_bucket(waiting[i].list_id) == return_order[0].bucket
            && waiting[i].flit == return_order[0].flit)
          best = i;
      if (best >= 0)
        void'(return_order.pop_front());
      return best;
    end
    if (hold_values)
      return -1;
    foreach (waiting[i])
      if ((list_gap > 0 || waiting[i].due <= cycle)
          && (best < 0 || waiting[i].due < waiting[best].due
              || waiting[i].due == waiting[best].due && waiting[i].order < waiting[best].order))
        best = i;
    if (best >= 0 && (waiting[best].due > cycle || waiting[best].flit == 0 && cycle < gap_end))
      return -1;
    return best;
  endfunction

  function automatic void send(int index);
    value_flit_t entry;
    logic [4:0]  node;
    logic [31:0] offset;
    entry = waiting[index];
    waiting.delete(index);
    node = entry.list_id[5:1];
    for (int lane = 0; lane < 4; lane++) begin
      offset = offsets[entry.list_id][entry.flit][32 * lane +: 32];
      if (lane_used(entry.flit, lane, entry.count)) begin
        val_data[64 * lane +: 64] <= remote_value(node, offset, engine_id);
        note_arrival(PORT, node, offset, now_ps());
      end else begin
        val_data[64 * lane +: 64] <= {$urandom(), $urandom()};
      end
    end
    val_valid   <= 1'b1;
    val_bucket  <= node;
    val_half    <= entry.list_id[0];
    val_flit    <= 2'(entry.flit);
    val_count   <= 5'(entry.count);
    val_list_id <= entry.list_id;
    if (entry.flit == flits_of(entry.count) - 1)
      gap_end = cycle + 1 + list_gap;
    credits--;
    owed--;
    owed_by_id[entry.list_id]--;
    value_flits++;
    progress++;
  endfunction

  // the value bus carries the other partitions' flits while val_valid is low
  function automatic void send_nothing();
    val_valid   <= 1'b0;
    val_data    <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    val_bucket  <= 5'($urandom());
    val_half    <= 1'($urandom());
    val_flit    <= 2'($urandom());
    val_count   <= 5'($urandom());
    val_list_id <= 8'($urandom());
  endfunction

  always @(posedge clk) begin
    int index;

    cycle++;
    if (rst_n !== 1'b1) begin
      clear();
      lst_ready <= 1'b0;
      val_valid <= 1'b0;
    end else begin
      // credits and releases
      if (val_credit === 1'b1) begin
        if (credits == CREDITS)
          fail("val_credit with every credit already held");
        else
          credits++;
      end
      if (rel_valid === 1'b1) begin
        if (!outstanding[rel_list_id])
          fail($sformatf("release of list 0x%02h, which is not outstanding", rel_list_id));
        else if (owed_by_id[rel_list_id] != 0)
          fail($sformatf("release of list 0x%02h with %0d of its value flits still owed", rel_list_id,
                         owed_by_id[rel_list_id]));
        outstanding[rel_list_id] = 1'b0;
        releases++;
      end

      // the pins still show flit 0 at the edge after the grant, so the first flit is taken one edge later
      lst_ready <= 1'b0;
      if (granted) begin
        if (grant_edge)
          grant_edge = 1'b0;
        else
          take_flit();
      end else if (lst_valid === 1'b1) begin
        if (lst_flit !== 2'd0)
          fail($sformatf("flit %0d of bucket %0d half %0d offered without a grant", lst_flit, lst_bucket, lst_half));
        else if ($urandom_range(255, 0) >= grant_hold_rate) begin
          grant();
          lst_ready <= 1'b1;
        end
      end else if (lst_valid !== 1'b0) begin
        fail($sformatf("lst_valid is %b", lst_valid));
      end

      // value flits
      index = -1;
      if (credits > 0 && $urandom_range(255, 0) >= send_idle_rate)
        index = pick();
      if (index >= 0)
        send(index);
      else
        send_nothing();
    end
  end

endmodule
