// AHB-Lite register interface

module lce_ahb_regs (
  // AHB-Lite slave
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

  // Fabric reset and registers
  output logic        fabric_rst,
  output logic        enable,
  output logic [11:0] first_row,
  output logic [12:0] row_count,

  // Parameter access
  output logic        param_start,
  output logic        param_write,
  output logic [1:0]  param_class,
  output logic [7:0]  param_region,
  output logic        param_word,
  output logic [31:0] param_wdata,
  input  logic        param_done,
  input  logic        param_error,
  input  logic [31:0] param_rdata,

  // Core status
  input  logic        core_reset_fabric,
  input  logic        busy_fabric,
  input  logic        frame_error_event,
  input  logic        frame_done_event
);

  localparam logic [31:0] IDENTIFIER = 32'h4C43_4501;
  localparam logic [12:0] ROW_COUNT_RESET = 13'd4096;
  localparam logic [2:0]  SIZE_WORD = 3'b010;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ = 2'b11;

  logic        hresetn_sync;
  logic        transfer;
  logic        word_access;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_window;
  logic        select_frames;
  logic        select_param;
  logic        address_error;

  logic        read_id;
  logic        read_ctrl;
  logic        read_status;
  logic        read_window;
  logic        read_frames;
  logic        read_param;
  logic        write_ctrl;
  logic        write_status;
  logic        window_check;
  logic        window_write;
  logic        window_error;
  logic        window_commit;
  logic [12:0] row_count_new;

  logic        frame_error_sticky;
  logic [31:0] frames;

  // Assert the fabric reset through the synchronizer and release it at once,
  // because hresetn rises synchronously and the first transfer after it must
  // be taken.
  lce_sync u_hresetn_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign fabric_rst = ~hresetn & ~hresetn_sync;

  // Decode the address phase
  assign transfer = hsel & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ)) & hready;
  assign word_access = (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign select_id = haddr[15:2] == 14'h0000;
  assign select_ctrl = haddr[15:2] == 14'h0001;
  assign select_status = haddr[15:2] == 14'h0002;
  assign select_window = haddr[15:2] == 14'h0003;
  assign select_frames = haddr[15:2] == 14'h0004;
  assign select_param = (haddr[15:13] == 3'b010) & (haddr[12:11] != 2'b11);

  assign address_error = ~word_access
                       | ~(select_id | select_ctrl | select_status | select_window | select_frames | select_param)
                       | (hwrite & (select_id | select_frames))
                       | (hwrite & select_ctrl & core_reset_fabric);

  // Check WINDOW in its wait state, after a CTRL write just ahead of it has
  // landed.
  assign row_count_new = hwdata[28:16];
  assign window_error = enable
                      | busy_fabric
                      | core_reset_fabric
                      | (window_write & ((row_count_new == 13'd0) | (row_count_new > ROW_COUNT_RESET)));
  assign window_commit = window_check & window_write & ~window_error;

  // Sequence the data phase
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      read_id <= 1'b0;
      read_ctrl <= 1'b0;
      read_status <= 1'b0;
      read_window <= 1'b0;
      read_frames <= 1'b0;
      read_param <= 1'b0;
      write_ctrl <= 1'b0;
      write_status <= 1'b0;
      window_check <= 1'b0;
      window_write <= 1'b0;
      param_start <= 1'b0;
    end else begin
      read_id <= 1'b0;
      read_ctrl <= 1'b0;
      read_status <= 1'b0;
      read_window <= 1'b0;
      read_frames <= 1'b0;
      read_param <= 1'b0;
      write_ctrl <= 1'b0;
      write_status <= 1'b0;
      window_check <= 1'b0;
      param_start <= 1'b0;

      if (!hreadyout) begin
        if (hresp) begin
          hreadyout <= 1'b1;
        end else if (window_check) begin
          hreadyout <= ~window_error;
          hresp <= window_error;
          read_window <= ~window_write;
        end else if (param_done) begin
          hreadyout <= ~param_error;
          hresp <= param_error;
          read_param <= ~param_write;
        end
      end else if (transfer) begin
        if (address_error) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (select_window) begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          window_check <= 1'b1;
          window_write <= hwrite;
        end else if (select_param) begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          param_start <= 1'b1;
        end else begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          read_id <= ~hwrite & select_id;
          read_ctrl <= ~hwrite & select_ctrl;
          read_status <= ~hwrite & select_status;
          read_frames <= ~hwrite & select_frames;
          write_ctrl <= hwrite & select_ctrl;
          write_status <= hwrite & select_status;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // Hold the parameter address
  always_ff @(posedge hclk) begin
    if (transfer) begin
      param_write <= hwrite;
      param_class <= haddr[12:11];
      param_region <= haddr[10:3];
      param_word <= haddr[2];
    end
  end

  assign param_wdata = hwdata;

  // Clear ENABLE while the core is in reset
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      enable <= 1'b0;
    end else if (core_reset_fabric) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= hwdata[0];
    end
  end

  // Update WINDOW
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      first_row <= 12'd0;
      row_count <= ROW_COUNT_RESET;
    end else if (window_commit) begin
      first_row <= hwdata[11:0];
      row_count <= row_count_new;
    end
  end

  // Set FRAME_ERROR, clear on a written one
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      frame_error_sticky <= 1'b0;
    end else if (frame_error_event) begin
      frame_error_sticky <= 1'b1;
    end else if (write_status & hwdata[2]) begin
      frame_error_sticky <= 1'b0;
    end
  end

  // Count completed frames
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      frames <= 32'd0;
    end else if (frame_done_event) begin
      frames <= frames + 32'd1;
    end
  end

  // Select read data in the last data phase cycle
  always_comb begin
    hrdata = 32'h0;
    if (read_id) begin
      hrdata = IDENTIFIER;
    end
    if (read_ctrl) begin
      hrdata = {31'h0, enable};
    end
    if (read_status) begin
      hrdata = {29'h0, frame_error_sticky, busy_fabric, core_reset_fabric};
    end
    if (read_window) begin
      hrdata = {3'h0, row_count, 4'h0, first_row};
    end
    if (read_frames) begin
      hrdata = frames;
    end
    if (read_param) begin
      hrdata = param_rdata;
    end
  end

endmodule
