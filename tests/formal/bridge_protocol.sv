// Bridge protocol at the parameter fetch

module bridge_protocol (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [15:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        rst_n,
  input logic        busy,
  input logic        frame_error,
  input logic        frame_done,
  input logic        read_valid,
  input logic [7:0]  read_region,
  input logic [63:0] memory0_rdata,
  input logic [63:0] memory1_rdata,
  input logic [63:0] memory2_rdata
);

  // Shortest hclk phase in global steps, two clk periods
  // hclk (4.0 ns) stays in each phase for 2.0 ns, which is 2.125 periods of clk (0.941 ns),
  // and one clk period is two steps.
  parameter int HCLK_PHASE_STEPS = 4;

  // Shortest reset in hclk cycles, none by default
  // The specification asks for 8, and the proof holds without it at these clock periods.
  parameter int RESET_HCLK_CYCLES = 0;

  logic        rst_core;
  logic        fabric_rst;
  logic        enable;
  logic [11:0] first_row;
  logic [12:0] row_count;
  logic        param_start;
  logic        param_write;
  logic [1:0]  param_class;
  logic [7:0]  param_region;
  logic        param_word;
  logic [31:0] param_wdata;
  logic        param_done;
  logic        param_error;
  logic [31:0] param_rdata;
  logic        core_reset_fabric;
  logic        busy_fabric;
  logic        frame_error_event;
  logic        frame_done_event;
  logic        enable_core;
  logic [11:0] first_row_core;
  logic [12:0] row_count_core;
  logic        cfg_request;
  logic        cfg_write;
  logic [1:0]  cfg_class;
  logic [7:0]  cfg_region;
  logic        cfg_word;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic [383:0] params;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Run the core clock at every other step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Hold each hclk phase for at least HCLK_PHASE_STEPS steps
  reg       hclk_previous = 1'b0;
  reg [3:0] hclk_held = 4'd0;

  always @($global_clock) begin
    hclk_previous <= hclk;
    if (hclk != hclk_previous) begin
      hclk_held <= 4'd1;
    end else if (hclk_held != 4'hf) begin
      hclk_held <= hclk_held + 4'd1;
    end
  end

  always @* begin
    if (hclk != hclk_previous) begin
      assume (hclk_held >= HCLK_PHASE_STEPS);
    end
  end

  // Hold each reset for at least RESET_HCLK_CYCLES rising edges of hclk
  reg       rst_n_previous = 1'b0;
  reg       hresetn_previous = 1'b0;
  reg [3:0] rst_n_low_edges = 4'd0;
  reg [3:0] hresetn_low_edges = 4'd0;

  always @($global_clock) begin
    rst_n_previous <= rst_n;
    hresetn_previous <= hresetn;
    if (rst_n) begin
      rst_n_low_edges <= 4'd0;
    end else if (hclk && !hclk_previous && rst_n_low_edges != 4'hf) begin
      rst_n_low_edges <= rst_n_low_edges + 4'd1;
    end
    if (hresetn) begin
      hresetn_low_edges <= 4'd0;
    end else if (hclk && !hclk_previous && hresetn_low_edges != 4'hf) begin
      hresetn_low_edges <= hresetn_low_edges + 4'd1;
    end
  end

  always @* begin
    if (rst_n && !rst_n_previous) begin
      assume (rst_n_low_edges >= RESET_HCLK_CYCLES);
    end
    if (hresetn && !hresetn_previous) begin
      assume (hresetn_low_edges >= RESET_HCLK_CYCLES);
    end
  end

  // Connect the fabric side, the bridge and the fetch as the top level does
  lce_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .rst           (rst_core),
    .rst_handshake ()
  );

  lce_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .fabric_rst        (fabric_rst),
    .enable            (enable),
    .first_row         (first_row),
    .row_count         (row_count),
    .param_start       (param_start),
    .param_write       (param_write),
    .param_class       (param_class),
    .param_region      (param_region),
    .param_word        (param_word),
    .param_wdata       (param_wdata),
    .param_done        (param_done),
    .param_error       (param_error),
    .param_rdata       (param_rdata),
    .core_reset_fabric (core_reset_fabric),
    .busy_fabric       (busy_fabric),
    .frame_error_event (frame_error_event),
    .frame_done_event  (frame_done_event)
  );

  lce_cdc_bridge u_cdc_bridge (
    .hclk              (hclk),
    .fabric_rst        (fabric_rst),
    .enable            (enable),
    .first_row         (first_row),
    .row_count         (row_count),
    .param_start       (param_start),
    .param_write       (param_write),
    .param_class       (param_class),
    .param_region      (param_region),
    .param_word        (param_word),
    .param_wdata       (param_wdata),
    .param_done        (param_done),
    .param_error       (param_error),
    .param_rdata       (param_rdata),
    .core_reset_fabric (core_reset_fabric),
    .busy_fabric       (busy_fabric),
    .frame_error_event (frame_error_event),
    .frame_done_event  (frame_done_event),
    .clk               (clk),
    .rst_core          (rst_core),
    .enable_core       (enable_core),
    .first_row_core    (first_row_core),
    .row_count_core    (row_count_core),
    .busy              (busy),
    .frame_error       (frame_error),
    .frame_done        (frame_done),
    .cfg_request       (cfg_request),
    .cfg_write         (cfg_write),
    .cfg_class         (cfg_class),
    .cfg_region        (cfg_region),
    .cfg_word          (cfg_word),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata)
  );

  lce_param_fetch u_param_fetch (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (1'b0),
    .read_valid    (read_valid),
    .read_region   (read_region),
    .params        (params),
    .cfg_request   (cfg_request),
    .cfg_write     (cfg_write),
    .cfg_class     (cfg_class),
    .cfg_region    (cfg_region),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .memory0_clk   (),
    .memory0_ce    (),
    .memory0_we    (),
    .memory0_addr  (),
    .memory0_wdata (),
    .memory0_rdata (memory0_rdata),
    .memory1_clk   (),
    .memory1_ce    (),
    .memory1_we    (),
    .memory1_addr  (),
    .memory1_wdata (),
    .memory1_rdata (memory1_rdata),
    .memory2_clk   (),
    .memory2_ce    (),
    .memory2_we    (),
    .memory2_addr  (),
    .memory2_wdata (),
    .memory2_rdata (memory2_rdata),
    .config_state  (),
    .config_write  (),
    .config_select (),
    .config_region (),
    .config_word   (),
    .config_wdata  (),
    .merged_entry  (),
    .read_pending  ()
  );

  // Apply both resets at the start, the fabric reset first
  reg fabric_reset_seen = 1'b0;
  reg core_reset_seen = 1'b0;
  reg started = 1'b0;

  always @(posedge hclk) begin
    fabric_reset_seen <= fabric_reset_seen | fabric_rst;
  end

  always @(posedge clk) begin
    core_reset_seen <= core_reset_seen | rst_core;
    started <= started | (rst_core & fabric_reset_seen);
  end

  always @* begin
    if (!fabric_reset_seen) begin
      assume (!hresetn);
    end
    if (!fabric_reset_seen || !core_reset_seen) begin
      assume (!rst_n);
    end
  end

  // Track accesses as the equivalence proof does
  reg        access_open = 1'b0;
  reg        previous_request;
  reg        previous_write;
  reg [1:0]  previous_class;
  reg [7:0]  previous_region;
  reg        previous_word;
  reg [31:0] previous_wdata;

  always @(posedge clk) begin
    if (rst_core) begin
      access_open <= 1'b0;
    end else if (cfg_done) begin
      access_open <= 1'b0;
    end else if (cfg_request) begin
      access_open <= 1'b1;
    end
    previous_request <= cfg_request;
    previous_write <= cfg_write;
    previous_class <= cfg_class;
    previous_region <= cfg_region;
    previous_word <= cfg_word;
    previous_wdata <= cfg_wdata;
  end

  // Check what the equivalence proof assumes, from the cycle after the first core reset cycle
  always @* begin
    if (started) begin
      if (access_open || previous_request) begin
        a_single_request: assert (!cfg_request);
      end
      if (cfg_request || (access_open && !cfg_done)) begin
        a_held: assert ({cfg_write, cfg_class, cfg_region, cfg_word, cfg_wdata}
                        == {previous_write, previous_class, previous_region, previous_word,
                            previous_wdata});
      end
    end
  end

  // Reach a write, and each reset during an access
  always @* begin
    if (started) begin
      c_write: cover (cfg_done && previous_write);
      c_core_reset: cover (access_open && rst_core);
      c_fabric_reset: cover (access_open && fabric_rst);
    end
  end

endmodule
