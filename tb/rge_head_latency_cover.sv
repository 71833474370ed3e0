module rge_head_latency_cover (
  input logic        clk,
  input logic        rst_n,
  input logic        arrive_idle,
  input logic        head_offer,
  input logic [10:0] head_count,
  input logic        rsp_valid
);

  import despina_rge_bench_pkg::*;

  // index k holds the value sampled k edges ago, as $past(signal, k)
  logic        idle_past  [1:8];
  logic        offer_past [1:8];
  logic [10:0] count_past [1:8];
  logic        valid_past [1:8];
  int          reset_age;

  initial begin
    for (int k = 1; k <= 8; k++) begin
      idle_past[k]  = 1'bx;
      offer_past[k] = 1'b0;
      count_past[k] = '0;
      valid_past[k] = 1'b0;
    end
    reset_age = 0;
  end

  // antecedents of a_head_latency and a_head_latency_stalled, which skip the first eight cycles after a reset
  always @(posedge clk) begin
    bit recent_valid;
    if (rst_n === 1'b1 && reset_age >= 8) begin
      recent_valid = rsp_valid === 1'b1 || valid_past[1] === 1'b1 || valid_past[2] === 1'b1 || valid_past[3] === 1'b1;
      if (idle_past[8] === 1'b1 && offer_past[5] === 1'b1 && count_past[5] == count_past[6]) begin
        head_latency_antecedents++;
        if (recent_valid || valid_past[4] === 1'b1)
          head_latency_met++;
      end
      if (idle_past[8] === 1'b1 && offer_past[4] === 1'b1 && count_past[4] == count_past[5]) begin
        head_latency_stalled_antecedents++;
        if (recent_valid)
          head_latency_stalled_met++;
      end
    end

    for (int k = 8; k > 1; k--) begin
      idle_past[k]  = idle_past[k - 1];
      offer_past[k] = offer_past[k - 1];
      count_past[k] = count_past[k - 1];
      valid_past[k] = valid_past[k - 1];
    end
    reset_age = rst_n === 1'b1 ? reset_age + 1 : 0;
    idle_past[1]  = arrive_idle;
    offer_past[1] = head_offer;
    count_past[1] = head_count;
    valid_past[1] = rsp_valid;
  end

endmodule
