module rge_axil_regs (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        axi_run_core,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // no register has writable bits above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic [3:0]  part_evt_index,
  input  logic [3:0]  part_evt_list,
  input  logic [3:0]  part_evt_flit,
  input  logic [3:0]  part_evt_barrier,
  input  logic [3:0]  part_evt_error,
  input  logic [3:0]  part_evt_timeout,
  input  logic [3:0]  part_evt_pressure,
  input  logic [3:0]  part_evt_duplicate,
  input  logic        evt_list_sent,
  input  logic        evt_steered,
  input  logic        evt_stale,
  input  logic        evt_ni_reset,
  input  logic [7:0]  status,
  output logic [15:0] cfg_timeout,
  output logic [9:0]  cfg_pressure
);

  localparam int COUNTERS = 36;
  localparam logic [31:0] ID_VALUE = 32'h5247_0001;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2048;
  localparam logic [9:0] PRESSURE_RESET = 10'd160;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                     write_ready;
  logic                     write_pending;
  logic [11:0]              write_addr;
  logic [15:0]              write_data;
  logic [1:0]               write_strb;
  logic                     write_defined;
  logic                     bvalid;
  logic                     read_ready;
  logic                     read_pending;
  logic [11:0]              read_addr;
  logic [9:0]               read_word;
  logic [9:0]               write_word;
  logic                     read_defined;
  logic [31:0]              read_value;
  logic                     rvalid;
  logic [15:0]              timeout_value;
  logic [9:0]               pressure_value;
  logic                     event_clear;
  logic                     event_clear_seen;
  logic                     clear_core;
  logic [COUNTERS-1:0]      events;
  logic [COUNTERS-1:0]      event_q;
  logic [COUNTERS-1:0][31:0] counter;
  logic                     config_load;
  logic                     config_clk;

  // 0x000 to 0x010 and 0x100 to 0x18c, word aligned
  function automatic logic defined_address(input logic [11:0] address);
    defined_address = (address[1:0] == 2'b00)
                    & ((address[11:2] <= 10'h004) | ((address[11:2] >= 10'h040) & (address[11:2] <= 10'h063)));
  endfunction

  // write channel, address and data are taken together
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~write_pending & ~bvalid;
      write_pending <= write_ready & axi_awvalid & axi_wvalid;
      if (write_pending) begin
        bvalid <= 1'b1;
        axi_bresp <= write_defined ? OKAY : SLVERR;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_ready) begin
      write_addr <= axi_awaddr;
      write_data <= axi_wdata[15:0];
      write_strb <= axi_wstrb[1:0];
    end
  end

  assign write_word = write_addr[11:2];
  assign write_defined = defined_address(write_addr);

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      timeout_value <= TIMEOUT_RESET;
      pressure_value <= PRESSURE_RESET;
      event_clear <= 1'b0;
    end else begin
      event_clear <= write_pending & write_defined & (write_word == 10'h004) & write_strb[0] & write_data[0];
      if (write_pending & write_defined & (write_word == 10'h001)) begin
        if (write_strb[0]) begin
          timeout_value[7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          timeout_value[15:8] <= write_data[15:8];
        end
      end
      if (write_pending & write_defined & (write_word == 10'h002)) begin
        if (write_strb[0]) begin
          pressure_value[7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          pressure_value[9:8] <= write_data[9:8];
        end
      end
    end
  end

  // read channel
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      read_ready <= ~read_ready & axi_arvalid & ~read_pending & ~rvalid;
      read_pending <= read_ready & axi_arvalid;
      if (read_pending) begin
        rvalid <= 1'b1;
        axi_rresp <= read_defined ? OKAY : SLVERR;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_ready) begin
      read_addr <= axi_araddr;
    end
  end

  assign read_word = read_addr[11:2];
  assign read_defined = defined_address(read_addr);

  // counters are read straight from the core clock domain, which is synchronous
  always_comb begin
    read_value = '0;
    case (read_defined ? read_word : 10'h3ff)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {16'd0, timeout_value};
      10'h002: read_value = {22'd0, pressure_value};
      10'h003: read_value = {24'd0, status};
      default: begin
        if ((read_word >= 10'h040) & (read_word <= 10'h063)) begin
          read_value = counter[read_word[5:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (read_pending) begin
      axi_rdata <= read_value;
    end
  end

  // no handshake while the interface is in reset
  assign axi_awready = write_ready & rst_axi_n;
  assign axi_wready = write_ready & rst_axi_n;
  assign axi_bvalid = bvalid & rst_axi_n;
  assign axi_arready = read_ready & rst_axi_n;
  assign axi_rvalid = rvalid & rst_axi_n;

  // configuration copies in the core clock domain
  assign config_load = ~rst_core_n | (cfg_timeout != timeout_value) | (cfg_pressure != pressure_value);

  rge_clock_gate u_config_gate (
    .clk        (clk_core),
    .enable     (config_load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_timeout <= timeout_value;
    cfg_pressure <= pressure_value;
  end

  // event counters, the clear pulse spans two core cycles and acts once
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_clear_seen <= 1'b0;
    end else begin
      event_clear_seen <= event_clear;
    end
  end

  assign clear_core = ~rst_core_n | ~axi_run_core | (event_clear & ~event_clear_seen);

  for (genvar k = 0; k < 4; k++) begin : g_partition_events
    assign events[8*k+0] = part_evt_index[k];
    assign events[8*k+1] = part_evt_list[k];
    assign events[8*k+2] = part_evt_flit[k];
    assign events[8*k+3] = part_evt_barrier[k];
    assign events[8*k+4] = part_evt_error[k];
    assign events[8*k+5] = part_evt_timeout[k];
    assign events[8*k+6] = part_evt_pressure[k];
    assign events[8*k+7] = part_evt_duplicate[k];
  end

  assign events[32] = evt_list_sent;
  assign events[33] = evt_steered;
  assign events[34] = evt_stale;
  assign events[35] = evt_ni_reset;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    rge_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (event_q[i] | clear_core),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (clear_core) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

endmodule
