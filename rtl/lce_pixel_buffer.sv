// Pixel pair buffer

module lce_pixel_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        write_valid,
  input  logic [31:0] write_pair,
  input  logic        read_valid,
  output logic [31:0] read_pair,
  output logic [1:0]  stored
);

  logic        read_pending;
  logic [31:0] bank_pair;

  lce_bank_pair #(
    .WIDTH (32)
  ) u_banks (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .write_valid (write_valid),
    .write_data  (write_pair),
    .read_valid  (read_valid),
    .read_data   (bank_pair),
    .stored      (stored)
  );

  // Register the macro output beside the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_pair <= bank_pair;
    end
  end

endmodule
