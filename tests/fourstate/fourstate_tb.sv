// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam int CHECK_CYCLES = 1000;
  localparam int OUTPUTS = 10;

  // Clocks from time zero
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always begin
    #2.0 hclk = 1'b1;
    #2.0 hclk = 1'b0;
  end

  // Both resets asserted, every control input idle and all data unknown
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] pix_in_tdata = 'x;
  logic        pix_in_tvalid = 1'b0;
  logic        pix_in_tuser = 1'bx;
  logic        pix_in_tlast = 1'bx;
  logic [95:0] st_in_tdata = 'x;
  logic        st_in_tvalid = 1'b0;
  logic        st_in_tuser = 1'bx;
  logic        st_in_tlast = 1'bx;
  logic        st_out_tready = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 'x;

  wire        pix_in_tready;
  wire        st_in_tready;
  wire [31:0] pix_out_tdata;
  wire        pix_out_tvalid;
  wire        pix_out_tuser;
  wire        pix_out_tlast;
  wire [95:0] st_out_tdata;
  wire        st_out_tvalid;
  wire        st_out_tuser;
  wire        st_out_tlast;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [15:0] scan_out;

  lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tuser   (pix_in_tuser),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tready  (pix_in_tready),
    .st_in_tdata    (st_in_tdata),
    .st_in_tvalid   (st_in_tvalid),
    .st_in_tuser    (st_in_tuser),
    .st_in_tlast    (st_in_tlast),
    .st_in_tready   (st_in_tready),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tuser  (pix_out_tuser),
    .pix_out_tlast  (pix_out_tlast),
    .st_out_tdata   (st_out_tdata),
    .st_out_tvalid  (st_out_tvalid),
    .st_out_tuser   (st_out_tuser),
    .st_out_tlast   (st_out_tlast),
    .st_out_tready  (st_out_tready),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs in one word
  wire [OUTPUTS-1:0] controls = {
    pix_in_tready, st_in_tready,
    pix_out_tvalid, pix_out_tuser, pix_out_tlast,
    st_out_tvalid, st_out_tuser, st_out_tlast,
    hreadyout, hresp
  };
  string names [OUTPUTS] = '{
    "pix_in_tready", "st_in_tready",
    "pix_out_tvalid", "pix_out_tuser", "pix_out_tlast",
    "st_out_tvalid", "st_out_tuser", "st_out_tlast",
    "hreadyout", "hresp"
  };

  // First unknown sample of each output
  bit checking = 1'b0;
  int unknown_samples [OUTPUTS];
  real first_unknown_ns [OUTPUTS];

  task automatic sample();
    logic value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = controls[OUTPUTS - 1 - index];
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_samples[index] == 0) begin
          first_unknown_ns[index] = $realtime;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample();
    end
  end

  initial begin
    int failed;

    // Hold both resets for the minimum of 8 hclk cycles
    $display("Resets asserted, every register unknown");
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("Resets released at %0.1f ns", $realtime);

    // Watch the control outputs
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Report
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("  %-15s unknown in %0d samples, first at %0.1f ns", names[index], unknown_samples[index],
                 first_unknown_ns[index]);
      end
      else begin
        $display("  %-15s known throughout", names[index]);
      end
    end
    if (failed == 0) begin
      $display("FOURSTATE PASS: %0d control outputs known for %0d clk cycles after reset", OUTPUTS, CHECK_CYCLES);
    end
    else begin
      $display("FOURSTATE FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
