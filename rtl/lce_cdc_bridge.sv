// Clock domain bridge

module lce_cdc_bridge (
  // Fabric side
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        enable,
  input  logic [11:0] first_row,
  input  logic [12:0] row_count,
  input  logic        param_start,
  input  logic        param_write,
  input  logic [1:0]  param_class,
  input  logic [7:0]  param_region,
  input  logic        param_word,
  input  logic [31:0] param_wdata,
  output logic        param_done,
  output logic        param_error,
  output logic [31:0] param_rdata,
  output logic        core_reset_fabric,
  output logic        busy_fabric,
  output logic        frame_error_event,
  output logic        frame_done_event,

  // Core side
  input  logic        clk,
  input  logic        rst_core,
  output logic        enable_core,
  output logic [11:0] first_row_core,
  output logic [12:0] row_count_core,
  input  logic        busy,
  input  logic        frame_error,
  input  logic        frame_done,
  output logic        cfg_request,
  output logic        cfg_write,
  output logic [1:0]  cfg_class,
  output logic [7:0]  cfg_region,
  output logic        cfg_word,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  logic        fabric_reset_launch;
  logic        fabric_reset_core;
  logic        core_reset_launch;
  logic        busy_launch;
  logic        core_side_rst;
  logic        both_rst;

  logic        request;
  logic        releasing;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic        param_abort;
  logic        hold_write;
  logic [1:0]  hold_class;
  logic [7:0]  hold_region;
  logic        hold_word;
  logic [31:0] hold_wdata;

  logic        access;
  logic        refuse;
  logic        take_request;
  logic        response_error;
  logic [31:0] response_rdata;

  // Launch reset and busy levels from flops
  always_ff @(posedge hclk) begin
    fabric_reset_launch <= fabric_rst;
  end

  always_ff @(posedge clk) begin
    core_reset_launch <= rst_core;
    busy_launch <= busy;
  end

  // Synchronize levels
  lce_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_reset_launch),
    .q   (fabric_reset_core)
  );

  lce_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_launch),
    .q   (core_reset_fabric)
  );

  lce_sync u_busy_sync (
    .clk (hclk),
    .d   (busy_launch),
    .q   (busy_fabric)
  );

  lce_sync u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_core)
  );

  // WINDOW only changes while ENABLE is low, and the core captures it on the
  // rising edge of enable_core, so the bus needs no synchronizer.
  assign first_row_core = first_row;
  assign row_count_core = row_count;

  // Hold each side in reset while the other is
  assign core_side_rst = rst_core | fabric_reset_core;
  assign both_rst = rst_core & fabric_reset_core;

  // Carry events as toggles
  lce_event_sync u_frame_error_sync (
    .source_clk        (clk),
    .source_clear      (both_rst),
    .source_pulse      (frame_error),
    .destination_clk   (hclk),
    .destination_pulse (frame_error_event)
  );

  lce_event_sync u_frame_done_sync (
    .source_clk        (clk),
    .source_clear      (both_rst),
    .source_pulse      (frame_done),
    .destination_clk   (hclk),
    .destination_pulse (frame_done_event)
  );

  // Fabric request. An access ends only after the acknowledge has returned
  // to zero, so the next one always starts from both levels low.
  assign param_abort = core_reset_fabric & (param_start | request);

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      request <= 1'b0;
      releasing <= 1'b0;
      param_done <= 1'b0;
    end else begin
      param_done <= 1'b0;
      if (param_abort) begin
        request <= 1'b0;
        param_done <= 1'b1;
      end else if (param_start) begin
        request <= 1'b1;
      end else if (request & acknowledge_fabric) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end else if (releasing & ~acknowledge_fabric) begin
        releasing <= 1'b0;
        param_done <= 1'b1;
      end
    end
  end

  // Capture the access
  always_ff @(posedge hclk) begin
    if (param_start) begin
      hold_write <= param_write;
      hold_class <= param_class;
      hold_region <= param_region;
      hold_word <= param_word;
      hold_wdata <= param_wdata;
    end
  end

  // Capture the response
  always_ff @(posedge hclk) begin
    if (param_abort) begin
      param_error <= 1'b1;
    end else if (request & acknowledge_fabric) begin
      param_error <= response_error;
      param_rdata <= response_rdata;
    end
  end

  // Synchronize the handshake
  lce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  lce_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  // Refuse from the core's own view. A CTRL write lands at least one hclk
  // cycle before the request of a later access is launched, so enable_core
  // and st_in_tready have been low for several cycles whenever one is taken.
  assign refuse = enable_core | busy;
  assign take_request = request_core & ~acknowledge & ~access;

  // Core handshake
  always_ff @(posedge clk) begin
    if (core_side_rst) begin
      acknowledge <= 1'b0;
      access <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      cfg_request <= take_request & ~refuse;
      if (take_request) begin
        acknowledge <= refuse;
        access <= ~refuse;
      end else if (access & cfg_done) begin
        acknowledge <= 1'b1;
        access <= 1'b0;
      end else if (acknowledge & ~request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response
  always_ff @(posedge clk) begin
    if (take_request & refuse) begin
      response_error <= 1'b1;
    end else if (access & cfg_done) begin
      response_error <= 1'b0;
      response_rdata <= cfg_rdata;
    end
  end

  // Drive the configuration port
  assign cfg_write = hold_write;
  assign cfg_class = hold_class;
  assign cfg_region = hold_region;
  assign cfg_word = hold_word;
  assign cfg_wdata = hold_wdata;

endmodule
