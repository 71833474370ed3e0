module rge_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

`ifdef RGE_SYNC_JITTER
  logic        deferred;
  int unsigned draw;
  int unsigned changes;
  int unsigned deferrals;
  realtime     changed_at;
  real         window_ns;

  function automatic int unsigned path_hash(string path);
    int unsigned hash;
    hash = 32'h811c_9dc5;
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ int'(path[i])) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic int unsigned next_draw(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // every instance draws from its own sequence, so that the bits of one pointer settle independently. the sequence
  // comes from the run's seed and the instance path alone, so a copy with more processes jitters the same way.
  initial begin
    draw = path_hash($sformatf("%m")) ^ (32'($get_initial_random_seed()) * 32'h9e37_79b9);
    if (draw == 0)
      draw = 1;
    repeat (4)
      draw = next_draw(draw);
    changes = 0;
    deferrals = 0;
    changed_at = 0.0;
    window_ns = 0.909;
    void'($value$plusargs("sync_jitter_window_ns=%f", window_ns));
  end

  // edges rather than @(d), which a simulator may treat as logic and never run again
  always @(posedge d or negedge d)
    changed_at = $realtime;

  final begin
    if ($test$plusargs("sync_jitter_report"))
      $display("sync jitter: %m %0d changes inside the window, %0d settled late", changes, deferrals);
  end

  // a first stage that sees its input change may settle to the old value, and then takes the new one an edge later.
  // a change launched longer ago than the crossing's maximum delay (0.909 ns) has settled, which also keeps the bits
  // of a gray pointer in order.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      deferred <= 1'b0;
    end else begin
      stage2 <= stage1;
      if (d != stage1 && !deferred && $realtime - changed_at < window_ns) begin
        draw = next_draw(draw);
        changes++;
        if (draw[7]) begin
          deferrals++;
          deferred <= 1'b1;
        end else begin
          stage1 <= d;
        end
      end else begin
        stage1 <= d;
        deferred <= 1'b0;
      end
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end
`endif

  assign q = stage2;

endmodule
