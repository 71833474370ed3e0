module rge_inbound_flush_check (
  input logic clk_ni,
  input logic clk_core,
  input logic ni_rst_n,
  input logic in_valid,
  input logic write_valid,
  input logic write_clear,
  input logic read_clear,
  input logic read_fetch,
  input logic link_up
);

  import despina_rge_bench_pkg::*;

  // a value flit taken in the network port's last RUN cycle reaches the inbound FIFO only if the write is not
  // gated by the state. such a write must meet the core's link down and be erased by both pointer clears.
  bit          powered;
  bit          pending;
  bit          write_cleared;
  bit          read_cleared;
  int unsigned extra_writes;

  initial begin
    powered       = 1'b0;
    pending       = 1'b0;
    write_cleared = 1'b0;
    read_cleared  = 1'b0;
    extra_writes  = 0;
  end

  always @(posedge clk_ni) begin
    if (ni_rst_n === 1'b0)
      powered = 1'b1;
    if (powered && in_valid === 1'b1 && write_valid === 1'b0) begin
      extra_writes++;
      if (link_up !== 1'b0)
        fail($sformatf("%m: value flit taken as the network port leaves RUN while the core's link is up"));
      pending       = 1'b1;
      write_cleared = 1'b0;
      read_cleared  = 1'b0;
    end else if (pending && write_clear === 1'b1) begin
      write_cleared = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (pending) begin
      if (read_fetch !== 1'b0)
        fail($sformatf("%m: inbound FIFO read before the flush after a value flit taken as the network port leaves RUN"));
      if (read_clear === 1'b1 && write_cleared)
        read_cleared = 1'b1;
      if (link_up === 1'b1) begin
        if (!read_cleared)
          fail($sformatf("%m: the core's link is up again before both inbound pointer clears (network side %0d, core side %0d)",
                         write_cleared, read_cleared));
        pending = 1'b0;
      end
    end
  end

  final
    $display("equivalence check inbound_flush %m: %0d value flits taken as the network port left RUN", extra_writes);

endmodule
