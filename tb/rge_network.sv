module rge_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic [2:0]   engine_id,
  input  logic         lst_valid,
  output logic         lst_ready,
  input  logic [127:0] lst_data,
  input  logic [23:0]  lst_hdr,
  output logic         val_valid,
  input  logic         val_ready,
  output logic [255:0] val_data,
  output logic [9:0]   val_hdr
);

  import rge_ref_pkg::*;
  import despina_rge_bench_pkg::*;

  // a list started this many network cycles after a core reset may still be finished with padding
  localparam int CUT_GRACE = 8;

  typedef struct packed {
    logic [7:0]        list_id;
    logic [4:0]        node;
    logic [4:0]        count;
    logic [2:0]        engine;
    logic [3:0][127:0] offsets;
    logic [3:0][63:0]  due;
    logic [3:0]        offered;
  } return_list_t;

  return_list_t waiting [$];
  return_list_t batch [$];
  int           batch_next;

  bit           in_list;
  list_header_t list_head;
  return_list_t building;
  bit           may_pad;
  longint       oldest_accept;
  longint       first_flit_cycle;

  longint       core_reset_ps;
  longint       handled_reset_ps;
  longint       cut_deadline;
  bit           stale_rule;
  bit           core_reset_active;
  longint       next_batch_cycle;

  bit           offering;
  bit           offer_stale;
  return_list_t offer_list;
  int           offer_flit;
  int           owed_by_id [256];
  int           count_by_id [256];

  // while set, value flits wait, except those listed in return_order (by node and flit), which leave first
  typedef struct {
    int node;
    int flit;
  } return_slot_t;

  bit           hold_values;
  return_slot_t return_order [$];

  // while set, value flit 0 of a list is offered in the network cycle after list flit 0 is taken
  bit           head_echo;
  bit           echo_due;
  bit           offer_echo;
  int unsigned  echo_flits;

  bit           lst_waiting;
  logic [127:0] held_data;
  logic [23:0]  held_hdr;
  int           stall_left;
  int           reset_edges;
  bit           powered;

  initial begin
    lst_ready        = 1'b0;
    val_valid        = 1'b0;
    val_data         = '0;
    val_hdr          = '0;
    in_list          = 1'b0;
    list_head        = '0;
    building         = '0;
    may_pad          = 1'b0;
    oldest_accept    = 0;
    first_flit_cycle = 0;
    core_reset_ps    = -1;
    handled_reset_ps = -1;
    cut_deadline     = -1;
    stale_rule       = 1'b0;
    core_reset_active = 1'b0;
    next_batch_cycle = 0;
    offering         = 1'b0;
    offer_stale      = 1'b0;
    offer_list       = '0;
    offer_flit       = 0;
    batch_next       = 0;
    lst_waiting      = 1'b0;
    held_data        = '0;
    held_hdr         = '0;
    stall_left       = 0;
    reset_edges      = 0;
    powered          = 1'b0;
    head_echo        = 1'b0;
    echo_due         = 1'b0;
    offer_echo       = 1'b0;
    echo_flits       = 0;
    hold_values      = 1'b0;
    for (int i = 0; i < 256; i++) begin
      owed_by_id[i]  = 0;
      count_by_id[i] = 0;
    end
  end

  always @(negedge core_rst_n)
    core_reset_ps = now_ps();

  // the port drops at once on a network reset
  always @(negedge rst_n) begin
    #(0.02);
    if (powered && (lst_valid !== 1'b0 || val_ready !== 1'b0))
      fail($sformatf("ni_lst_valid %b ni_val_ready %b just after rst_ni_n asserted", lst_valid, val_ready));
  end

  // every half with a flit still owed must be shipped again, whole and urgent
  function automatic void expect_replays();
    for (int i = 0; i < 256; i++)
      if (owed_by_id[i] > 0 && !replay_due[i]) begin
        replay_due[i]   = 1'b1;
        replay_count[i] = count_by_id[i];
        replays_due++;
      end
  endfunction

  function automatic void cancel_replays();
    for (int i = 0; i < 256; i++)
      replay_due[i] = 1'b0;
    replays_due = 0;
  endfunction

  function automatic void discard_all();
    waiting.delete();
    batch.delete();
    batch_next = 0;
    in_list    = 1'b0;
    offering   = 1'b0;
    stale_rule = 1'b0;
    echo_due   = 1'b0;
    net_owed   = 0;
    for (int i = 0; i < 256; i++)
      owed_by_id[i] = 0;
  endfunction

  function automatic void schedule(return_list_t entry);
    int flits;
    flits = flits_of(entry.count);
    // a flit already returned by head_echo stays offered
    for (int f = 0; f < 4; f++) begin
      entry.due[f] = ni_cycle + net_delay;
      if (net_out_of_order) begin
        if (!net_flit0_first)
          entry.due[f] = f == 0 ? ni_cycle + net_delay + net_slow_delay : ni_cycle + net_delay + $urandom_range(30, 0);
        else
          entry.due[f] = f == 0 ? ni_cycle + 20 + $urandom_range(10, 0) : ni_cycle + net_delay + net_slow_delay + $urandom_range(30, 0);
      end
      entry.offered[f] = entry.offered[f] || f >= flits;
    end
    if (!(&entry.offered))
      waiting.push_back(entry);
  endfunction

  function automatic void finish_list();
    int     count;
    longint age;
    count = int'(list_head.count_m1) + 1;
    in_list = 1'b0;
    if (count < HALF_SIZE && !list_head.urgent && !may_pad && oldest_accept >= 0) begin
      age = first_flit_cycle - oldest_accept;
      if (age < net_timeout_min)
        fail($sformatf("list 0x%02h of %0d entries closed by timeout at age %0d, TIMEOUT %0d",
                       list_head.list_id, count, age, net_timeout_min));
      if (net_timeout_max > 0 && age > net_timeout_max)
        fail($sformatf("list 0x%02h of %0d entries closed by timeout at age %0d, later than %0d",
                       list_head.list_id, count, age, net_timeout_max));
    end
    schedule(building);
  endfunction

  function automatic void start_list(list_header_t header);
    int port;
    int count;
    port  = id_partition(header.list_id);
    count = int'(header.count_m1) + 1;
    if (header.flit != 0)
      fail($sformatf("list 0x%02h starts with flit %0d", header.list_id, header.flit));
    if (stale_rule && ni_cycle > cut_deadline && net_owed > 0)
      fail($sformatf("list 0x%02h sent after a core reset while %0d value flits are still owed", header.list_id, net_owed));
    if (owed_by_id[header.list_id] > 0)
      fail($sformatf("list ID 0x%02h sent again while %0d of its value flits are owed", header.list_id, owed_by_id[header.list_id]));
    if (count == HALF_SIZE && header.urgent && net_resets == 0)
      fail($sformatf("full list 0x%02h marked urgent", header.list_id));
    if (count < HALF_SIZE && net_expect_urgent == 0 && header.urgent)
      fail($sformatf("list 0x%02h of %0d entries urgent with no barrier or window pressure", header.list_id, count));
    if (count < HALF_SIZE && net_expect_urgent == 1 && !header.urgent)
      fail($sformatf("list 0x%02h of %0d entries not urgent", header.list_id, count));
    if (replay_due[header.list_id]) begin
      replay_due[header.list_id] = 1'b0;
      replays_due--;
      if (!header.urgent)
        fail($sformatf("replay of list 0x%02h not urgent", header.list_id));
      if (count != replay_count[header.list_id])
        fail($sformatf("replay of list 0x%02h has %0d entries, the list had %0d", header.list_id, count,
                       replay_count[header.list_id]));
    end
    net_list_serial++;
    count_by_id[header.list_id] = count;
    in_list          = 1'b1;
    list_head        = header;
    may_pad          = ni_cycle <= cut_deadline;
    oldest_accept    = -1;
    first_flit_cycle = core_cycle;
    building         = '0;
    building.list_id = header.list_id;
    building.node    = header.node;
    building.count   = 5'(count);
    building.engine  = header.engine;
    net_lists[port]++;
    if (count < HALF_SIZE && header.urgent)
      net_urgent_partial[port]++;
    if (count < HALF_SIZE && !header.urgent)
      net_timeout_lists[port]++;
    if (net_stall_mid_list > 0 && flits_of(count) > 1) begin
      stall_left           = net_stall_mid_list;
      net_stall_mid_list   = 0;
      net_stalled_mid_list = 1'b1;
    end
  endfunction

  function automatic void take_flit(logic [127:0] data, list_header_t header);
    int          port;
    int          count;
    logic [31:0] offset;
    longint      accept;
    if (header.engine !== engine_id)
      fail($sformatf("list 0x%02h source engine %0d, ni_engine_id %0d", header.list_id, header.engine, engine_id));
    if (header.node !== header.list_id[5:1])
      fail($sformatf("list 0x%02h destination node %0d is not its bucket", header.list_id, header.node));
    if (!in_list || header.flit == 0) begin
      if (in_list)
        fail($sformatf("list 0x%02h starts before list 0x%02h has ended", header.list_id, list_head.list_id));
      start_list(header);
    end else if (header.list_id != list_head.list_id || header.node != list_head.node || header.engine != list_head.engine
                 || header.count_m1 != list_head.count_m1 || header.urgent != list_head.urgent) begin
      fail($sformatf("flit %0d with header 0x%06h inside list with header 0x%06h", header.flit, header, list_head));
    end else if (header.flit != list_head.flit + 1) begin
      fail($sformatf("list 0x%02h flit %0d follows flit %0d", header.list_id, header.flit, list_head.flit));
    end
    list_head.flit = header.flit;
    port  = id_partition(list_head.list_id);
    count = int'(list_head.count_m1) + 1;
    if (header.last !== (int'(header.flit) == flits_of(count) - 1))
      fail($sformatf("list 0x%02h of %0d entries: flit %0d has last %b", header.list_id, count, header.flit, header.last));

    for (int lane = 0; lane < 4; lane++) begin
      offset = data[32 * lane +: 32];
      if (!lane_used(header.flit, lane, count)) begin
        if (offset !== '0)
          fail($sformatf("list 0x%02h flit %0d padding lane %0d carries 0x%08h", header.list_id, header.flit, lane, offset));
      end else if (may_pad && data == '0) begin
        if (lane == 0)
          net_padding_flits++;
      end else begin
        if (!address_known(port, header.node, offset)) begin
          fail($sformatf("list 0x%02h flit %0d lane %0d: offset 0x%08h was never requested on port %0d for node %0d",
                         header.list_id, header.flit, lane, offset, port, header.node));
        end else begin
          accept = accept_cycle_of(port, header.node, offset);
          if (oldest_accept < 0 || accept < oldest_accept)
            oldest_accept = accept;
          note_shipped(port, header.node, offset, net_list_serial);
        end
      end
    end

    building.offsets[header.flit] = data;
    list_offsets[header.list_id][header.flit] = data;
    if (head_echo && header.flit == 0) begin
      building.offered[0] = 1'b1;
      echo_due            = 1'b1;
    end
    net_owed++;
    owed_by_id[header.list_id]++;
    progress++;
    if (header.last || int'(header.flit) >= flits_of(count) - 1)
      finish_list();
  endfunction

  function automatic void deliver();
    int          port;
    int          count;
    logic [31:0] offset;
    offering = 1'b0;
    progress++;
    if (offer_echo)
      echo_flits++;
    offer_echo = 1'b0;
    if (offer_stale) begin
      net_stale_flits++;
      return;
    end
    port  = id_partition(offer_list.list_id);
    count = int'(offer_list.count);
    net_owed--;
    owed_by_id[offer_list.list_id]--;
    net_value_flits[port]++;
    for (int lane = 0; lane < 4; lane++) begin
      offset = offer_list.offsets[offer_flit][32 * lane +: 32];
      if (lane_used(offer_flit, lane, count))
        note_arrival(port, offer_list.node, offset, now_ps());
    end
    if (owed_by_id[offer_list.list_id] == 0)
      net_list_done_cycle[offer_list.list_id] = core_cycle;
  endfunction

  function automatic int first_unoffered(return_list_t entry);
    for (int f = 0; f < 4; f++)
      if (!entry.offered[f])
        return f;
    return -1;
  endfunction

  function automatic bit choose_out_of_order();
    int     best_list;
    int     best_flit;
    longint best_due;
    best_list = -1;
    best_flit = 0;
    best_due  = 0;
    foreach (waiting[i])
      for (int f = 0; f < 4; f++)
        if (!waiting[i].offered[f] && longint'(waiting[i].due[f]) <= ni_cycle
            && (best_list < 0 || longint'(waiting[i].due[f]) < best_due)) begin
          best_list = i;
          best_flit = f;
          best_due  = longint'(waiting[i].due[f]);
        end
    if (best_list < 0)
      return 1'b0;
    waiting[best_list].offered[best_flit] = 1'b1;
    offer_list = waiting[best_list];
    offer_flit = best_flit;
    if (&waiting[best_list].offered)
      waiting.delete(best_list);
    return 1'b1;
  endfunction

  // a listed flit comes from the oldest waiting list of its node
  function automatic bit choose_listed();
    int found;
    found = -1;
    foreach (waiting[i])
      if (found < 0 && int'(waiting[i].node) == return_order[0].node && !waiting[i].offered[return_order[0].flit])
        found = i;
    if (found < 0)
      return 1'b0;
    waiting[found].offered[return_order[0].flit] = 1'b1;
    offer_list = waiting[found];
    offer_flit = return_order[0].flit;
    if (&waiting[found].offered)
      waiting.delete(found);
    void'(return_order.pop_front());
    return 1'b1;
  endfunction

  // lists leave in batches of net_interleave, whose flits take turns
  function automatic bit choose_in_batch();
    int     ready_lists;
    int     hold;
    int     flit;
    longint oldest_due;
    if (batch.size() == 0) begin
      ready_lists = 0;
      oldest_due  = ni_cycle;
      foreach (waiting[i])
        if (longint'(waiting[i].due[0]) <= ni_cycle) begin
          ready_lists++;
          if (longint'(waiting[i].due[0]) < oldest_due)
            oldest_due = longint'(waiting[i].due[0]);
        end
      hold = net_interleave > 1 ? 10 * net_interleave + 64 : 0;
      if (ready_lists == 0 || ni_cycle < next_batch_cycle)
        return 1'b0;
      if (ready_lists < net_interleave && ni_cycle - oldest_due < hold)
        return 1'b0;
      for (int i = 0; i < waiting.size() && batch.size() < net_interleave; ) begin
        if (longint'(waiting[i].due[0]) <= ni_cycle) begin
          batch.push_back(waiting[i]);
          waiting.delete(i);
        end else begin
          i++;
        end
      end
      batch_next = 0;
    end
    flit = first_unoffered(batch[batch_next]);
    batch[batch_next].offered[flit] = 1'b1;
    offer_list = batch[batch_next];
    offer_flit = flit;
    if (&batch[batch_next].offered)
      batch.delete(batch_next);
    else
      batch_next++;
    if (batch_next >= batch.size())
      batch_next = 0;
    if (batch.size() == 0)
      next_batch_cycle = ni_cycle + 1 + net_list_gap;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [255:0] values;
    bit           chosen;
    int           count;

    ni_cycle++;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1 && powered) begin
        net_resets++;
        expect_replays();
      end
      if ((powered || reset_edges >= 4) && (lst_valid !== 1'b0 || val_ready !== 1'b0))
        fail($sformatf("ni_lst_valid %b ni_val_ready %b during rst_ni_n", lst_valid, val_ready));
      discard_all();
      core_reset_active = 1'b0;
      lst_waiting = 1'b0;
      stall_left  = 0;
      val_valid  <= 1'b0;
      lst_ready  <= 1'b1;
    end else begin
      if (reset_edges > 0)
        powered = 1'b1;
      reset_edges = 0;

      if (powered && ($isunknown(lst_valid) || $isunknown(val_ready)))
        fail($sformatf("ni_lst_valid %b ni_val_ready %b unknown", lst_valid, val_ready));

      // core reset: the list in progress may end with padding, and no new list comes while flits are owed
      if (core_reset_ps != handled_reset_ps) begin
        handled_reset_ps = core_reset_ps;
        if (powered && core_rst_n == 1'b0) begin
          cancel_replays();
          cut_deadline      = ni_cycle + CUT_GRACE;
          stale_rule        = 1'b1;
          core_reset_active = 1'b1;
          if (in_list)
            may_pad = 1'b1;
        end
      end
      if (core_rst_n == 1'b1)
        core_reset_active = 1'b0;
      if (stale_rule && ni_cycle > cut_deadline && net_owed == 0 && !in_list)
        stale_rule = 1'b0;
      if (core_reset_active && ni_cycle > cut_deadline && val_ready !== 1'b1)
        fail("ni_val_ready low during the core reset");

      // list flits
      if (lst_waiting && (lst_valid !== 1'b1 || lst_data !== held_data || lst_hdr !== held_hdr))
        fail($sformatf("list flit withdrawn or changed before ni_lst_ready: header 0x%06h to 0x%06h", held_hdr, lst_hdr));
      if (lst_valid === 1'b1 && lst_ready)
        take_flit(lst_data, list_header_t'(lst_hdr));
      lst_waiting = lst_valid === 1'b1 && !lst_ready;
      held_data   = lst_data;
      held_hdr    = lst_hdr;

      // value flits
      if (offering && val_ready === 1'b1)
        deliver();
      // a value flit for an ID with nothing outstanding, which the engine must drop
      if (!offering && net_inject_stale > 0 && waiting.size() == 0 && batch.size() == 0 && net_owed == 0) begin
        net_inject_stale--;
        offering    = 1'b1;
        offer_stale = 1'b1;
        val_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        val_hdr  <= {8'($urandom()), 2'($urandom())};
      end
      if (!offering) begin
        offer_stale = 1'b0;
        if (echo_due) begin
          echo_due   = 1'b0;
          offer_echo = 1'b1;
          offer_list = building;
          offer_flit = 0;
          chosen     = 1'b1;
        end else begin
          if (return_order.size() > 0)
            chosen = choose_listed();
          else if (hold_values)
            chosen = 1'b0;
          else
            chosen = net_out_of_order ? choose_out_of_order() : choose_in_batch();
        end
        if (chosen) begin
          offering = 1'b1;
          count    = int'(offer_list.count);
          for (int lane = 0; lane < 4; lane++)
            if (lane_used(offer_flit, lane, count))
              values[64 * lane +: 64] = remote_value(offer_list.node, offer_list.offsets[offer_flit][32 * lane +: 32], offer_list.engine);
            else
              values[64 * lane +: 64] = {$urandom(), $urandom()};
          val_data <= values;
          val_hdr  <= {offer_list.list_id, 2'(offer_flit)};
        end
      end
      val_valid <= offering;

      if (stall_left > 0) begin
        stall_left--;
        lst_ready <= 1'b0;
      end else begin
        lst_ready <= $urandom_range(255, 0) >= net_lst_low_rate;
      end
    end

    net_idle    = waiting.size() == 0 && batch.size() == 0 && !offering && !in_list;
    net_in_list = in_list;
  end

endmodule
