module rge_scatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][9:0]  lane_seq,
  input  logic [3:0][63:0] lane_data,
  output logic [3:0]       lane_taken,
  input  logic             drain_read,
  input  logic             drain_bypass,
  input  logic [9:0]       drain_slot,
  output logic [3:0]       write_queue_valid,
  output logic [3:0][7:0]  write_queue_row,
  output logic [3:0][63:0] write_queue_data,
  output logic [3:0]       bank_write,
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata
);

  logic [3:0][3:0]        request;
  logic [3:0][3:0]        grant;
  logic [3:0]             room;
  logic [3:0]             push;
  logic [3:0][7:0]        push_row;
  logic [3:0][63:0]       push_data;
  logic [3:0]             pop;
  logic [3:0]             drain_here;
  logic [3:0]             read_here;
  logic [3:0]             bypass_here;
  logic [3:0]             head;
  logic [3:0][1:0]        count;
  logic [3:0][1:0]        entry_load;
  logic [3:0][1:0]        entry_clk;
  logic [3:0][1:0][7:0]   entry_row;
  logic [3:0][1:0][63:0]  entry_data;

  // crossbar, lowest lane first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        request[b][i] = lane_valid[i] && lane_seq[i][1:0] == 2'(b);
      end
      grant[b][0] = request[b][0];
      grant[b][1] = request[b][1] && !request[b][0];
      grant[b][2] = request[b][2] && !request[b][1] && !request[b][0];
      grant[b][3] = request[b][3] && !request[b][2] && !request[b][1] && !request[b][0];
      room[b] = count[b] != 2'd2;
      push[b] = |request[b] && room[b];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_taken[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        lane_taken[i] = lane_taken[i] | (grant[b][i] && room[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push_row[b] = '0;
      push_data[b] = '0;
      for (int i = 0; i < 4; i++) begin
        push_row[b] = push_row[b] | ({8{grant[b][i]}} & lane_seq[i][9:2]);
        push_data[b] = push_data[b] | ({64{grant[b][i]}} & lane_data[i]);
      end
    end
  end

  // drain reads go first. A bypassed value is still written, which keeps the bypass off the port enables.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_here[b] = drain_slot[1:0] == 2'(b);
      read_here[b] = drain_read && drain_here[b];
      bypass_here[b] = drain_bypass && drain_here[b];
      write_queue_valid[b] = count[b] != 2'd0;
      write_queue_row[b] = entry_row[b][head[b]];
      write_queue_data[b] = entry_data[b][head[b]];
      bank_write[b] = write_queue_valid[b] && !read_here[b];
      pop[b] = bank_write[b];
      bank_ce[b] = bank_write[b] || read_here[b];
      bank_we[b] = bank_write[b];
      bank_addr[b] = read_here[b] ? drain_slot[9:2] : write_queue_row[b];
      bank_wdata[b] = write_queue_data[b];
    end
  end

  // two-entry write queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pop[b]) begin
          head[b] <= !head[b];
        end
        count[b] <= count[b] + 2'(push[b]) - 2'(pop[b]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar k = 0; k < 2; k++) begin : g_entry
      assign entry_load[b][k] = push[b] && (head[b] ^ count[b][0]) == 1'(k);

      rge_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_load[b][k]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[b][k])
      );

      logic [7:0]  row;
      logic [63:0] data;

      always_ff @(posedge entry_clk[b][k]) begin
        row <= push_row[b];
        data <= push_data[b];
      end

      assign entry_row[b][k] = row;
      assign entry_data[b][k] = data;
    end

    a_bypass_hits_head: assert property (@(posedge clk) disable iff (!rst_n)
      !bypass_here[b] || (bank_write[b] && write_queue_row[b] == drain_slot[9:2]));

    a_read_leaves_queue: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_here[b] && write_queue_valid[b] && write_queue_row[b] == drain_slot[9:2]));
  end

endmodule
