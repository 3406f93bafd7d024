// State write-back buffer

module lce_writeback (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_handshake,

  input  logic        in_valid,
  input  logic [95:0] in_state,
  input  logic [2:0]  in_markers,

  output logic [95:0] st_out_tdata,
  output logic        st_out_tvalid,
  output logic        st_out_tuser,
  output logic        st_out_tlast,
  input  logic        st_out_tready,

  output logic        st_accept_now,
  output logic        frame_done
);

  localparam int HEAD_DEPTH = 4;
  localparam int QUEUE_LIMIT = 19;
  localparam int FIRST = 2;
  localparam int ROW_END = 1;
  localparam int FRAME_END = 0;

  logic [95:0] head_state [HEAD_DEPTH];
  logic [2:0]  head_markers [HEAD_DEPTH];
  logic [1:0]  head_read;
  logic [1:0]  head_write;
  logic [2:0]  head_count;
  logic        head_fill;
  logic        head_push;
  logic        head_pop;
  logic        head_room;
  logic [95:0] head_out_state;

  logic        store_write;
  logic        store_read;
  logic        store_arrival;
  logic [1:0]  arrival_slot;
  logic [95:0] store_state;
  logic [1:0]  store_stored;
  logic [4:0]  store_unread;
  logic [4:0]  store_present;
  logic        store_empty;
  logic [2:0]  store_markers [32];
  logic [4:0]  marker_write;
  logic [4:0]  marker_read;

  logic        output_load;
  logic        output_frame_end;
  logic        bypass;
  logic [5:0]  queue_count;

  // Load the output register when it is empty or taken
  assign output_load = !st_out_tvalid || st_out_tready;
  assign st_accept_now = st_out_tvalid && st_out_tready;

  // Route the arriving pair
  assign store_empty = store_unread == 5'd0;
  assign head_room = head_count < 3'(HEAD_DEPTH);
  assign bypass = in_valid && output_load && head_count == 3'd0 && store_empty;
  assign store_write = in_valid && !(store_empty && head_room);
  assign head_fill = in_valid && store_empty && head_room;
  assign head_push = head_fill && !bypass;
  assign head_pop = output_load && head_count != 3'd0;

  // Read a banked pair into a head slot. The slot is reserved when the read
  // is issued, so an input pair that follows can never overtake it.
  assign store_read = store_present != 5'd0 && head_room;

  // Fill head slots from the input and from the banks. The input is written
  // into the free slot even when it bypasses, so st_out_tready moves only the
  // pointers and never the wide write enables.
  always_ff @(posedge clk) begin
    if (head_fill) begin
      head_state[head_write] <= in_state;
      head_markers[head_write] <= in_markers;
    end
    if (store_read) begin
      head_markers[head_write] <= store_markers[marker_read];
    end
    if (store_arrival) begin
      head_state[arrival_slot] <= store_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_read <= '0;
      head_write <= '0;
      head_count <= '0;
    end else begin
      if (head_push || store_read) begin
        head_write <= head_write + 2'd1;
      end
      if (head_pop) begin
        head_read <= head_read + 2'd1;
      end
      head_count <= head_count + {2'd0, head_push || store_read} - {2'd0, head_pop};
    end
  end

  // Take the head slot that is filled in this cycle straight from the banks
  assign head_out_state = store_arrival && arrival_slot == head_read ? store_state : head_state[head_read];

  // Queue pairs behind a full head in the banks
  lce_bank_pair #(
    .WIDTH (96)
  ) u_banks (
    .clk         (clk),
    .rst         (rst),
    .flush       (1'b0),
    .write_valid (store_write),
    .write_data  (in_state),
    .read_valid  (store_read),
    .read_data   (store_state),
    .stored      (store_stored)
  );

  // Keep the markers of banked pairs in flops. The queue never holds more
  // than 19 pairs, so 32 entries indexed by the low bits of the order suffice.
  always_ff @(posedge clk) begin
    if (store_write) begin
      store_markers[marker_write] <= in_markers;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_arrival <= 1'b0;
      store_unread <= '0;
      store_present <= '0;
      marker_write <= '0;
      marker_read <= '0;
    end else begin
      store_arrival <= store_read;
      store_unread <= store_unread + {4'd0, store_write} - {4'd0, store_read};
      store_present <= store_present + {3'd0, store_stored} - {4'd0, store_read};
      if (store_write) begin
        marker_write <= marker_write + 5'd1;
      end
      if (store_read) begin
        marker_read <= marker_read + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      arrival_slot <= head_write;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      st_out_tvalid <= 1'b0;
      st_out_tuser <= 1'b0;
      st_out_tlast <= 1'b0;
      output_frame_end <= 1'b0;
    end else if (output_load) begin
      if (head_count != 3'd0) begin
        st_out_tvalid <= 1'b1;
        st_out_tuser <= head_markers[head_read][FIRST];
        st_out_tlast <= head_markers[head_read][ROW_END];
        output_frame_end <= head_markers[head_read][FRAME_END];
      end else begin
        st_out_tvalid <= bypass;
        st_out_tuser <= bypass && in_markers[FIRST];
        st_out_tlast <= bypass && in_markers[ROW_END];
        output_frame_end <= bypass && in_markers[FRAME_END];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && (head_count != 3'd0 || in_valid)) begin
      st_out_tdata <= head_count != 3'd0 ? head_out_state : in_state;
    end
  end

  // Report each completed frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= st_accept_now && output_frame_end;
    end
  end

  // Check the queue bound and that the output never idles
  assign queue_count = {3'd0, head_count} + {1'b0, store_unread};

  // Arm the checks at the first reset
  // rst comes from flops without a reset, so the state is random until it has been high
  // once. Synthesis must not see the flag, since any new signal changes its netlist, so the
  // flag is a string, which synthesis skips, and an assertion that always holds sets it.
  string checks = "waiting";

  always_ff @(posedge clk) begin
    a_reset_seen: assert (1'b1) if (rst) checks = "armed";
    if (!rst) begin
      a_queue_bound: assert (checks != "armed" || queue_count <= 6'(QUEUE_LIMIT));
      a_output_busy: assert (checks != "armed" || queue_count == 6'd0 || st_out_tvalid);
    end
  end

endmodule
