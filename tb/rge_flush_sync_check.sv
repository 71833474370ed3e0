module rge_flush_sync_check (
  input logic clk_ni,
  input logic sync_rst_n,
  input logic port_rst_n,
  input logic stage1,
  input logic flush_request
);

  import despina_rge_bench_pkg::*;

  // the synchronizer's second stage as it would be without its reset
  logic        unreset;
  bit          powered;
  int unsigned differ;

  initial begin
    powered = 1'b0;
    differ  = 0;
  end

  always @(posedge clk_ni)
    unreset <= stage1;

  // the network port reads the request only at an edge where it is out of reset
  always @(posedge clk_ni) begin
    if (sync_rst_n === 1'b0)
      powered = 1'b1;
    if (powered && unreset !== flush_request) begin
      differ++;
      if (port_rst_n !== 1'b0)
        fail($sformatf("%m: flush request is %b and %b without the second stage's reset, at an edge where the network port is out of reset",
                       flush_request, unreset));
    end
  end

  final
    $display("equivalence check flush_sync %m: %0d edges where the unreset stage differs", differ);

endmodule
