module rge_skid_edge_check #(
  parameter int BW = 5
) (
  input logic          clk,
  input logic          rst_n,
  input logic          entry_enable,
  input logic          skid_read,
  input logic [1:0]    skid_count,
  input logic [1:0]    in_kind,
  input logic [BW-1:0] in_bucket,
  input logic [31:0]   in_offset,
  input logic [1:0]    entry_kind,
  input logic [BW-1:0] entry_bucket,
  input logic [31:0]   entry_offset
);

  import despina_rge_bench_pkg::*;

  // skid entry 1 as it would be if its clock gate took the falling edge
  logic [1:0]    early_kind;
  logic [BW-1:0] early_bucket;
  logic [31:0]   early_offset;
  bit            powered;
  int unsigned   writes;
  int unsigned   reads;

  initial begin
    powered = 1'b0;
    writes  = 0;
    reads   = 0;
  end

  always @(negedge clk)
    if (entry_enable === 1'b1) begin
      early_kind   <= in_kind;
      early_bucket <= in_bucket;
      early_offset <= in_offset;
    end

  // the head reads the entry in the cycle before each edge
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      powered = 1'b1;
    if (powered && rst_n === 1'b1) begin
      if (entry_enable === 1'b1)
        writes++;
      if (skid_count != 2'd0 && skid_read === 1'b1) begin
        reads++;
        if ({early_kind, early_bucket, early_offset} !== {entry_kind, entry_bucket, entry_offset})
          fail($sformatf("%m: skid entry 1 read as the head in the cycle of its write (kind %0d, bucket %0d, offset 0x%08h, written as kind %0d, bucket %0d, offset 0x%08h)",
                         entry_kind, entry_bucket, entry_offset, early_kind, early_bucket, early_offset));
      end
    end
  end

  final
    $display("equivalence check skid_edge %m: %0d writes of entry 1, %0d head reads of it compared", writes, reads);

endmodule
