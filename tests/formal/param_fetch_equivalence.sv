// Parameter fetch mutant equivalence

module param_fetch_equivalence (
  input logic        rst,
  input logic        read_valid,
  input logic [7:0]  read_region,
  input logic        cfg_request,
  input logic        cfg_write,
  input logic [1:0]  cfg_class,
  input logic [7:0]  cfg_region,
  input logic        cfg_word,
  input logic [31:0] cfg_wdata,
  input logic [63:0] memory0_rdata,
  input logic [63:0] memory1_rdata,
  input logic [63:0] memory2_rdata
);

  localparam logic [1:0] CONFIG_IDLE = 2'd0;

  // Outputs and registers of each copy, original first
  logic [383:0] params [2];
  logic         cfg_done [2];
  logic [31:0]  cfg_rdata [2];
  logic         memory0_ce [2];
  logic         memory0_we [2];
  logic [7:0]   memory0_addr [2];
  logic [63:0]  memory0_wdata [2];
  logic         memory1_ce [2];
  logic         memory1_we [2];
  logic [7:0]   memory1_addr [2];
  logic [63:0]  memory1_wdata [2];
  logic         memory2_ce [2];
  logic         memory2_we [2];
  logic [7:0]   memory2_addr [2];
  logic [63:0]  memory2_wdata [2];
  logic [1:0]   config_state [2];
  logic         config_write [2];
  logic [2:0]   config_select [2];
  logic [7:0]   config_region [2];
  logic         config_word [2];
  logic [31:0]  config_wdata [2];
  logic [63:0]  merged_entry [2];
  logic         read_pending [2];

  // Hold scan_en low as in functional mode
  // With scan_en high every clock gate opens, and the capture registers then show the
  // request registers, which the two copies load at different times between accesses.
  logic scan_en;

  assign scan_en = 1'b0;

  // Run the core clock at every other step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Instantiate the original and the mutant on the same inputs and memory data
  lce_param_fetch u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_region   (read_region),
    .params        (params[0]),
    .cfg_request   (cfg_request),
    .cfg_write     (cfg_write),
    .cfg_class     (cfg_class),
    .cfg_region    (cfg_region),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .memory0_clk   (),
    .memory0_ce    (memory0_ce[0]),
    .memory0_we    (memory0_we[0]),
    .memory0_addr  (memory0_addr[0]),
    .memory0_wdata (memory0_wdata[0]),
    .memory0_rdata (memory0_rdata),
    .memory1_clk   (),
    .memory1_ce    (memory1_ce[0]),
    .memory1_we    (memory1_we[0]),
    .memory1_addr  (memory1_addr[0]),
    .memory1_wdata (memory1_wdata[0]),
    .memory1_rdata (memory1_rdata),
    .memory2_clk   (),
    .memory2_ce    (memory2_ce[0]),
    .memory2_we    (memory2_we[0]),
    .memory2_addr  (memory2_addr[0]),
    .memory2_wdata (memory2_wdata[0]),
    .memory2_rdata (memory2_rdata),
    .config_state  (config_state[0]),
    .config_write  (config_write[0]),
    .config_select (config_select[0]),
    .config_region (config_region[0]),
    .config_word   (config_word[0]),
    .config_wdata  (config_wdata[0]),
    .merged_entry  (merged_entry[0]),
    .read_pending  (read_pending[0])
  );

  lce_param_fetch_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_region   (read_region),
    .params        (params[1]),
    .cfg_request   (cfg_request),
    .cfg_write     (cfg_write),
    .cfg_class     (cfg_class),
    .cfg_region    (cfg_region),
    .cfg_word      (cfg_word),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .memory0_clk   (),
    .memory0_ce    (memory0_ce[1]),
    .memory0_we    (memory0_we[1]),
    .memory0_addr  (memory0_addr[1]),
    .memory0_wdata (memory0_wdata[1]),
    .memory0_rdata (memory0_rdata),
    .memory1_clk   (),
    .memory1_ce    (memory1_ce[1]),
    .memory1_we    (memory1_we[1]),
    .memory1_addr  (memory1_addr[1]),
    .memory1_wdata (memory1_wdata[1]),
    .memory1_rdata (memory1_rdata),
    .memory2_clk   (),
    .memory2_ce    (memory2_ce[1]),
    .memory2_we    (memory2_we[1]),
    .memory2_addr  (memory2_addr[1]),
    .memory2_wdata (memory2_wdata[1]),
    .memory2_rdata (memory2_rdata),
    .config_state  (config_state[1]),
    .config_write  (config_write[1]),
    .config_select (config_select[1]),
    .config_region (config_region[1]),
    .config_word   (config_word[1]),
    .config_wdata  (config_wdata[1]),
    .merged_entry  (merged_entry[1]),
    .read_pending  (read_pending[1])
  );

  // Start both copies from one state
  initial begin
    assume (params[0] == params[1]);
    assume (cfg_done[0] == cfg_done[1]);
    assume (cfg_rdata[0] == cfg_rdata[1]);
    assume (config_state[0] == config_state[1]);
    assume (config_write[0] == config_write[1]);
    assume (config_select[0] == config_select[1]);
    assume (config_region[0] == config_region[1]);
    assume (config_word[0] == config_word[1]);
    assume (config_wdata[0] == config_wdata[1]);
    assume (merged_entry[0] == merged_entry[1]);
    assume (read_pending[0] == read_pending[1]);
  end

  // Track the bridge protocol
  // An access is open from the cycle after cfg_request to the cycle of cfg_done. The request
  // fields must hold from the cycle before cfg_request to the cycle before cfg_done.
  reg        reset_seen = 1'b0;
  reg        access_open = 1'b0;
  reg        previous_request;
  reg        previous_write;
  reg [1:0]  previous_class;
  reg [7:0]  previous_region;
  reg        previous_word;
  reg [31:0] previous_wdata;

  always @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    if (rst) begin
      access_open <= 1'b0;
    end else if (cfg_done[0]) begin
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

  // Start with a reset cycle, then assume the bridge protocol
  always @* begin
    if (!reset_seen) begin
      assume (rst);
    end else begin
      if (access_open || previous_request) begin
        assume (!cfg_request);
      end
      if (cfg_request || (access_open && !cfg_done[0])) begin
        assume (cfg_write == previous_write);
        assume (cfg_class == previous_class);
        assume (cfg_region == previous_region);
        assume (cfg_word == previous_word);
        assume (cfg_wdata == previous_wdata);
      end
    end
  end

  // Check the outputs and the memory pins
  always @* begin
    a_params: assert (params[0] == params[1]);
    a_cfg_done: assert (cfg_done[0] == cfg_done[1]);
    a_cfg_rdata: assert (cfg_rdata[0] == cfg_rdata[1]);
    a_memory0: assert ({memory0_ce[0], memory0_we[0], memory0_addr[0], memory0_wdata[0]}
                       == {memory0_ce[1], memory0_we[1], memory0_addr[1], memory0_wdata[1]});
    a_memory1: assert ({memory1_ce[0], memory1_we[0], memory1_addr[0], memory1_wdata[0]}
                       == {memory1_ce[1], memory1_we[1], memory1_addr[1], memory1_wdata[1]});
    a_memory2: assert ({memory2_ce[0], memory2_we[0], memory2_addr[0], memory2_wdata[0]}
                       == {memory2_ce[1], memory2_we[1], memory2_addr[1], memory2_wdata[1]});
  end

  // Check the state that makes the comparison inductive
  always @* begin
    a_state: assert (config_state[0] == config_state[1]);
    a_merged_entry: assert (merged_entry[0] == merged_entry[1]);
    a_read_pending: assert (read_pending[0] == read_pending[1]);
    if (reset_seen) begin
      a_open: assert (access_open == (config_state[0] != CONFIG_IDLE || cfg_done[0]));
      if (access_open && !cfg_done[0]) begin
        a_access: assert ({config_write[0], config_select[0], config_region[0], config_word[0],
                           config_wdata[0]}
                          == {config_write[1], config_select[1], config_region[1], config_word[1],
                              config_wdata[1]});
        a_held: assert ({config_write[0], config_region[0], config_word[0], config_wdata[0]}
                        == {previous_write, previous_region, previous_word, previous_wdata});
      end
    end
  end

  // Reach a read, a write, and an access that starts with different request registers
  always @* begin
    if (reset_seen) begin
      c_read: cover (cfg_done[0] && !config_write[0]);
      c_write: cover (memory1_we[0]);
      c_request_differs: cover (cfg_request && config_region[0] != config_region[1]);
    end
  end

endmodule
