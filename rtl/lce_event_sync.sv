// Event toggle synchronizer

module lce_event_sync (
  input  logic source_clk,
  input  logic source_clear,
  input  logic source_pulse,
  input  logic destination_clk,
  output logic destination_pulse
);

  logic toggle;
  logic pending;
  logic returned;
  logic send;
  logic synchronized;
  logic seen;

  // Flip the toggle only once the destination has seen the last flip,
  // because two flips inside the synchronizer delay could cancel. A second
  // event waits as pending, and any more before it is sent merge with it.
  // A pulse in the first cycle of a source reset is sent, since its cause
  // was accepted before the reset.
  assign send = (pending | source_pulse) & (returned == toggle);

  // Keep the toggle through a reset of one domain alone
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      toggle <= 1'b0;
    end else if (send) begin
      toggle <= ~toggle;
    end
  end

  // Hold an unsent event through a reset of one domain alone, as the toggle
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending | source_pulse) & ~send;
    end
  end

  // Return the seen level
  lce_sync u_return_sync (
    .clk (source_clk),
    .d   (seen),
    .q   (returned)
  );

  // Synchronize the toggle
  lce_sync u_forward_sync (
    .clk (destination_clk),
    .d   (toggle),
    .q   (synchronized)
  );

  // Detect the edge. The flop has no reset and keeps loading during a
  // destination reset, so that reset creates no event.
  always_ff @(posedge destination_clk) begin
    seen <= synchronized;
  end

  assign destination_pulse = synchronized ^ seen;

endmodule
