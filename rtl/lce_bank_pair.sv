// Even and odd SRAM banks

module lce_bank_pair #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic [1:0]       stored
);

  logic [8:0]       write_index;
  logic [8:0]       read_index;
  logic             read_bank;
  logic [1:0]       hold_valid;
  logic [7:0]       hold_address [2];
  logic [WIDTH-1:0] hold_data [2];
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       direct_write;
  logic [1:0]       drain;
  logic [WIDTH-1:0] bank_rdata [2];

  // Advance entry indexes
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (write_valid) begin
        write_index <= write_index + 9'd1;
      end
      if (read_valid) begin
        read_index <= read_index + 9'd1;
      end
    end
  end

  // Remember the bank of the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (read_valid) begin
      read_bank <= read_index[0];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] address;
    logic [WIDTH-1:0] wdata;

    // Decode this bank's requests
    assign bank_read[bank] = read_valid && read_index[0] == bank[0];
    assign bank_write[bank] = write_valid && write_index[0] == bank[0];

    // Give reads priority over writes
    assign direct_write[bank] = bank_write[bank] && !bank_read[bank] && !hold_valid[bank];
    assign drain[bank] = hold_valid[bank] && !bank_read[bank];

    // Park a write that meets a read
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        hold_valid[bank] <= 1'b0;
      end else if (bank_write[bank] && bank_read[bank]) begin
        hold_valid[bank] <= 1'b1;
      end else if (drain[bank]) begin
        hold_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write[bank] && bank_read[bank]) begin
        hold_address[bank] <= write_index[8:1];
        hold_data[bank] <= write_data;
      end
    end

    // Drive the macro pins
    assign ce = bank_read[bank] || direct_write[bank] || drain[bank];
    assign we = direct_write[bank] || drain[bank];

    assign address = bank_read[bank] ? read_index[8:1] : hold_valid[bank] ? hold_address[bank] : write_index[8:1];

    assign wdata = hold_valid[bank] ? hold_data[bank] : write_data;

    // Build the bank from the macros
    if (WIDTH == 32) begin : g_narrow
      lce_sram_256x32 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata),
        .rdata (bank_rdata[bank])
      );
    end else begin : g_wide
      lce_sram_256x64 u_sram_low (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata[63:0]),
        .rdata (bank_rdata[bank][63:0])
      );

      lce_sram_256x32 u_sram_high (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata[95:64]),
        .rdata (bank_rdata[bank][95:64])
      );
    end

    // Arm the checks at the first reset
    // rst comes from flops without a reset, so the state is random until it has been high
    // once. Synthesis must not see the flag, since any new signal changes its netlist, so the
    // flag is a string, which synthesis skips, and an assertion that always holds sets it.
    string checks = "waiting";

    // Check the hold is free for the next write
    always_ff @(posedge clk) begin
      a_reset_seen: assert (1'b1) if (rst) checks = "armed";
      if (!rst) begin
        a_hold_free: assert (checks != "armed" || !(bank_write[bank] && hold_valid[bank]));
      end
    end
  end

  // Count pairs that reach their bank
  assign stored = {1'b0, direct_write[0] || drain[0]} + {1'b0, direct_write[1] || drain[1]};

  // Select the bank that was read
  assign read_data = read_bank ? bank_rdata[1] : bank_rdata[0];

endmodule
