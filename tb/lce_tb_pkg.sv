// Lag correction bench package

`timescale 1ns/1ps

package lce_tb_pkg;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h000C;
  localparam logic [15:0] ADDRESS_FRAMES = 16'h0010;
  localparam logic [15:0] ADDRESS_PARAM = 16'h4000;

  // Register values
  localparam logic [31:0] ID_VALUE = 32'h4C43_4501;
  localparam logic [31:0] WINDOW_RESET = 32'h1000_0000;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h4;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLE = 3'd3;

  // Geometry and timing
  localparam int LATENCY = 17;
  localparam int ROW_PAIRS = 2048;
  localparam int ROWS = 4096;
  localparam int CLASSES = 3;

  // State beat roles
  typedef enum int {
    ROLE_ADMIT,
    ROLE_DISCARD,
    ROLE_LOOSE
  } role_t;

  typedef struct {
    logic [31:0] data;
    bit user;
    bit last;
    bit hold_for_state;
    longint wait_serial;
    longint not_before;
    bit probe;
  } pixel_beat_t;

  typedef struct {
    logic [95:0] data;
    bit user;
    bit last;
    role_t role;
    logic [31:0] raw;
    int row;
    int pair;
    bit first;
    bit row_end;
    bit frame_end;
    longint serial;
    longint not_before;
    bit probe;
    bit gap_after;
  } state_beat_t;

  typedef struct {
    bit gap;
    logic [31:0] pixel;
    logic [95:0] state;
    bit first;
    bit row_end;
    bit frame_end;
    longint accept_cycle;
    bit strict;
    longint serial;
  } expect_t;

  // Region of a position
  function automatic int region_of(input int row, input int pair);
    return ((row >> 8) & 15) * 16 + ((pair >> 7) & 15);
  endfunction

  // Parameter word address
  function automatic logic [15:0] param_address(input int class_index, input int region, input int word);
    return ADDRESS_PARAM + 16'(class_index * 16'h800 + region * 8 + word * 4);
  endfunction

  // Parameter entry
  function automatic logic [63:0] make_entry(input int gain, input int h, input int rate, input int cap);
    return {16'(cap), 16'(rate), 16'(h), 16'(gain)};
  endfunction

  // One pixel, three classes
  function automatic void correct_pixel(input logic [15:0] raw, input logic [47:0] occupancy,
                                        input logic [191:0] entries, output logic [15:0] corrected,
                                        output logic [47:0] updated);
    longint occ;
    longint gain;
    longint h;
    longint rate;
    longint cap;
    longint release_units [CLASSES];
    longint release_sum;
    longint c;
    longint s;
    longint free_traps;
    longint effective_gain;
    longint product;
    longint fill;
    longint value;

    // Releases
    release_sum = 0;
    for (int k = 0; k < CLASSES; k++) begin
      occ = longint'(occupancy[16*k +: 16]);
      rate = longint'(entries[64*k+32 +: 16]);
      release_units[k] = (occ * rate) >> 20;
      release_sum += release_units[k];
    end

    // Corrected pixel
    c = longint'(raw) - release_sum;
    if (c < 0) begin
      c = 0;
    end
    corrected = 16'(c);

    // Fill and new occupancy
    for (int k = 0; k < CLASSES; k++) begin
      occ = longint'(occupancy[16*k +: 16]);
      gain = longint'(entries[64*k +: 16]);
      h = longint'(entries[64*k+16 +: 16]);
      cap = longint'(entries[64*k+48 +: 16]);
      if (h == 0) begin
        s = 4095;
      end else begin
        s = (c * 4096) / (c + h);
      end
      free_traps = cap - occ;
      effective_gain = (gain * s) >> 12;
      product = effective_gain * free_traps;

      // Truncate toward zero
      if (product >= 0) begin
        fill = product >> 16;
      end else begin
        fill = -((-product) >> 16);
      end

      value = occ - 16 * release_units[k] + fill;
      if (value < 0) begin
        value = 0;
      end
      if (value > cap) begin
        value = cap;
      end
      updated[16*k +: 16] = 16'(value);
    end
  endfunction

  // One pair
  function automatic void correct_pair(input logic [31:0] raw, input logic [95:0] state,
                                       input logic [191:0] entries, output logic [31:0] pixel,
                                       output logic [95:0] updated);
    correct_pixel(raw[15:0], state[47:0], entries, pixel[15:0], updated[47:0]);
    correct_pixel(raw[31:16], state[95:48], entries, pixel[31:16], updated[95:48]);
  endfunction

endpackage
