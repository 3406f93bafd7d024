// Core reset synchronizer

module lce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // The flops have no reset pin because the scan flops of the library have
  // none, so assertion also waits for three clock edges.
  logic [2:0] stage;

  // Shift the pin level in
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  assign rst = ~stage[2];

endmodule
