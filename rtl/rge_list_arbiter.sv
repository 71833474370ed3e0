module rge_list_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_up,
  input  logic              free_all,
  input  logic [3:0]        part_lst_valid,
  input  logic [3:0][127:0] part_lst_data,
  input  logic [3:0][4:0]   part_lst_bucket,
  input  logic [3:0]        part_lst_half,
  input  logic [3:0][1:0]   part_lst_flit,
  input  logic [3:0][4:0]   part_lst_count,
  input  logic [3:0]        part_lst_last,
  input  logic [3:0]        part_lst_urgent,
  output logic [3:0]        part_lst_ready,
  input  logic [6:0]        fifo_used,
  output logic              fifo_valid,
  output logic [148:0]      fifo_data,
  output logic              table_write_valid,
  output logic [7:0]        table_write_id,
  output logic [4:0]        table_write_count,
  input  logic [3:0]        release_valid,
  input  logic [3:0][7:0]   release_id,
  output logic [255:0]      outstanding,
  output logic              evt_list_sent
);

  // up to ten entries can be promised or written without being seen by the room check yet
  localparam logic [6:0] ROOM_LIMIT = 7'd50;

  logic [3:0]        in_valid;
  logic [3:0][127:0] in_data;
  logic [3:0][4:0]   in_bucket;
  logic [3:0]        in_half;
  logic [3:0][1:0]   in_flit;
  logic [3:0][4:0]   in_count;
  logic [3:0]        in_last;
  logic [3:0]        in_urgent;
  logic [3:0][3:0]   count_minus_one;
  logic [3:0][1:0]   flits_minus_one;
  logic [3:0]        requesting;
  logic [3:0][2:0]   block;
  logic [1:0]        busy;
  logic              room;
  logic [3:0]        pending;
  logic [3:0]        pending_next;
  logic              can_grant;
  logic [1:0]        last_grant;
  logic [1:0]        candidate;
  logic [1:0]        grant_index;
  logic              grant_any;
  logic [3:0]        grant;
  logic              grant_valid;
  logic [7:0]        grant_id;
  logic [4:0]        grant_count;
  logic [1:0]        grant_flits_minus_one;
  logic              grant_full;
  logic [3:0]        grant_delay;
  logic [3:0]        forward_active;
  logic [3:0][1:0]   forward_index;
  logic [3:0][1:0]   forward_last;
  logic              forward;
  logic [1:0]        forward_part;
  logic              out_valid;
  logic [255:0]      released;
  logic [255:0]      allocated;
  logic [255:0]      full_count;

  // partition list registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= part_lst_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= part_lst_data;
    in_bucket <= part_lst_bucket;
    in_half <= part_lst_half;
    in_flit <= part_lst_flit;
    in_count <= part_lst_count;
    in_last <= part_lst_last;
    in_urgent <= part_lst_urgent;
  end

  // requests
  for (genvar k = 0; k < 4; k++) begin : g_request
    assign count_minus_one[k] = in_count[k][3:0] - 4'd1;
    assign flits_minus_one[k] = count_minus_one[k][3:2];
    assign requesting[k] = in_valid[k] & (in_flit[k] == 2'd0) & (block[k] == 3'd0);
  end

  // round robin, nearest partition after the last grant wins
  assign can_grant = link_up & room & (busy == 2'd0);

  always_comb begin
    grant_index = last_grant;
    candidate = last_grant;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_grant + 2'(step);
      if (requesting[candidate]) begin
        grant_index = candidate;
      end
    end
  end

  assign grant_any = can_grant & (|requesting);
  assign grant = grant_any ? (4'b0001 << grant_index) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_lst_ready <= '0;
      busy <= '0;
      last_grant <= '0;
      grant_valid <= 1'b0;
    end else begin
      part_lst_ready <= grant;
      grant_valid <= grant_any;
      if (grant_any) begin
        busy <= flits_minus_one[grant_index];
        last_grant <= grant_index;
      end else if (busy != 2'd0) begin
        busy <= busy - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      grant_id <= {grant_index, in_bucket[grant_index], in_half[grant_index]};
      grant_count <= in_count[grant_index];
      grant_flits_minus_one <= flits_minus_one[grant_index];
    end
  end

  // the input register shows stale flits of a granted list until two cycles after its last one
  for (genvar k = 0; k < 4; k++) begin : g_block
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block[k] <= '0;
      end else if (grant[k]) begin
        block[k] <= {1'b0, flits_minus_one[k]} + 3'd3;
      end else if (block[k] != 3'd0) begin
        block[k] <= block[k] - 3'd1;
      end
    end
  end

  // room in the outbound fifo
  always_comb begin
    pending_next = pending;
    if (grant_valid) begin
      pending_next = pending_next + {2'b00, grant_flits_minus_one} + 4'd1;
    end
    if (forward) begin
      pending_next = pending_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      room <= 1'b0;
    end else begin
      pending <= pending_next;
      room <= (fifo_used + {3'b000, pending}) <= ROOM_LIMIT;
    end
  end

  // flit k of a granted list is in the input register 2 + k cycles after the grant
  for (genvar k = 0; k < 4; k++) begin : g_forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_delay[k] <= 1'b0;
        forward_active[k] <= 1'b0;
      end else begin
        grant_delay[k] <= part_lst_ready[k];
        if (grant_delay[k]) begin
          forward_active[k] <= 1'b1;
        end else if (forward_index[k] == forward_last[k]) begin
          forward_active[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (grant[k]) begin
        forward_last[k] <= flits_minus_one[k];
      end
      if (grant_delay[k]) begin
        forward_index[k] <= 2'd0;
      end else if (forward_active[k]) begin
        forward_index[k] <= forward_index[k] + 2'd1;
      end
    end
  end

  assign forward = |forward_active;

  always_comb begin
    forward_part = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (forward_active[k]) begin
        forward_part = 2'(k);
      end
    end
  end

  // outbound fifo entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward & link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      fifo_data[127:0] <= in_data[forward_part];
      fifo_data[148:144] <= in_bucket[forward_part];
      fifo_data[143:136] <= {forward_part, in_bucket[forward_part], in_half[forward_part]};
      fifo_data[135:134] <= in_flit[forward_part];
      fifo_data[133:130] <= count_minus_one[forward_part];
      fifo_data[129] <= in_last[forward_part];
      fifo_data[128] <= in_urgent[forward_part];
    end
  end

  assign fifo_valid = out_valid & link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_list_sent <= 1'b0;
    end else begin
      evt_list_sent <= fifo_valid & fifo_data[129];
    end
  end

  // list table write, skipped when the entry is known to hold a full list already
  assign grant_full = (grant_count == 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
      full_count <= '0;
    end else begin
      table_write_valid <= grant_valid & ~(grant_full & full_count[grant_id]);
      if (grant_valid) begin
        full_count[grant_id] <= grant_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_write_id <= grant_id;
    table_write_count <= grant_count;
  end

  // outstanding list identifiers
  always_comb begin
    released = '0;
    for (int k = 0; k < 4; k++) begin
      if (release_valid[k]) begin
        released[release_id[k]] = 1'b1;
      end
    end
  end

  assign allocated = grant_valid ? (256'd1 << grant_id) : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (free_all) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~released) | allocated;
    end
  end

`ifndef SYNTHESIS
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      forward_active[k] |-> in_valid[k] && (in_flit[k] == forward_index[k])
                            && (in_last[k] == (forward_index[k] == forward_last[k])));
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(forward_active));
  assert property (@(posedge clk) disable iff (!rst_n) grant_valid |-> !outstanding[grant_id]);
`endif

endmodule
