// Input stream aligner

module lce_aligner (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_handshake,

  input  logic [31:0] pix_in_tdata,
  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        pix_in_tready,

  input  logic [95:0] st_in_tdata,
  input  logic        st_in_tvalid,
  input  logic        st_in_tuser,
  input  logic        st_in_tlast,
  output logic        st_in_tready,

  input  logic        enable,
  input  logic [11:0] first_row,
  input  logic [12:0] row_count,
  input  logic        st_accept_now,
  output logic        busy,
  output logic        frame_error,

  output logic        buffer_flush,
  output logic        buffer_write_valid,
  output logic [31:0] buffer_write_pair,
  input  logic [1:0]  buffer_stored,

  output logic        read_valid,
  output logic [7:0]  read_region,

  output logic        lane_valid,
  output logic [95:0] lane_state,
  output logic [2:0]  lane_markers
);

  // Latency from state acceptance to the east registers, plus the pair that
  // is accepted while the oldest one leaves
  localparam int LATENCY = 17;
  localparam int CREDIT = LATENCY + 1;

  typedef enum logic [1:0] {
    IDLE,
    SYNC,
    RUN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        sync_entry;
  logic        enable_previous;
  logic        enable_rise;
  logic        flush_pending;

  logic [11:0] first_row_core;
  logic [11:0] last_row_index;

  logic [31:0] pix_data;
  logic        pix_user;
  logic        pix_last;
  logic        pix_taken;
  logic        pix_start;
  logic        pix_running;
  logic        pix_running_next;
  logic        pix_write;
  logic        pix_mismatch;
  logic [10:0] pix_pair;
  logic [11:0] pix_rows_done;
  logic        pix_at_first;
  logic        pix_at_row_end;
  logic        pix_at_frame_end;
  logic [9:0]  buffer_fill;
  logic [9:0]  buffer_fill_next;
  logic [9:0]  buffer_demand;
  logic        pix_ready_next;

  logic [95:0] st_data;
  logic        st_user;
  logic        st_last;
  logic        admitted;
  logic        st_first;
  logic        st_row_end;
  logic        st_frame_end;
  logic [7:0]  st_region;
  logic        st_mismatch;
  logic [11:0] st_row;
  logic [10:0] st_pair;
  logic [11:0] st_rows_done;
  logic        st_at_first;
  logic        st_at_row_end;
  logic        st_at_frame_end;

  logic        run_ready;
  logic        admit_now;
  logic        predicted_mismatch;
  logic [4:0]  outstanding;
  logic        credit_ok;
  logic [9:0]  pairs_available;
  logic [9:0]  pairs_banked;
  logic        pair_present_next;
  logic        run_rule;
  logic        start_rule;
  logic        start_waiting;
  logic        discard_rule;
  logic        st_ready_next;
  logic        run_ready_next;

  logic        error_now;

  logic        stage_valid;
  logic [95:0] stage_state;
  logic [2:0]  stage_markers;

  // Follow the core view of ENABLE. The reset value is one, so a core reset
  // while ENABLE is still set waits for software to set it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_previous <= 1'b1;
    end else begin
      enable_previous <= enable;
    end
  end

  assign enable_rise = enable && !enable_previous;

  // Capture the window at the rising edge of ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      first_row_core <= '0;
      last_row_index <= 12'd4095;
    end else if (enable_rise) begin
      first_row_core <= first_row;
      last_row_index <= 12'(row_count - 13'd1);
    end
  end

  // Register the pixel pins
  always_ff @(posedge clk) begin
    pix_data <= pix_in_tdata;
    pix_user <= pix_in_tuser;
    pix_last <= pix_in_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_taken <= 1'b0;
    end else begin
      pix_taken <= pix_in_tvalid && pix_in_tready;
    end
  end

  // Register the state pins
  always_ff @(posedge clk) begin
    st_data <= st_in_tdata;
    st_user <= st_in_tuser;
    st_last <= st_in_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit_now;
    end
  end

  // Capture the position of the word at the pins
  always_ff @(posedge clk) begin
    st_first <= st_at_first;
    st_row_end <= st_at_row_end;
    st_frame_end <= st_at_frame_end;
    st_region <= {st_row[11:8], st_pair[10:7]};
  end

  // Decode both positions
  assign st_at_first = st_pair == 11'd0 && st_rows_done == 12'd0;
  assign st_at_row_end = &st_pair;
  assign st_at_frame_end = st_at_row_end && st_rows_done == last_row_index;

  assign pix_at_first = pix_pair == 11'd0 && pix_rows_done == 12'd0;
  assign pix_at_row_end = &pix_pair;
  assign pix_at_frame_end = pix_at_row_end && pix_rows_done == last_row_index;

  // Start the pixel side on its frame start, whichever stream shows its frame start first
  assign pix_start = state == SYNC && !pix_running && !flush_pending && pix_taken && pix_user;
  assign pix_running_next = !sync_entry && state_next != IDLE && (pix_running || pix_start);

  // Check markers against the positions
  assign st_mismatch = admitted && (st_user != st_first || st_last != st_row_end);
  assign pix_write = pix_taken && pix_running;
  assign pix_mismatch = pix_write && (pix_user != pix_at_first || pix_last != pix_at_row_end);
  assign error_now = st_mismatch || pix_mismatch;

  // Step the state machine. In SYNC run_ready is raised only for a waiting
  // state frame start, which the source holds, so it is admitted in that cycle.
  always_comb begin
    state_next = state;
    sync_entry = 1'b0;
    if (!enable) begin
      state_next = IDLE;
    end else if (enable_rise || (state != IDLE && error_now)) begin
      state_next = SYNC;
      sync_entry = 1'b1;
    end else if (state == SYNC && run_ready) begin
      state_next = RUN;
    end
  end

  // Empty the pixel buffer one cycle after entering SYNC, because a word
  // admitted at the entry edge still reads its pair in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      flush_pending <= 1'b0;
      pix_running <= 1'b0;
    end else begin
      state <= state_next;
      flush_pending <= sync_entry;
      pix_running <= pix_running_next;
    end
  end

  // Step the state position on each admitted word
  always_ff @(posedge clk) begin
    if (rst) begin
      st_row <= '0;
      st_pair <= '0;
      st_rows_done <= '0;
    end else if (sync_entry) begin
      st_row <= enable_rise ? first_row : first_row_core;
      st_pair <= '0;
      st_rows_done <= '0;
    end else if (admit_now) begin
      if (st_at_frame_end) begin
        st_row <= first_row_core;
        st_pair <= '0;
        st_rows_done <= '0;
      end else if (st_at_row_end) begin
        st_row <= st_row + 12'd1;
        st_pair <= '0;
        st_rows_done <= st_rows_done + 12'd1;
      end else begin
        st_pair <= st_pair + 11'd1;
      end
    end
  end

  // Step the pixel position on each written pair
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_pair <= '0;
      pix_rows_done <= '0;
    end else if (pix_start) begin
      pix_pair <= 11'd1;
      pix_rows_done <= '0;
    end else if (pix_write) begin
      if (pix_at_frame_end) begin
        pix_pair <= '0;
        pix_rows_done <= '0;
      end else if (pix_at_row_end) begin
        pix_pair <= '0;
        pix_rows_done <= pix_rows_done + 12'd1;
      end else begin
        pix_pair <= pix_pair + 11'd1;
      end
    end
  end

  // Write pairs into the buffer
  assign buffer_flush = flush_pending;
  assign buffer_write_valid = pix_write || pix_start;
  assign buffer_write_pair = pix_data;

  // Count buffer entries from write to read
  assign buffer_fill_next = buffer_fill + {9'd0, buffer_write_valid} - {9'd0, admitted};
  assign buffer_demand = buffer_fill_next + {9'd0, pix_in_tready};

  always_ff @(posedge clk) begin
    if (rst || flush_pending) begin
      buffer_fill <= '0;
    end else begin
      buffer_fill <= buffer_fill_next;
    end
  end

  // Accept pixels while the buffer has room, and every beat up to the frame start
  always_comb begin
    case (state_next)
      RUN:     pix_ready_next = buffer_demand < 10'd512;
      SYNC:    pix_ready_next = !pix_running_next || buffer_demand < 10'd512;
      default: pix_ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      pix_in_tready <= 1'b0;
    end else begin
      pix_in_tready <= pix_ready_next;
    end
  end

  // Count banked pairs not yet admitted
  assign admit_now = st_in_tvalid && run_ready;
  assign pairs_banked = pairs_available + {8'd0, buffer_stored};

  always_ff @(posedge clk) begin
    if (rst || flush_pending) begin
      pairs_available <= '0;
    end else begin
      pairs_available <= pairs_banked - {9'd0, admit_now};
    end
  end

  assign pair_present_next = admit_now ? pairs_banked >= 10'd2 : pairs_banked != 10'd0;

  // Count pairs between st_in and st_out
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, admit_now} - {4'd0, st_accept_now};
    end
  end

  always_comb begin
    if (admit_now) begin
      credit_ok = outstanding <= 5'(CREDIT - 1) || (outstanding == 5'(CREDIT) && st_accept_now);
    end else begin
      credit_ok = outstanding <= 5'(CREDIT) || (outstanding == 5'(CREDIT + 1) && st_accept_now);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= outstanding + {4'd0, admit_now} != {4'd0, st_accept_now};
    end
  end

  // Stop after a word that will fail its marker check
  assign predicted_mismatch = admit_now && (st_in_tuser != st_at_first || st_in_tlast != st_at_row_end);

  // Raise st_in_tready by the running or the discard rule. In SYNC a word
  // without tuser is discarded. While discarded words have no tlast, the next
  // word cannot be a frame start, so one is discarded each cycle. The word after
  // a row end, a gap or the entry is inspected with tready low first, and a
  // frame start waits until its pair is banked and the credit allows it. The
  // start rule uses registered counts only, because the credit rule's path from
  // st_out_tready is already the longest into these flops.
  assign run_rule = credit_ok && pair_present_next && !predicted_mismatch;
  assign start_rule = pix_running && pairs_available != 10'd0 && outstanding <= 5'(CREDIT);
  assign start_waiting = st_in_tvalid && st_in_tuser && !st_in_tready;
  assign discard_rule = st_in_tvalid && !st_in_tuser && (!st_in_tready || !st_in_tlast);

  always_comb begin
    st_ready_next = 1'b0;
    run_ready_next = 1'b0;
    case (state_next)
      RUN: begin
        st_ready_next = run_rule;
        run_ready_next = run_rule;
      end
      SYNC: begin
        if (!sync_entry) begin
          st_ready_next = start_waiting ? start_rule : discard_rule;
          run_ready_next = start_waiting && start_rule;
        end
      end
      default: begin
      end
    endcase
  end

  // run_ready is the copy of st_in_tready that admits, so it clears with it
  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      st_in_tready <= 1'b0;
      run_ready <= 1'b0;
    end else begin
      st_in_tready <= st_ready_next;
      run_ready <= run_ready_next;
    end
  end

  // Signal a marker mismatch. The flop has no reset, so a mismatch found in
  // the cycle before a core reset still reaches FRAME_ERROR. It reads zero one
  // edge into any reset, since the accept flags that feed the check are reset.
  always_ff @(posedge clk) begin
    frame_error <= error_now;
  end

  // Read the pixel pair and the parameters of the admitted word
  assign read_valid = admitted;
  assign read_region = st_region;

  // Delay the state word to the lane heads
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      stage_valid <= admitted;
      lane_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (admitted) begin
      stage_state <= st_data;
      stage_markers <= {st_first, st_row_end, st_frame_end};
    end
    if (stage_valid) begin
      lane_state <= stage_state;
      lane_markers <= stage_markers;
    end
  end

  // Arm the checks at the first reset
  // rst comes from flops without a reset, so the state is random until it has been high
  // once. Synthesis must not see the flag, since any new signal changes its netlist, so the
  // flag is a string, which synthesis skips, and an assertion that always holds sets it.
  string checks = "waiting";

  // Check the credit and buffer bounds
  always_ff @(posedge clk) begin
    a_reset_seen: assert (1'b1) if (rst) checks = "armed";
    if (!rst) begin
      a_credit_bound: assert (checks != "armed" || outstanding <= 5'(CREDIT + 1));
      a_buffer_bound: assert (checks != "armed" || buffer_fill + {9'd0, pix_taken} <= 10'd512);
      a_pair_present: assert (checks != "armed" || !admit_now || pairs_available != 10'd0);
    end
  end

endmodule
