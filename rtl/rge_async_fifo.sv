module rge_async_fifo #(
  parameter int WIDTH = 149
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [6:0]       write_used,
  output logic             ram_write_enable,
  output logic [5:0]       ram_write_addr,
  output logic [WIDTH-1:0] ram_write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             ram_read_enable,
  output logic [5:0]       ram_read_addr,
  input  logic [WIDTH-1:0] ram_read_data
);

  logic [6:0] write_ptr;
  logic [6:0] write_ptr_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] read_ptr_sync;
  logic [6:0] read_ptr_seen;
  logic [6:0] read_ptr;
  logic [6:0] read_ptr_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic       empty;
  logic       fetch;

  // write side
  assign write_ptr_next = write_ptr + 7'd1;
  assign ram_write_enable = write_valid;
  assign ram_write_addr = write_ptr[5:0];
  assign ram_write_data = write_data;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_read_gray_sync
    rge_sync u_sync (
      .clk  (write_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_read_ptr_sync
    assign read_ptr_sync[i] = ^(read_gray_sync >> i);
  end

  // occupancy lags the pointers by two cycles, the writer allows for it
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      read_ptr_seen <= '0;
      write_used <= '0;
    end else begin
      read_ptr_seen <= read_ptr_sync;
      write_used <= write_ptr - read_ptr_seen;
    end
  end

  // read side, the macro output register holds the head entry
  assign empty = (read_gray == write_gray_sync);
  assign fetch = read_enable & ~empty & (~read_valid | read_pop);
  assign read_ptr_next = read_ptr + 7'd1;
  assign ram_read_enable = fetch;
  assign ram_read_addr = read_ptr[5:0];
  assign read_data = ram_read_data;

  for (genvar i = 0; i < 7; i++) begin : g_write_gray_sync
    rge_sync u_sync (
      .clk  (read_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_sync[i])
    );
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      if (fetch) begin
        read_valid <= 1'b1;
      end else if (read_pop) begin
        read_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  logic full;

  assign full = (write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]});

  assert property (@(posedge write_clk) disable iff (!write_rst_n || write_clear) !(write_valid && full));
  assert property (@(posedge read_clk) disable iff (!read_rst_n || read_clear) read_pop |-> read_valid);
`endif

endmodule
