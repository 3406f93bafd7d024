// Level synchronizer model for formal

module lce_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic              d_sampled;

  // Let the first flop resolve a changed input to its old level
  // A flop that samples a changing input can settle either way, so the change may arrive one
  // edge late. The solver chooses freely at every edge.
  (* anyseq *) logic late;

  always_ff @(posedge clk) begin
    d_sampled <= d;
    stage[0] <= late ? d_sampled : d;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
