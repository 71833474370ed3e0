module rge_reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_ni,
  input  logic       clk_axi,
  input  logic       rst_core_n,
  input  logic       rst_ni_n,
  input  logic       rst_axi_n,
  input  logic       test_mode,
  // the core reset clears the synchronizers asynchronously and the sequencer synchronously
  /* verilator lint_off SYNCASYNCNET */
  output logic       rst_core_sync_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic       rst_ni_sync_n,
  output logic       rst_axi_sync_n,
  input  logic       ni_flush_pending,
  input  logic       ni_flush_ack,
  input  logic       ni_draining,
  output logic       flush_request_ni,
  input  logic [3:0] part_sts_idle,
  input  logic [3:0] part_sts_return_idle,
  input  logic       steer_idle,
  output logic       link_up,
  output logic       fifo_clear,
  output logic       free_all,
  output logic       cfg_replay,
  output logic       evt_ni_reset,
  output logic       axi_run_core,
  output logic [7:0] status
);

  typedef enum logic [2:0] {
    STOP,
    CLEAR,
    RELEASE,
    DRAIN,
    REPLAY,
    RUN
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       flush_request;
  logic       replay_pending;
  logic       pending_core;
  logic       ack_core;
  logic       draining_core;
  logic [3:0] idle_q;
  logic [3:0] return_idle_q;
  logic       steer_idle_q;
  logic       drained;

  // reset synchronizers
  rge_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_async_n(rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  rge_reset_sync u_ni_reset_sync (
    .clk        (clk_ni),
    .rst_async_n(rst_ni_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ni_sync_n)
  );

  rge_reset_sync u_axi_reset_sync (
    .clk        (clk_axi),
    .rst_async_n(rst_axi_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_axi_sync_n)
  );

  // handshake crossings
  rge_sync u_flush_request_sync (
    .clk  (clk_ni),
    .rst_n(rst_ni_sync_n),
    .d    (flush_request),
    .q    (flush_request_ni)
  );

  rge_sync u_flush_pending_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (ni_flush_pending),
    .q    (pending_core)
  );

  rge_sync u_flush_ack_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (ni_flush_ack),
    .q    (ack_core)
  );

  rge_sync u_draining_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (ni_draining),
    .q    (draining_core)
  );

  // the register reset asserts asynchronously, so the counters see it through a synchronizer
  rge_sync u_axi_run_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (rst_axi_sync_n),
    .q    (axi_run_core)
  );

  // partition status
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      idle_q <= '0;
      return_idle_q <= '0;
      steer_idle_q <= 1'b0;
    end else begin
      idle_q <= part_sts_idle;
      return_idle_q <= part_sts_return_idle;
      steer_idle_q <= steer_idle;
    end
  end

  assign drained = (&return_idle_q) & steer_idle_q;

  // core side of the flush and the replay after a network reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      state <= STOP;
      wait_count <= '0;
      flush_request <= 1'b1;
      replay_pending <= 1'b0;
      link_up <= 1'b0;
      free_all <= 1'b0;
      cfg_replay <= 1'b0;
      evt_ni_reset <= 1'b0;
    end else begin
      free_all <= 1'b0;
      cfg_replay <= 1'b0;
      evt_ni_reset <= 1'b0;
      case (state)
        RUN: begin
          if (pending_core) begin
            state <= STOP;
            flush_request <= 1'b1;
            replay_pending <= 1'b1;
            link_up <= 1'b0;
          end
        end
        STOP: begin
          if (ack_core) begin
            state <= CLEAR;
            wait_count <= '0;
          end
        end
        CLEAR: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= RELEASE;
            flush_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack_core) begin
            if (pending_core) begin
              state <= STOP;
              flush_request <= 1'b1;
            end else if (replay_pending) begin
              state <= DRAIN;
            end else begin
              state <= RUN;
              link_up <= 1'b1;
            end
          end
        end
        DRAIN: begin
          if (pending_core) begin
            state <= STOP;
            flush_request <= 1'b1;
          end else if (drained) begin
            state <= REPLAY;
            free_all <= 1'b1;
          end
        end
        REPLAY: begin
          state <= RUN;
          link_up <= 1'b1;
          cfg_replay <= 1'b1;
          evt_ni_reset <= 1'b1;
          replay_pending <= 1'b0;
        end
        default: begin
          state <= STOP;
        end
      endcase
    end
  end

  assign fifo_clear = (state == CLEAR);

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      status <= '0;
    end else begin
      status <= {idle_q, 1'b0, draining_core, replay_pending, link_up};
    end
  end

endmodule
