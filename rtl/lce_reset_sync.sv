// Core reset synchronizer

module lce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_handshake
);

  // The flops have no reset pin because the scan flops of the library have
  // none, so assertion also waits for the clock edges.
  logic [2:0] stage;
  logic       core_stage;

  // Shift the pin level in
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  // Delay the core reset by one edge behind the synchronizer. The tready and
  // tvalid flops take the reset from the synchronizer itself, so they clear
  // one edge before the rest of the core and no port completes a transfer at
  // the edge at which the core enters reset. Both leave reset at one edge.
  always_ff @(posedge clk) begin
    core_stage <= stage[2];
  end

  assign rst = ~core_stage;
  assign rst_handshake = ~(stage[2] & core_stage);

endmodule
