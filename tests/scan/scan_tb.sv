// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int PORTS = 16;
  localparam int MAXIMUM_CYCLES = 8192;
  localparam int MARGIN = 64;

  // One shift clock on both clock ports
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  lce dut (
    .clk      (clock),
    .hclk     (clock),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Chains as the runner lists them
  int chain_count = 0;
  int chain_number [PORTS];
  int input_port [PORTS];
  int output_port [PORTS];
  int chain_length [PORTS];

  // Driven and seen bits, one word a cycle
  logic [PORTS-1:0] driven [MAXIMUM_CYCLES];
  logic [PORTS-1:0] seen [MAXIMUM_CYCLES + 1];

  // Read the chain table
  task automatic read_chains();
    string path;
    int handle;
    int fields;
    int number;
    int input_index;
    int output_index;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d\n", number, input_index, output_index, length);
      if (fields == 4 && chain_count < PORTS) begin
        chain_number[chain_count] = number;
        input_port[chain_count] = input_index;
        output_port[chain_count] = output_index;
        chain_length[chain_count] = length;
        chain_count++;
      end
      else if (fields > 0) begin
        $display("SCAN FAIL: unreadable line in %s", path);
        $finish;
      end
    end
    $fclose(handle);
  endtask

  // Delay at which a scan output shows its input, or -1
  function automatic int found_delay(input int chain, input int cycles, input logic inverted);
    int delay;
    int cycle;
    logic match;
    for (delay = 1; delay + MARGIN <= cycles; delay++) begin
      match = 1'b1;
      for (cycle = delay; cycle <= cycles; cycle++) begin
        if (seen[cycle][output_port[chain]] !== (driven[cycle - delay][input_port[chain]] ^ inverted)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int longest;
    int failed;
    int mismatches;
    int first_mismatch;
    int delay;
    logic inverted;
    logic expected;
    int seed;
    string diagnosis;
    string polarity;

    read_chains();
    if (chain_count == 0) begin
      $display("SCAN FAIL: no chain listed");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAXIMUM_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops are longer than this bench takes", longest);
      $finish;
    end
    $display("Shifting %0d cycles through %0d chains, the longest %0d flops", cycles, chain_count, longest);

    // Shift random bits, driven and seen while the clock is low
    seed = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $random(seed);
      driven[cycle] = scan_in;
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      seen[cycle + 1] = scan_out;
      if ((cycle + 1) % 100 == 0) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each output with its input, a chain length later
    // SDFH flops have only QN, so a chain of odd length inverts.
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      inverted = chain_length[chain] % 2;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = chain_length[chain]; cycle <= cycles; cycle++) begin
        expected = driven[cycle - chain_length[chain]][input_port[chain]] ^ inverted;
        if (seen[cycle][output_port[chain]] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        polarity = "";
        if (inverted) begin
          polarity = ", inverted";
        end
        $display("  chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops%s, pattern seen after %0d cycles",
                 chain_number[chain], input_port[chain], output_port[chain], chain_length[chain], polarity,
                 chain_length[chain]);
      end
      else begin
        failed++;
        delay = found_delay(chain, cycles, 1'b0);
        if (delay < 0) begin
          delay = found_delay(chain, cycles, 1'b1);
        end
        diagnosis = "pattern never seen (broken)";
        if (delay >= 0) begin
          diagnosis = $sformatf("pattern seen after %0d cycles", delay);
        end
        $display("  chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops listed, %0d of %0d cycles wrong from cycle %0d, %s",
                 chain_number[chain], input_port[chain], output_port[chain], chain_length[chain], mismatches,
                 cycles - chain_length[chain] + 1, first_mismatch, diagnosis);
      end
    end

    // Report
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift with their listed lengths", chain_count);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains broken or miscounted", failed, chain_count);
    end
    $finish;
  end

endmodule
