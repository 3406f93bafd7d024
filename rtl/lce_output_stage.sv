// East transport and pixel output

module lce_output_stage #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_handshake,

  input  logic                  lane_valid,
  input  logic [16*LANES-1:0]   lane_pixels,
  input  logic [48*LANES-1:0]   lane_states,
  input  logic [2:0]            lane_markers,

  output logic [16*LANES-1:0]   pix_out_tdata,
  output logic                  pix_out_tvalid,
  output logic                  pix_out_tuser,
  output logic                  pix_out_tlast,

  output logic                  transport_valid,
  output logic [48*LANES-1:0]   transport_state,
  output logic [2:0]            transport_markers
);

  localparam int FIRST = 2;
  localparam int ROW_END = 1;

  logic [16*LANES-1:0] transport_pixels;

  // Carry the lane results east
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      transport_pixels <= lane_pixels;
      transport_state <= lane_states;
      transport_markers <= lane_markers;
    end
  end

  // Load the pixel output register
  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      pix_out_tvalid <= 1'b0;
      pix_out_tuser <= 1'b0;
      pix_out_tlast <= 1'b0;
    end else begin
      pix_out_tvalid <= transport_valid;
      pix_out_tuser <= transport_valid && transport_markers[FIRST];
      pix_out_tlast <= transport_valid && transport_markers[ROW_END];
    end
  end

  always_ff @(posedge clk) begin
    if (transport_valid) begin
      pix_out_tdata <= transport_pixels;
    end
  end

endmodule
