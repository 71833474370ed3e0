`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime NI_PERIOD = 1.0;
  localparam int RESET_AXI_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 64;

  // clocks, with clk_axi divided from clk_core and rising with it
  logic clk_core = 1'b0;
  logic clk_ni = 1'b0;
  logic clk_axi = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(NI_PERIOD / 2) clk_ni = ~clk_ni;
  always @(posedge clk_core) clk_axi <= ~clk_axi;

  logic rst_core_n = 1'b0;
  logic rst_ni_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // idle requesters and network, and every response held, so that a valid without reset stays unknown
  logic         req0_valid = 1'b0;
  logic         req0_ready;
  logic [63:0]  req0_addr = '0;
  logic         req0_barrier = 1'b0;
  logic         rsp0_valid;
  logic         rsp0_ready = 1'b0;
  logic [63:0]  rsp0_data;
  logic         rsp0_error;
  logic         req1_valid = 1'b0;
  logic         req1_ready;
  logic [63:0]  req1_addr = '0;
  logic         req1_barrier = 1'b0;
  logic         rsp1_valid;
  logic         rsp1_ready = 1'b0;
  logic [63:0]  rsp1_data;
  logic         rsp1_error;
  logic         req2_valid = 1'b0;
  logic         req2_ready;
  logic [63:0]  req2_addr = '0;
  logic         req2_barrier = 1'b0;
  logic         rsp2_valid;
  logic         rsp2_ready = 1'b0;
  logic [63:0]  rsp2_data;
  logic         rsp2_error;
  logic         req3_valid = 1'b0;
  logic         req3_ready;
  logic [63:0]  req3_addr = '0;
  logic         req3_barrier = 1'b0;
  logic         rsp3_valid;
  logic         rsp3_ready = 1'b0;
  logic [63:0]  rsp3_data;
  logic         rsp3_error;
  logic         ni_lst_valid;
  logic         ni_lst_ready = 1'b0;
  logic [127:0] ni_lst_data;
  logic [23:0]  ni_lst_hdr;
  logic         ni_val_valid = 1'b0;
  logic         ni_val_ready;
  logic [255:0] ni_val_data = '0;
  logic [9:0]   ni_val_hdr = '0;
  logic [2:0]   ni_engine_id = 3'd5;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  despina_rge dut (.*);

  // control outputs
  localparam int CONTROLS = 44;
  string names [CONTROLS] = '{
    "req0_ready", "rsp0_valid", "rsp0_error", "req1_ready", "rsp1_valid", "rsp1_error",
    "req2_ready", "rsp2_valid", "rsp2_error", "req3_ready", "rsp3_valid", "rsp3_error",
    "ni_lst_valid", "ni_lst_hdr[1] (last)", "ni_val_ready",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]",
    "axi_arready", "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]",
    "scan_out[19]", "scan_out[18]", "scan_out[17]", "scan_out[16]", "scan_out[15]", "scan_out[14]",
    "scan_out[13]", "scan_out[12]", "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
    "scan_out[1]", "scan_out[0]"
  };
  wire [CONTROLS-1:0] controls = {
    req0_ready, rsp0_valid, rsp0_error, req1_ready, rsp1_valid, rsp1_error,
    req2_ready, rsp2_valid, rsp2_error, req3_ready, rsp3_valid, rsp3_error,
    ni_lst_valid, ni_lst_hdr[1], ni_val_ready,
    axi_awready, axi_wready, axi_bvalid, axi_bresp,
    axi_arready, axi_rvalid, axi_rresp,
    scan_out
  };

  logic checking = 1'b0;
  int unknown [CONTROLS];
  int samples = 0;

  task automatic sample(string clock);
    samples++;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ($isunknown(controls[CONTROLS - 1 - bit_index])) begin
        if (unknown[bit_index] == 0) begin
          $display("%t: %s is %b at a falling edge of %s", $realtime, names[bit_index],
                   controls[CONTROLS - 1 - bit_index], clock);
        end
        unknown[bit_index]++;
      end
    end
  endtask

  // outputs settle after rising edges, so they are sampled at falling ones
  always @(negedge clk_core) if (checking) sample("clk_core");
  always @(negedge clk_ni) if (checking) sample("clk_ni");
  always @(negedge clk_axi) if (checking) sample("clk_axi");

  initial begin
    int failed;

    // all three resets asserted together, released together away from any edge
    repeat (RESET_AXI_CYCLES) @(posedge clk_axi);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_ni_n = 1'b1;
    rst_axi_n = 1'b1;
    checking = 1'b1;
    $display("%t: resets released", $realtime);

    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    failed = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown[bit_index] > 0) begin
        $display("%s: unknown in %0d of %0d samples", names[bit_index], unknown[bit_index], samples);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("reset x: PASS, %0d control outputs known in all %0d samples after reset", CONTROLS, samples);
    end else begin
      $error("reset x: FAIL, %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end
    $finish;
  end

endmodule
