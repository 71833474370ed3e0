module rge_tag_reset_check (
  input logic clk,
  input logic binner_rst_n,
  input logic return_rst_n,
  input logic write,
  input logic tag_wr_valid
);

  import despina_rge_bench_pkg::*;

  // tag_wr_valid as it would be without its reset
  logic        unreset;
  bit          powered;
  int unsigned differ;
  int unsigned taken;

  initial begin
    powered = 1'b0;
    differ  = 0;
    taken   = 0;
  end

  always @(posedge clk)
    unreset <= write;

  // the return path takes the write only at an edge where it is out of reset
  always @(posedge clk) begin
    if (binner_rst_n === 1'b0)
      powered = 1'b1;
    if (powered && unreset !== tag_wr_valid) begin
      differ++;
      if (return_rst_n !== 1'b0)
        fail($sformatf("%m: tag_wr_valid is %b and %b without its reset, at an edge where the return path is out of reset",
                       tag_wr_valid, unreset));
    end
    if (powered && return_rst_n === 1'b1 && tag_wr_valid === 1'b1)
      taken++;
  end

  final
    $display("equivalence check tag_reset %m: %0d edges where the unreset write differs, %0d tag writes taken", differ, taken);

endmodule
