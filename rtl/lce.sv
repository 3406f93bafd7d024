// Lag correction engine

module lce #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pix_in_tdata,
  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        pix_in_tready,

  input  logic [95:0] st_in_tdata,
  input  logic        st_in_tvalid,
  input  logic        st_in_tuser,
  input  logic        st_in_tlast,
  output logic        st_in_tready,

  output logic [31:0] pix_out_tdata,
  output logic        pix_out_tvalid,
  output logic        pix_out_tuser,
  output logic        pix_out_tlast,

  output logic [95:0] st_out_tdata,
  output logic        st_out_tvalid,
  output logic        st_out_tuser,
  output logic        st_out_tlast,
  input  logic        st_out_tready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Core reset and control
  logic                 rst_core;
  logic                 rst_handshake;
  logic                 enable_core;
  logic [11:0]          first_row_core;
  logic [12:0]          row_count_core;
  logic                 busy;
  logic                 frame_error;
  logic                 frame_done;
  logic                 st_accept_now;

  // Fabric side
  logic                 fabric_rst;
  logic                 enable;
  logic [11:0]          first_row;
  logic [12:0]          row_count;
  logic                 param_start;
  logic                 param_write;
  logic [1:0]           param_class;
  logic [7:0]           param_region;
  logic                 param_word;
  logic [31:0]          param_wdata;
  logic                 param_done;
  logic                 param_error;
  logic [31:0]          param_rdata;
  logic                 core_reset_fabric;
  logic                 busy_fabric;
  logic                 frame_error_event;
  logic                 frame_done_event;

  // Parameter configuration
  logic                 cfg_request;
  logic                 cfg_write;
  logic [1:0]           cfg_class;
  logic [7:0]           cfg_region;
  logic                 cfg_word;
  logic [31:0]          cfg_wdata;
  logic                 cfg_done;
  logic [31:0]          cfg_rdata;

  // Pixel buffer and parameter read
  logic                 buffer_flush;
  logic                 buffer_write_valid;
  logic [31:0]          buffer_write_pair;
  logic [1:0]           buffer_stored;
  logic                 read_valid;
  logic [7:0]           read_region;
  logic [31:0]          lane_pair;
  logic [LANES*192-1:0] params;

  // Lanes
  logic                 lane_valid;
  logic [95:0]          lane_state;
  logic [2:0]           lane_markers;
  logic [LANES-1:0]     result_valid;
  logic [2:0]           result_markers [LANES];
  logic [16*LANES-1:0]  result_pixels;
  logic [48*LANES-1:0]  result_states;

  // East transport
  logic                 transport_valid;
  logic [95:0]          transport_state;
  logic [2:0]           transport_markers;

  // Synchronize the core reset
  lce_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .rst           (rst_core),
    .rst_handshake (rst_handshake)
  );

  // Register interface on the fabric clock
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

  // Cross between the fabric and the core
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

  // Align pixels with their state
  lce_aligner u_aligner (
    .clk                (clk),
    .rst                (rst_core),
    .rst_handshake      (rst_handshake),
    .pix_in_tdata       (pix_in_tdata),
    .pix_in_tvalid      (pix_in_tvalid),
    .pix_in_tuser       (pix_in_tuser),
    .pix_in_tlast       (pix_in_tlast),
    .pix_in_tready      (pix_in_tready),
    .st_in_tdata        (st_in_tdata),
    .st_in_tvalid       (st_in_tvalid),
    .st_in_tuser        (st_in_tuser),
    .st_in_tlast        (st_in_tlast),
    .st_in_tready       (st_in_tready),
    .enable             (enable_core),
    .first_row          (first_row_core),
    .row_count          (row_count_core),
    .st_accept_now      (st_accept_now),
    .busy               (busy),
    .frame_error        (frame_error),
    .buffer_flush       (buffer_flush),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_pair  (buffer_write_pair),
    .buffer_stored      (buffer_stored),
    .read_valid         (read_valid),
    .read_region        (read_region),
    .lane_valid         (lane_valid),
    .lane_state         (lane_state),
    .lane_markers       (lane_markers)
  );

  lce_pixel_buffer u_pixel_buffer (
    .clk         (clk),
    .rst         (rst_core),
    .flush       (buffer_flush),
    .write_valid (buffer_write_valid),
    .write_pair  (buffer_write_pair),
    .read_valid  (read_valid),
    .read_pair   (lane_pair),
    .stored      (buffer_stored)
  );

  // Fetch region parameters
  lce_param_fetch #(
    .LANES (LANES)
  ) u_param_fetch (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_region (read_region),
    .params      (params),
    .cfg_request (cfg_request),
    .cfg_write   (cfg_write),
    .cfg_class   (cfg_class),
    .cfg_region  (cfg_region),
    .cfg_word    (cfg_word),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata)
  );

  // Correct one pixel per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lce_lane #(
      .TAG_WIDTH (3)
    ) u_lane (
      .clk       (clk),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .in_valid  (lane_valid),
      .in_raw    (lane_pair[16*lane +: 16]),
      .in_occ    (lane_state[48*lane +: 48]),
      .in_param  (params[192*lane +: 192]),
      .in_tag    (lane_markers),
      .out_valid (result_valid[lane]),
      .out_pixel (result_pixels[16*lane +: 16]),
      .out_occ   (result_states[48*lane +: 48]),
      .out_tag   (result_markers[lane])
    );
  end

  // Send pixels east without backpressure
  lce_output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .clk               (clk),
    .rst               (rst_core),
    .rst_handshake     (rst_handshake),
    .lane_valid        (result_valid[0]),
    .lane_pixels       (result_pixels),
    .lane_states       (result_states),
    .lane_markers      (result_markers[0]),
    .pix_out_tdata     (pix_out_tdata),
    .pix_out_tvalid    (pix_out_tvalid),
    .pix_out_tuser     (pix_out_tuser),
    .pix_out_tlast     (pix_out_tlast),
    .transport_valid   (transport_valid),
    .transport_state   (transport_state),
    .transport_markers (transport_markers)
  );

  // Write back the updated state
  lce_writeback u_writeback (
    .clk           (clk),
    .rst           (rst_core),
    .rst_handshake (rst_handshake),
    .in_valid      (transport_valid),
    .in_state      (transport_state),
    .in_markers    (transport_markers),
    .st_out_tdata  (st_out_tdata),
    .st_out_tvalid (st_out_tvalid),
    .st_out_tuser  (st_out_tuser),
    .st_out_tlast  (st_out_tlast),
    .st_out_tready (st_out_tready),
    .st_accept_now (st_accept_now),
    .frame_done    (frame_done)
  );

  // Arm the checks at the first reset
  // rst_core comes from flops without a reset, so the state is random until it has been high
  // once. Synthesis must not see the flag, since any new signal changes its netlist, so the
  // flag is a string, which synthesis skips, and an assertion that always holds sets it.
  string checks = "waiting";

  // Check the lanes stay in step
  always_ff @(posedge clk) begin
    a_reset_seen: assert (1'b1) if (rst_core) checks = "armed";
    if (!rst_core) begin
      a_lanes_in_step: assert (checks != "armed" || &result_valid == |result_valid);
    end
  end

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
