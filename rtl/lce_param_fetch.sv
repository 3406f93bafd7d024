// Region parameter fetch
module lce_param_fetch #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 read_valid,
  input  logic [7:0]           read_region,
  output logic [LANES*192-1:0] params,
  input  logic                 cfg_request,
  input  logic                 cfg_write,
  input  logic [1:0]           cfg_class,
  input  logic [7:0]           cfg_region,
  input  logic                 cfg_word,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_done,
  output logic [31:0]          cfg_rdata
);

  localparam int CLASSES = 3;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_READ,
    CONFIG_CAPTURE,
    CONFIG_WRITE
  } config_state_t;

  config_state_t         config_state;
  logic                  config_active;
  logic                  config_write;
  logic [CLASSES-1:0]    config_select;
  logic [7:0]            config_region;
  logic                  config_word;
  logic [31:0]           config_wdata;
  logic [63:0]           merged_entry;
  logic [63:0]           selected_entry;
  logic                  request_load;
  logic                  request_clock;
  logic                  capture_load;
  logic                  capture_clock;
  logic                  read_pending;
  logic                  params_clock;
  logic [CLASSES-1:0]    memory_enable;
  logic [CLASSES-1:0]    memory_write;
  logic [7:0]            memory_address;
  logic [CLASSES*64-1:0] memory_data;

  // Sequence a configuration access: read, capture, then write for a write
  always_ff @(posedge clk) begin
    if (rst) begin
      config_state <= CONFIG_IDLE;
      cfg_done <= 1'b0;
    end
    else begin
      cfg_done <= 1'b0;
      case (config_state)
        CONFIG_IDLE: begin
          if (cfg_request) begin
            config_state <= CONFIG_READ;
          end
        end
        CONFIG_READ: begin
          config_state <= CONFIG_CAPTURE;
        end
        CONFIG_CAPTURE: begin
          if (config_write) begin
            config_state <= CONFIG_WRITE;
          end
          else begin
            config_state <= CONFIG_IDLE;
            cfg_done <= 1'b1;
          end
        end
        CONFIG_WRITE: begin
          config_state <= CONFIG_IDLE;
          cfg_done <= 1'b1;
        end
      endcase
    end
  end

  // Hold the request
  assign request_load = config_state == CONFIG_IDLE && cfg_request;

  lce_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    config_write <= cfg_write;
    config_select <= CLASSES'(1) << cfg_class;
    config_region <= cfg_region;
    config_word <= cfg_word;
    config_wdata <= cfg_wdata;
  end

  // Drive the memories, the pair read whenever no configuration access runs
  assign config_active = config_state == CONFIG_READ || config_state == CONFIG_WRITE;
  assign memory_address = config_active ? config_region : read_region;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : class_memory
    assign memory_enable[class_index] = read_valid || (config_active && config_select[class_index]);
    assign memory_write[class_index] = config_state == CONFIG_WRITE && config_select[class_index];

    lce_sram_256x64 u_sram (
      .clk(clk),
      .ce(memory_enable[class_index]),
      .we(memory_write[class_index]),
      .addr(memory_address),
      .wdata(merged_entry),
      .rdata(memory_data[64 * class_index +: 64])
    );
  end

  // Select the addressed class (class 3 selects none and reads as zero)
  always_comb begin
    selected_entry = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      selected_entry = selected_entry | (memory_data[64 * class_index +: 64] & {64{config_select[class_index]}});
    end
  end

  // Capture the entry in the cycle after its read, with one word replaced for a write
  assign capture_load = config_state == CONFIG_CAPTURE;

  lce_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    merged_entry <= config_word ? {config_wdata, selected_entry[31:0]} : {selected_entry[63:32], config_wdata};
    cfg_rdata <= config_word ? selected_entry[63:32] : selected_entry[31:0];
  end

  // Register one copy of the three entries per lane in the cycle after a pair read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= read_valid;
    end
  end

  lce_clock_gate u_params_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(params_clock)
  );

  // Keep the lane copies apart, since synthesis would merge flops with one input
  (* keep *) always_ff @(posedge params_clock) begin
    params <= {LANES{memory_data}};
  end

endmodule
