module rge_value_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_up,
  input  logic             fifo_valid,
  input  logic [265:0]     fifo_data,
  output logic             fifo_pop,
  output logic             table_ce,
  output logic             table_we,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_wdata,
  // the list table word holds only the entry count
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             table_write_valid,
  input  logic [7:0]       table_write_id,
  input  logic [4:0]       table_write_count,
  input  logic [255:0]     outstanding,
  output logic [3:0]       val_valid,
  output logic [255:0]     val_data,
  output logic [4:0]       val_bucket,
  output logic             val_half,
  output logic [1:0]       val_flit,
  output logic [4:0]       val_count,
  output logic [7:0]       val_list_id,
  input  logic [3:0]       part_val_credit,
  input  logic [3:0]       part_rel_valid,
  input  logic [3:0][7:0]  part_rel_list_id,
  output logic [3:0]       release_valid,
  output logic [3:0][7:0]  release_id,
  output logic             idle,
  output logic             evt_steered,
  output logic             evt_stale
);

  logic [7:0]      head_id;
  logic [1:0]      head_flit;
  logic            stage_valid;
  logic            stage_live;
  logic [7:0]      stage_id;
  logic [1:0]      stage_flit;
  logic [255:0]    stage_data;
  logic [1:0]      stage_part;
  logic            count_fresh;
  logic [4:0]      count_hold;
  logic [4:0]      stage_count;
  logic [3:0]      credit_return;
  logic [3:0][2:0] credits;
  logic [3:0]      has_credit;
  logic            send;
  logic            drop;
  logic            stage_free;

  assign head_id = fifo_data[265:258];
  assign head_flit = fifo_data[257:256];

  // list table port, arbiter writes go first
  assign fifo_pop = link_up & fifo_valid & stage_free & ~table_write_valid;
  assign table_ce = table_write_valid | fifo_pop;
  assign table_we = table_write_valid;
  assign table_addr = table_write_valid ? table_write_id : head_id;
  assign table_wdata = {27'd0, table_write_count};

  // lookup stage, the table answers in the cycle after the pop
  assign stage_part = stage_id[7:6];
  assign send = link_up & stage_valid & stage_live & has_credit[stage_part];
  assign drop = link_up & stage_valid & ~stage_live;
  assign stage_free = ~stage_valid | send | drop;
  assign stage_count = count_fresh ? table_rdata[4:0] : count_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      count_fresh <= 1'b0;
    end else begin
      if (!link_up) begin
        stage_valid <= 1'b0;
      end else if (fifo_pop) begin
        stage_valid <= 1'b1;
      end else if (send | drop) begin
        stage_valid <= 1'b0;
      end
      count_fresh <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      stage_live <= outstanding[head_id];
      stage_id <= head_id;
      stage_flit <= head_flit;
      stage_data <= fifo_data[255:0];
    end
    count_hold <= stage_count;
  end

  // credits, four per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= part_val_credit;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic taken;

    assign taken = send & (stage_part == 2'(k));
    assign has_credit[k] = (credits[k] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[k] <= 3'd4;
      end else if (taken & ~credit_return[k]) begin
        credits[k] <= credits[k] - 3'd1;
      end else if (credit_return[k] & ~taken) begin
        credits[k] <= credits[k] + 3'd1;
      end
    end
  end

  // value bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      val_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        val_valid[k] <= send & (stage_part == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      val_data <= stage_data;
      val_list_id <= stage_id;
      val_bucket <= stage_id[5:1];
      val_half <= stage_id[0];
      val_flit <= stage_flit;
      val_count <= stage_count;
    end
  end

  // releases from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= part_rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_id <= part_rel_list_id;
  end

  // events and drain status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_steered <= 1'b0;
      evt_stale <= 1'b0;
      idle <= 1'b1;
    end else begin
      evt_steered <= send;
      evt_stale <= drop;
      idle <= ~stage_valid & ~(|val_valid);
    end
  end

`ifndef SYNTHESIS
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) credits[k] <= 3'd4);
  end
`endif

endmodule
