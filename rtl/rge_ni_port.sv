module rge_ni_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   ni_engine_id,
  output logic         ni_lst_valid,
  input  logic         ni_lst_ready,
  output logic [127:0] ni_lst_data,
  output logic [23:0]  ni_lst_hdr,
  input  logic         ni_val_valid,
  output logic         ni_val_ready,
  input  logic [255:0] ni_val_data,
  input  logic [9:0]   ni_val_hdr,
  input  logic         out_fifo_valid,
  input  logic [148:0] out_fifo_data,
  output logic         out_fifo_enable,
  output logic         out_fifo_pop,
  output logic         out_fifo_clear,
  output logic         in_fifo_valid,
  output logic [265:0] in_fifo_data,
  input  logic [6:0]   in_fifo_used,
  output logic         in_fifo_clear,
  input  logic         flush_request,
  output logic         flush_pending,
  output logic         flush_ack,
  output logic         draining
);

  // the inbound fifo sees a write up to three cycles after the ready that allowed it
  localparam logic [6:0] INBOUND_LIMIT = 7'd60;

  typedef enum logic [2:0] {
    PEND,
    CLEAR,
    ACK,
    DONE,
    RUN,
    FINISH
  } state_t;

  state_t       state;
  logic [1:0]   wait_count;
  logic         own_reset;
  logic         send_ok;
  logic         take;
  logic         pad;
  logic         out_valid;
  logic [20:2]  last_header;
  logic         last_urgent;
  logic         list_open;
  logic         list_closed;
  logic [1:0]   pad_flit;
  logic [20:0]  pad_header;
  logic         list_sent;
  logic         value_taken;
  logic         list_sent_q;
  logic         value_taken_q;
  logic         drop_values;
  logic [10:0]  owed;
  logic         ready;
  logic         in_valid;

  // flush handshake with the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PEND;
      wait_count <= '0;
      flush_pending <= 1'b1;
      flush_ack <= 1'b0;
      own_reset <= 1'b1;
      draining <= 1'b0;
    end else begin
      case (state)
        PEND: begin
          if (flush_request) begin
            state <= CLEAR;
            wait_count <= '0;
          end
        end
        RUN: begin
          if (flush_request) begin
            state <= FINISH;
            draining <= 1'b1;
          end else if (owed == 11'd0) begin
            draining <= 1'b0;
          end
        end
        FINISH: begin
          if (list_closed) begin
            state <= CLEAR;
            wait_count <= '0;
          end
        end
        CLEAR: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= ACK;
            flush_ack <= 1'b1;
          end
        end
        ACK: begin
          if (!flush_request) begin
            state <= DONE;
            flush_pending <= 1'b0;
            wait_count <= '0;
          end
        end
        DONE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= RUN;
            flush_ack <= 1'b0;
            own_reset <= 1'b0;
          end
        end
        default: begin
          state <= PEND;
        end
      endcase
    end
  end

  assign out_fifo_clear = (state == CLEAR) | (state == ACK);
  assign in_fifo_clear = (state == CLEAR) | (state == ACK);

  // list flits, padded to the end of a list cut by a core reset
  assign send_ok = (state == RUN) & ~draining;
  assign take = ~out_valid | ni_lst_ready;
  assign out_fifo_enable = send_ok;
  assign out_fifo_pop = send_ok & out_fifo_valid & take;
  assign pad = (state == FINISH) & list_open & take;
  assign list_closed = ~list_open & ~out_valid;

  assign pad_flit = last_header[7:6] + 2'd1;
  assign pad_header[20:8] = last_header[20:8];
  assign pad_header[7:6] = pad_flit;
  assign pad_header[5:2] = last_header[5:2];
  assign pad_header[1] = (pad_flit == last_header[5:4]);
  assign pad_header[0] = last_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      list_open <= 1'b0;
    end else begin
      if (out_fifo_pop | pad) begin
        out_valid <= 1'b1;
      end else if (ni_lst_ready) begin
        out_valid <= 1'b0;
      end
      if (out_fifo_pop) begin
        list_open <= ~out_fifo_data[129];
      end else if (pad) begin
        list_open <= ~pad_header[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_fifo_pop) begin
      ni_lst_data <= out_fifo_data[127:0];
      last_header <= out_fifo_data[148:130];
      last_urgent <= out_fifo_data[128];
    end else if (pad) begin
      ni_lst_data <= '0;
      last_header <= pad_header[20:2];
    end
  end

  // the header holds the last-flit flag, so it leaves reset known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ni_lst_hdr <= '0;
    end else if (out_fifo_pop) begin
      ni_lst_hdr <= {ni_engine_id, out_fifo_data[148:128]};
    end else if (pad) begin
      ni_lst_hdr <= {ni_engine_id, pad_header};
    end
  end

  assign ni_lst_valid = out_valid & rst_n;

  // value flits owed by the network, counted a cycle late so that draining only ends later
  assign list_sent = ni_lst_valid & ni_lst_ready;
  assign value_taken = ni_val_valid & ni_val_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_sent_q <= 1'b0;
      value_taken_q <= 1'b0;
      owed <= '0;
    end else begin
      list_sent_q <= list_sent;
      value_taken_q <= value_taken;
      if (list_sent_q & ~value_taken_q) begin
        owed <= owed + 11'd1;
      end else if (value_taken_q & ~list_sent_q) begin
        owed <= owed - 11'd1;
      end
    end
  end

  // value flits, dropped from a core reset until nothing is owed
  assign drop_values = draining | (state != RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready <= ~own_reset & (drop_values | (in_fifo_used <= INBOUND_LIMIT));
      in_valid <= value_taken & ~drop_values;
    end
  end

  always_ff @(posedge clk) begin
    if (value_taken) begin
      in_fifo_data <= {ni_val_hdr, ni_val_data};
    end
  end

  assign in_fifo_valid = in_valid & (state == RUN);
  assign ni_val_ready = ready & rst_n;

endmodule
