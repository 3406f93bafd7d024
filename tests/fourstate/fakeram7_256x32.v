// Single-port SRAM model, fakeram7_256x32

`timescale 1ns/1ps

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];
  integer word;

  // A write replaces the word, and the read port returns the old contents.
  // Output data is unknown after a cycle without ce, as the macro gives it.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {32{1'bx}};
    end
    else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else begin

      // Corrupt every word that an unknown enable or address can reach
      rd_out <= {32{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1) begin
            memory[word] <= {32{1'bx}};
          end
        end
        else begin
          memory[addr_in] <= {32{1'bx}};
        end
      end
    end
  end

endmodule
