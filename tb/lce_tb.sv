// Lag correction top-level testbench

`timescale 1ns/1ps

module lce_tb;
  import lce_tb_pkg::*;

  // Output pacing modes
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LAZY
  } ready_mode_t;

  // Directed arithmetic cases by region
  typedef enum int {
    CASE_RANDOM,
    CASE_FILL_ONE,
    CASE_NO_DECAY,
    CASE_NEGATIVE_FREE,
    CASE_H_ZERO,
    CASE_RAW_EXTREMES,
    CASE_FULL_SCALE,
    CASE_FULL_SCALE_H_ZERO
  } arithmetic_case_t;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 0.941;
  int clock_high_ps = 470;
  int clock_low_ps = 471;

  // Pixel input
  logic [31:0] pix_in_tdata = '0;
  logic pix_in_tvalid = 1'b0;
  logic pix_in_tuser = 1'b0;
  logic pix_in_tlast = 1'b0;
  wire pix_in_tready;

  // State input
  logic [95:0] st_in_tdata = '0;
  logic st_in_tvalid = 1'b0;
  logic st_in_tuser = 1'b0;
  logic st_in_tlast = 1'b0;
  wire st_in_tready;

  // Pixel output
  wire [31:0] pix_out_tdata;
  wire pix_out_tvalid;
  wire pix_out_tuser;
  wire pix_out_tlast;

  // State output
  wire [95:0] st_out_tdata;
  wire st_out_tvalid;
  wire st_out_tuser;
  wire st_out_tlast;
  logic st_out_tready = 1'b0;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Scan held off
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  lce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_tdata(pix_in_tdata),
    .pix_in_tvalid(pix_in_tvalid),
    .pix_in_tuser(pix_in_tuser),
    .pix_in_tlast(pix_in_tlast),
    .pix_in_tready(pix_in_tready),
    .st_in_tdata(st_in_tdata),
    .st_in_tvalid(st_in_tvalid),
    .st_in_tuser(st_in_tuser),
    .st_in_tlast(st_in_tlast),
    .st_in_tready(st_in_tready),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tuser(pix_out_tuser),
    .pix_out_tlast(pix_out_tlast),
    .st_out_tdata(st_out_tdata),
    .st_out_tvalid(st_out_tvalid),
    .st_out_tuser(st_out_tuser),
    .st_out_tlast(st_out_tlast),
    .st_out_tready(st_out_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clock_high_ps = int'(period_ns * 500.0);
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    forever begin
      #(clock_high_ps * 1ps);
      clk = 1'b1;
      #(clock_low_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Fabric clock, 4.0 ns, offset from the core clock
  initial begin
    #1.37;
    forever begin
      #2.0;
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
    end
  end

  // Core cycle count
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Failure reporting
  string test_name = "";
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL [%s] %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (failures >= 12) begin
      $display("BENCH FAIL [%s] stopping after %0d failures", test_name, failures);
      $error("bench failures");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%s] %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // Watchdog
  real watchdog_ns = 100000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL [%s] watchdog", test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

  // Parameter memory as loaded
  logic [63:0] param_shadow [CLASSES][256];
  arithmetic_case_t region_case [256];

  function automatic logic [191:0] region_entries(input int region);
    return {param_shadow[2][region], param_shadow[1][region], param_shadow[0][region]};
  endfunction

  // Expected outputs

  expect_t expect_pixel [$];
  expect_t expect_state [$];
  bit monitor_on = 1'b0;
  bit reset_window = 1'b0;
  bit strict_latency_all = 1'b0;
  bit last_pushed_gap = 1'b0;
  longint pixel_outputs = 0;
  longint state_outputs = 0;
  longint first_admit_cycle = -1;
  longint last_output_cycle = 0;
  string gap_pixel_markers = "";
  string gap_state_markers = "";
  string closed_pixel_gaps [$];
  string closed_state_gaps [$];
  longint loose_outputs = 0;
  longint tracked_serial = -1;
  int tracked_pixel_outputs = 0;
  int tracked_state_outputs = 0;
  longint frame_end_edge = -1;

  // Expected entries still to come
  function automatic int pending_pairs();
    int count;
    count = 0;
    foreach (expect_pixel[index]) begin
      if (!expect_pixel[index].gap) begin
        count++;
      end
    end
    foreach (expect_state[index]) begin
      if (!expect_state[index].gap) begin
        count++;
      end
    end
    return count;
  endfunction

  // Compare loose stretches of both outputs
  function automatic void compare_gaps();
    string pixel_markers;
    string state_markers;
    while (closed_pixel_gaps.size() != 0 && closed_state_gaps.size() != 0) begin
      pixel_markers = closed_pixel_gaps.pop_front();
      state_markers = closed_state_gaps.pop_front();
      if (pixel_markers != state_markers) begin
        fail($sformatf("outputs after a framing error disagree: pix_out tlast sequence '%s', st_out '%s'",
                       pixel_markers, state_markers));
      end
    end
  endfunction

  // Pixel source (link receiver)

  pixel_beat_t pixel_queue [$];
  pixel_beat_t pixel_current;
  int pixel_idle_percent = 0;
  bit pixel_pause = 1'b0;
  longint pixel_accepted = 0;
  longint pixel_probe_edge = -1;
  bit sources_dropped = 1'b0;
  int state_start_waiting = 0;
  longint state_serial_accepted = -1;

  // Hold a frame start after a restart until the aligner has shown the state frame start for some cycles.
  // A pixel start accepted at the edge that enters SYNC is emptied with the pixel buffer.
  function automatic bit pixel_may_send(input pixel_beat_t beat);
    if (beat.hold_for_state && state_start_waiting < 8) begin
      return 1'b0;
    end
    if (state_serial_accepted < beat.wait_serial || cycle < beat.not_before) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    pixel_beat_t beat;

    // Count frame-start wait seen by the aligner
    if (st_in_tvalid && st_in_tuser && !st_in_tready && pix_in_tready) begin
      state_start_waiting = state_start_waiting + 1;
    end else begin
      state_start_waiting = 0;
    end

    if (pix_in_tvalid && pix_in_tready) begin
      pixel_accepted <= pixel_accepted + 1;
      if (pixel_current.probe) begin
        pixel_probe_edge = cycle;
      end
    end

    // Present the next beat
    if (sources_dropped) begin
      pix_in_tvalid <= 1'b0;
    end else if (!pix_in_tvalid || pix_in_tready) begin
      if (pixel_queue.size() != 0 && !pixel_pause && pixel_may_send(pixel_queue[0])
          && $urandom_range(99) >= pixel_idle_percent) begin
        beat = pixel_queue.pop_front();
        pixel_current = beat;
        pix_in_tvalid <= 1'b1;
        pix_in_tdata <= beat.data;
        pix_in_tuser <= beat.user;
        pix_in_tlast <= beat.last;
      end else begin
        pixel_current.probe = 1'b0;
        pix_in_tvalid <= 1'b0;
        pix_in_tdata <= $urandom();
        pix_in_tuser <= 1'($urandom());
        pix_in_tlast <= 1'($urandom());
      end
    end
  end

  // State source (DRAM reader)

  state_beat_t state_queue [$];
  state_beat_t state_current;
  int state_idle_percent = 0;
  int state_spacing = 0;
  bit state_pause = 1'b0;
  longint state_accepted = 0;
  longint state_admitted = 0;
  longint state_discarded = 0;
  longint last_state_accept_cycle = 0;
  longint next_serial = 0;
  longint override_limit = 0;
  role_t override_role = ROLE_DISCARD;
  bit state_gap_next = 1'b0;
  longint state_probe_edge = -1;

  // Expectation for an accepted state word
  function automatic void accept_state(input state_beat_t beat);
    role_t role;
    expect_t entry;
    logic [31:0] pixel;
    logic [95:0] updated;

    role = beat.role;
    if (beat.serial < override_limit) begin
      role = override_role;
    end
    state_accepted++;
    state_serial_accepted = beat.serial;
    last_state_accept_cycle = cycle;
    if (beat.probe) begin
      state_probe_edge = cycle;
    end
    if (beat.gap_after) begin
      state_gap_next = 1'b1;
    end

    case (role)
      ROLE_ADMIT: begin
        correct_pair(beat.raw, beat.data, region_entries(region_of(beat.row, beat.pair)), pixel, updated);
        entry.gap = 1'b0;
        entry.pixel = pixel;
        entry.state = updated;
        entry.first = beat.first;
        entry.row_end = beat.row_end;
        entry.frame_end = beat.frame_end;
        entry.accept_cycle = cycle;
        entry.strict = strict_latency_all;
        entry.serial = beat.serial;
        expect_pixel.push_back(entry);
        expect_state.push_back(entry);
        state_admitted++;
        last_pushed_gap = 1'b0;
        if (first_admit_cycle < 0) begin
          first_admit_cycle = cycle;
        end
      end
      ROLE_DISCARD: begin
        state_discarded++;
      end
      default: begin
        if (!last_pushed_gap) begin
          entry.gap = 1'b1;
          entry.serial = beat.serial;
          expect_pixel.push_back(entry);
          expect_state.push_back(entry);
          last_pushed_gap = 1'b1;
        end
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (st_in_tvalid && st_in_tready) begin
      accept_state(state_current);
    end

    // Present the next word, after one idle cycle where a cut tail ends
    if (sources_dropped) begin
      st_in_tvalid <= 1'b0;
    end else if (!st_in_tvalid || st_in_tready) begin
      if (state_gap_next) begin
        state_gap_next = 1'b0;
        st_in_tvalid <= 1'b0;
      end else if (state_queue.size() != 0 && !state_pause && $urandom_range(99) >= state_idle_percent
                   && cycle - last_state_accept_cycle >= longint'(state_spacing)
                   && cycle >= state_queue[0].not_before) begin
        state_current = state_queue.pop_front();
        st_in_tvalid <= 1'b1;
        st_in_tdata <= state_current.data;
        st_in_tuser <= state_current.user;
        st_in_tlast <= state_current.last;
      end else begin
        st_in_tvalid <= 1'b0;
        st_in_tdata <= {$urandom(), $urandom(), $urandom()};
        st_in_tuser <= 1'($urandom());
        st_in_tlast <= 1'($urandom());
      end
    end
  end

  // State output sink (memory writer)

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int stall_remaining = 0;
  bit ready_history [4096];

  always @(posedge clk) begin
    if (stall_remaining > 0) begin
      st_out_tready <= 1'b0;
      stall_remaining <= stall_remaining - 1;
    end else begin
      case (ready_mode)
        READY_HIGH: begin
          st_out_tready <= 1'b1;
        end
        READY_RANDOM: begin
          st_out_tready <= ($urandom_range(99) < ready_percent);
        end
        default: begin
          st_out_tready <= st_out_tvalid && !(st_out_tvalid && st_out_tready);
        end
      endcase
    end
  end

  // Pixel output monitor (image chain)

  always @(posedge clk) begin
    expect_t entry;
    longint latency;

    if (monitor_on && pix_out_tvalid) begin
      pixel_outputs++;
      last_output_cycle = cycle;
      if (expect_pixel.size() != 0 && expect_pixel[0].gap && !pix_out_tuser) begin
        gap_pixel_markers = {gap_pixel_markers, pix_out_tlast ? "1" : "0"};
        loose_outputs++;
      end else begin
        if (expect_pixel.size() != 0 && expect_pixel[0].gap) begin
          void'(expect_pixel.pop_front());
          closed_pixel_gaps.push_back(gap_pixel_markers);
          gap_pixel_markers = "";
          compare_gaps();
        end
        if (expect_pixel.size() == 0) begin
          fail($sformatf("unexpected pix_out beat %08h tuser %0d tlast %0d", pix_out_tdata, pix_out_tuser,
                         pix_out_tlast));
        end else begin
          entry = expect_pixel.pop_front();
          if (tracked_serial >= 0 && entry.serial >= tracked_serial) begin
            tracked_pixel_outputs++;
          end
          latency = cycle - 1 - entry.accept_cycle;
          $display("LATENCY pix_out pair %0d admitted %0d cycles %0d", entry.serial, entry.accept_cycle, latency);
          if (pix_out_tdata !== entry.pixel) begin
            fail($sformatf("pix_out pair of state word %0d: %08h, expected %08h", entry.serial, pix_out_tdata,
                           entry.pixel));
          end
          if (pix_out_tuser !== entry.first || pix_out_tlast !== entry.row_end) begin
            fail($sformatf("pix_out markers of state word %0d: tuser %0d tlast %0d, expected %0d %0d", entry.serial,
                           pix_out_tuser, pix_out_tlast, entry.first, entry.row_end));
          end
          if (latency != LATENCY) begin
            fail($sformatf("pix_out latency of state word %0d is %0d cycles, expected %0d", entry.serial, latency,
                           LATENCY));
          end
        end
      end
      if (pixel_outputs % 4096 == 0) begin
        note($sformatf("%0d pairs out", pixel_outputs));
      end
    end
  end

  // State output monitor (memory writer)

  int frames_expected = 0;
  bit check_frames = 1'b1;
  bit state_held = 1'b0;
  logic [97:0] state_held_word = '0;
  longint state_latency_checked = 0;
  longint state_latency_strict = 0;

  // Entry that the presented word should match
  function automatic int state_match_index(input bit user);
    if (expect_state.size() == 0) begin
      return -1;
    end
    if (!expect_state[0].gap) begin
      return 0;
    end
    if (!user) begin
      return -2;
    end
    if (expect_state.size() > 1) begin
      return 1;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    expect_t entry;
    int index;
    longint latency;
    bit strict;

    if (monitor_on) begin

      // Hold an unaccepted word
      if (state_held && !reset_window) begin
        if (!st_out_tvalid) begin
          fail("st_out_tvalid fell before the word was accepted");
        end else if ({st_out_tuser, st_out_tlast, st_out_tdata} !== state_held_word) begin
          fail($sformatf("st_out word changed while unaccepted: %025h, was %025h",
                         {st_out_tuser, st_out_tlast, st_out_tdata}, state_held_word));
        end
      end

      // Check latency of a new word.
      // The fixed latency is owed when st_out_tready was high from admission to output.
      if (st_out_tvalid && !state_held) begin
        index = state_match_index(st_out_tuser);
        if (index >= 0) begin
          entry = expect_state[index];
          latency = cycle - 1 - entry.accept_cycle;
          strict = entry.strict;
          if (!strict && latency < 4096 - LATENCY - 2) begin
            strict = 1'b1;
            for (longint edge_number = entry.accept_cycle; edge_number <= entry.accept_cycle + LATENCY;
                 edge_number++) begin
              if (!ready_history[12'(edge_number)]) begin
                strict = 1'b0;
              end
            end
          end
          $display("LATENCY st_out pair %0d admitted %0d cycles %0d ready %0d", entry.serial, entry.accept_cycle,
                   latency, strict);
          state_latency_checked++;
          if (strict) begin
            state_latency_strict++;
          end
          if (strict && latency != LATENCY) begin
            fail($sformatf("st_out latency of state word %0d is %0d cycles, expected %0d", entry.serial, latency,
                           LATENCY));
          end else if (latency < LATENCY) begin
            fail($sformatf("st_out latency of state word %0d is %0d cycles, expected at least %0d", entry.serial,
                           latency, LATENCY));
          end
        end
      end

      // Compare an accepted word
      if (st_out_tvalid && st_out_tready) begin
        state_outputs++;
        last_output_cycle = cycle;
        if (expect_state.size() != 0 && expect_state[0].gap && !st_out_tuser) begin
          gap_state_markers = {gap_state_markers, st_out_tlast ? "1" : "0"};
        end else begin
          if (expect_state.size() != 0 && expect_state[0].gap) begin
            void'(expect_state.pop_front());
            closed_state_gaps.push_back(gap_state_markers);
            gap_state_markers = "";
            compare_gaps();
          end
          if (expect_state.size() == 0) begin
            fail($sformatf("unexpected st_out word %024h tuser %0d tlast %0d", st_out_tdata, st_out_tuser,
                           st_out_tlast));
          end else begin
            entry = expect_state.pop_front();
            if (entry.frame_end) begin
              frames_expected++;
              frame_end_edge = cycle;
            end
            if (tracked_serial >= 0 && entry.serial >= tracked_serial) begin
              tracked_state_outputs++;
            end
            if (st_out_tdata !== entry.state) begin
              fail($sformatf("st_out word of state word %0d: %024h, expected %024h", entry.serial, st_out_tdata,
                             entry.state));
            end
            if (st_out_tuser !== entry.first || st_out_tlast !== entry.row_end) begin
              fail($sformatf("st_out markers of state word %0d: tuser %0d tlast %0d, expected %0d %0d",
                             entry.serial, st_out_tuser, st_out_tlast, entry.first, entry.row_end));
            end
          end
        end
      end
    end

    ready_history[12'(cycle)] = st_out_tready;
    state_held = st_out_tvalid && !st_out_tready;
    state_held_word = {st_out_tuser, st_out_tlast, st_out_tdata};
  end

  // Stream ports during a core reset

  int core_reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_reset_cycles = 0;
    end else begin
      core_reset_cycles = core_reset_cycles + 1;
    end
    if (monitor_on && core_reset_cycles > 5
        && (pix_in_tready || st_in_tready || pix_out_tvalid || st_out_tvalid)) begin
      fail($sformatf("stream port active %0d cycles into rst_n (tready pix_in %0d st_in %0d, tvalid pix_out %0d st_out %0d)",
                     core_reset_cycles, pix_in_tready, st_in_tready, pix_out_tvalid, st_out_tvalid));
    end
  end

  // Pixel stalls and tready rises
  bit watch_pixel_ready = 1'b0;
  int pixel_ready_stalls = 0;
  int pixel_ready_rises = 0;
  bit pixel_ready_before = 1'b0;

  always @(posedge clk) begin
    if (watch_pixel_ready && pix_in_tvalid && !pix_in_tready) begin
      pixel_ready_stalls++;
    end
    if (pix_in_tready && !pixel_ready_before) begin
      pixel_ready_rises++;
    end
    pixel_ready_before = pix_in_tready;
  end

  // Last edge at which a stream tready or tvalid output was high after rst_n fell.
  // The stream outputs fall after this edge, and the core's own reset acts one edge later.
  bit reset_watch = 1'b0;
  longint reset_fall_edge = -1;
  longint reset_edge = -1;

  always @(posedge clk) begin
    if (reset_watch && !rst_n && reset_fall_edge < 0) begin
      reset_fall_edge = cycle;
    end
    if (reset_watch && reset_fall_edge >= 0 && reset_edge < 0
        && !(pix_in_tready || st_in_tready || pix_out_tvalid || st_out_tvalid)) begin
      reset_edge = cycle - 1;
    end
  end

  // AHB-Lite master

  real ahb_done_time = -1.0;
  int ahb_last_waits = 0;

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output bit aborted, input bit immediate = 1'b0);
    bit error_first;
    int waits;

    error = 1'b0;
    aborted = 1'b0;
    rdata = '0;

    // Align to the falling edge unless the first cycle is wanted
    if (!immediate && $realtime != ahb_done_time) begin
      @(negedge hclk);
    end
    if (!hreadyout) begin
      fail("hreadyout low while the bus is idle");
    end

    // Address phase
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    @(negedge hclk);

    // Data phase
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 16'($urandom());
    hsize = SIZE_WORD;
    hwdata = write ? wdata : $urandom();
    error_first = 1'b0;
    waits = 0;
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (hreadyout) begin
        error = hresp;
        rdata = hrdata;
        if (hresp && !error_first) begin
          fail($sformatf("ERROR response at %04h without its first cycle", address));
        end
        if (!hresp && error_first) begin
          fail($sformatf("response at %04h began as ERROR and ended as OKAY", address));
        end
        break;
      end
      if (hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("hresp fell during the ERROR response at %04h", address));
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer at %04h never completed", address));
        aborted = 1'b1;
        break;
      end
      @(negedge hclk);
    end
    ahb_last_waits = waits;
    if (error && !write && rdata !== '0) begin
      fail($sformatf("ERROR read of %04h returned %08h, not 0", address, rdata));
    end
    ahb_done_time = $realtime;
  endtask

  function automatic string response_name(input bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // Register write with its expected response
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                                input logic [2:0] size = SIZE_WORD, input bit immediate = 1'b0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1'b1, address, data, size, unused, error, aborted, immediate);
    if (!aborted && error != expect_error) begin
      fail($sformatf("write of %08h to %04h (hsize %0d) gave %s, expected %s", data, address, size,
                     response_name(error), response_name(expect_error)));
    end
  endtask

  // Register read with its expected response
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                               input logic [2:0] size = SIZE_WORD, input bit immediate = 1'b0);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, '0, size, data, error, aborted, immediate);
    if (!aborted && error != expect_error) begin
      fail($sformatf("read of %04h (hsize %0d) gave %s, expected %s", address, size, response_name(error),
                     response_name(expect_error)));
    end
  endtask

  // Register read compared under a mask
  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = '1, input string what = "");
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %04h %s reads %08h, expected %08h under mask %08h", address, what, data, expected,
                     mask));
    end
  endtask

  // Write whose data phase carries the address of a read, held through wait states
  task automatic write_then_read(input logic [15:0] write_address, input logic [31:0] data,
                                 input logic [15:0] read_address, output logic [31:0] rdata);
    int waits;

    if ($realtime != ahb_done_time) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = write_address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(posedge hclk);
    @(negedge hclk);

    // Read address waits on the write's data phase
    hwdata = data;
    haddr = read_address;
    hwrite = 1'b0;
    waits = 0;
    while (!hreadyout && waits < 400) begin
      @(negedge hclk);
      waits++;
    end
    if (hresp || !hreadyout) begin
      fail($sformatf("write of %08h to %04h with a pending read address did not end OKAY", data, write_address));
    end
    @(posedge hclk);
    @(negedge hclk);

    // Data phase of the read
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = 16'($urandom());
    hwdata = $urandom();
    waits = 0;
    while (!hreadyout && waits < 400) begin
      @(negedge hclk);
      waits++;
    end
    rdata = hrdata;
    if (hresp || !hreadyout) begin
      fail($sformatf("read of %04h after a write in wait states did not end OKAY", read_address));
    end
    ahb_done_time = $realtime;
  endtask

  // Write that the slave must ignore: hsel low, or an IDLE transfer
  task automatic unselected_write(input logic [15:0] address, input logic [31:0] data, input bit idle_selected);
    @(negedge hclk);
    hsel = idle_selected;
    haddr = address;
    htrans = idle_selected ? TRANS_IDLE : TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = data;
    repeat (2) begin
      if (!hreadyout || hresp) begin
        fail($sformatf("slave responded to an unselected transfer at %04h", address));
      end
      @(negedge hclk);
    end
    ahb_done_time = $realtime;
  endtask

  // Status polling
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_register(ADDRESS_STATUS, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (last %08h)", what, data));
  endtask

  // Register polling until a value shows through the synchronizers
  task automatic wait_register(input logic [15:0] address, input logic [31:0] expected, input int limit,
                               input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      read_register(address, data);
      if (data == expected) begin
        return;
      end
    end
    fail($sformatf("register %04h %s reads %08h, expected %08h", address, what, data, expected));
  endtask

  // Parameter entry write
  task automatic write_entry(input int class_index, input int region, input logic [63:0] entry);
    write_register(param_address(class_index, region, 0), entry[31:0]);
    write_register(param_address(class_index, region, 1), entry[63:32]);
    param_shadow[class_index][region] = entry;
  endtask

  // Parameter entry read back
  task automatic check_entry(input int class_index, input int region);
    logic [31:0] low;
    logic [31:0] high;
    read_register(param_address(class_index, region, 0), low);
    read_register(param_address(class_index, region, 1), high);
    if ({high, low} !== param_shadow[class_index][region]) begin
      fail($sformatf("PARAM class %0d region %0d reads %016h, expected %016h", class_index, region, {high, low},
                     param_shadow[class_index][region]));
    end
  endtask

  // Parameters and data

  function automatic logic [63:0] random_entry();
    int gain;
    int h;
    int rate;
    int cap;
    gain = $urandom_range(65535);
    case ($urandom_range(9))
      0: h = 0;
      1, 2, 3: h = $urandom_range(1, 255);
      default: h = $urandom_range(1, 65535);
    endcase
    rate = $urandom_range(65535) >> $urandom_range(10);
    cap = $urandom_range(65535);
    return make_entry(gain, h, rate, cap);
  endfunction

  // Entries of a directed case
  function automatic logic [63:0] case_entry(input arithmetic_case_t kind, input int class_index);
    case (kind)
      CASE_FILL_ONE: begin
        return class_index == 0 ? make_entry(16'h8000, 0, 0, 16'h0103) : random_entry();
      end
      CASE_NO_DECAY: begin
        return class_index == 2 ? random_entry() : make_entry(0, 100, 16'h8000, 16'hFFFF);
      end
      CASE_NEGATIVE_FREE: begin
        return make_entry(16'hFFFF, 1, 600, 16'h0808);
      end
      CASE_H_ZERO: begin
        return make_entry($urandom_range(65535), 0, $urandom_range(65535) >> 4, $urandom_range(65535));
      end
      CASE_FULL_SCALE: begin
        return make_entry(16'hFFFF, $urandom_range(1, 65535), 16'hFFFF, 16'hFFFF);
      end
      CASE_FULL_SCALE_H_ZERO: begin
        return make_entry(16'hFFFF, 0, 16'hFFFF, 16'hFFFF);
      end
      default: begin
        return random_entry();
      end
    endcase
  endfunction

  // Load parameters of regions
  arithmetic_case_t random_cases [$];

  task automatic load_regions(input int regions [$], input arithmetic_case_t kinds [$]);
    arithmetic_case_t kind;
    note($sformatf("loading parameters of %0d regions", regions.size()));
    foreach (regions[index]) begin
      kind = index < kinds.size() ? kinds[index] : CASE_RANDOM;
      region_case[regions[index]] = kind;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        write_entry(class_index, regions[index], case_entry(kind, class_index));
      end
    end
  endtask

  // Regions of a window
  function automatic void window_regions(input int first_row, input int row_count, output int regions [$]);
    int region_row;
    bit seen [16];
    regions.delete();
    for (int row_offset = 0; row_offset < row_count; row_offset++) begin
      region_row = ((first_row + row_offset) % ROWS) >> 8;
      if (!seen[region_row]) begin
        seen[region_row] = 1'b1;
        for (int column = 0; column < 16; column++) begin
          regions.push_back(region_row * 16 + column);
        end
      end
    end
  endfunction

  // Raw pixel of a position
  function automatic logic [15:0] make_raw(input arithmetic_case_t kind, input int pair, input int lane);
    case (kind)
      CASE_H_ZERO: begin
        return $urandom_range(3) == 0 ? 16'h0 : 16'($urandom_range(5));
      end
      CASE_RAW_EXTREMES: begin
        return ((pair + lane) % 2) == 0 ? 16'h0000 : 16'hFFFF;
      end
      CASE_NEGATIVE_FREE: begin
        return 16'($urandom_range(30000, 65535));
      end
      default: begin
        case ($urandom_range(19))
          0: return 16'h0000;
          1: return 16'hFFFF;
          2, 3, 4: return 16'($urandom_range(255));
          default: return 16'($urandom());
        endcase
      end
    endcase
  endfunction

  // Occupancy of a position
  function automatic logic [15:0] make_occupancy(input arithmetic_case_t kind, input int class_index,
                                                 input logic [63:0] entry);
    int cap;
    cap = int'(entry[63:48]);
    case (kind)
      CASE_FILL_ONE: begin
        if (class_index == 0) begin
          return 16'h0100;
        end
      end
      CASE_NO_DECAY: begin
        if (class_index == 0) begin
          return $urandom_range(1) == 0 ? 16'h0018 : 16'($urandom_range(16'h001F));
        end
        if (class_index == 1) begin
          return 16'($urandom_range(16'h0010, 16'h0030));
        end
      end
      CASE_NEGATIVE_FREE: begin
        return 16'($urandom_range(16'h07F0, 16'h0830));
      end
      CASE_FULL_SCALE, CASE_FULL_SCALE_H_ZERO: begin
        return $urandom_range(1) == 0 ? 16'hFFFF : 16'($urandom());
      end
      default: begin
      end
    endcase
    case ($urandom_range(9))
      0: return 16'($urandom());
      1: return 16'(cap + $urandom_range(64) > 65535 ? 65535 : cap + $urandom_range(64));
      default: return 16'($urandom_range(cap));
    endcase
  endfunction

  // Staged beats of a frame
  pixel_beat_t stage_pixels [$];
  state_beat_t stage_states [$];

  task automatic build_frame(input int first_row, input int row_count, input bit hold_start);
    pixel_beat_t pixel_beat;
    state_beat_t state_beat;
    arithmetic_case_t kind;
    int row;
    int region;
    logic [95:0] occupancy;

    stage_pixels.delete();
    stage_states.delete();
    for (int row_offset = 0; row_offset < row_count; row_offset++) begin
      row = (first_row + row_offset) % ROWS;
      for (int pair = 0; pair < ROW_PAIRS; pair++) begin
        region = region_of(row, pair);
        kind = region_case[region];
        for (int lane = 0; lane < 2; lane++) begin
          pixel_beat.data[16*lane +: 16] = make_raw(kind, pair, lane);
          for (int class_index = 0; class_index < CLASSES; class_index++) begin
            occupancy[48*lane+16*class_index +: 16] = make_occupancy(kind, class_index,
                                                                     param_shadow[class_index][region]);
          end
        end
        pixel_beat.user = (row_offset == 0 && pair == 0);
        pixel_beat.last = (pair == ROW_PAIRS - 1);
        pixel_beat.hold_for_state = hold_start && pixel_beat.user;
        pixel_beat.wait_serial = -1;
        pixel_beat.not_before = 0;
        pixel_beat.probe = 1'b0;
        state_beat.data = occupancy;
        state_beat.user = pixel_beat.user;
        state_beat.last = pixel_beat.last;
        state_beat.role = ROLE_ADMIT;
        state_beat.raw = pixel_beat.data;
        state_beat.row = row;
        state_beat.pair = pair;
        state_beat.first = pixel_beat.user;
        state_beat.row_end = pixel_beat.last;
        state_beat.frame_end = pixel_beat.last && row_offset == row_count - 1;
        state_beat.serial = next_serial;
        state_beat.not_before = 0;
        state_beat.probe = 1'b0;
        state_beat.gap_after = 1'b0;
        next_serial++;
        stage_pixels.push_back(pixel_beat);
        stage_states.push_back(state_beat);
      end
    end
  endtask

  // Cut a staged frame short, with the state source's pause after it
  function automatic void cut_stage(input int length);
    while (stage_pixels.size() > length) begin
      void'(stage_pixels.pop_back());
    end
    while (stage_states.size() > length) begin
      void'(stage_states.pop_back());
    end
    if (stage_states.size() != 0 && !stage_states[stage_states.size() - 1].last) begin
      stage_states[stage_states.size() - 1].gap_after = 1'b1;
    end
  endfunction

  // Hand staged beats to both sources
  task automatic send_stage();
    foreach (stage_pixels[index]) begin
      pixel_queue.push_back(stage_pixels[index]);
    end
    foreach (stage_states[index]) begin
      state_queue.push_back(stage_states[index]);
    end
    stage_pixels.delete();
    stage_states.delete();
  endtask

  // Queue whole frames
  task automatic queue_frames(input int first_row, input int row_count, input int frames, input bit hold_start);
    for (int frame = 0; frame < frames; frame++) begin
      build_frame(first_row, row_count, hold_start && frame == 0);
      send_stage();
    end
  endtask

  // Cut both sources to an old tail that ends before any frame start.
  // The aligner inspects only the word after a tlast or a gap for a frame start, so the state source
  // pauses for a cycle after a tail that ends inside a row, as a restarted source would.
  task automatic keep_old_tail(input int state_keep, input int pixel_keep, input role_t role);
    int cut;
    cut = 0;
    while (cut < state_queue.size() && cut < state_keep && !state_queue[cut].user) begin
      cut++;
    end
    while (state_queue.size() > cut) begin
      void'(state_queue.pop_back());
    end
    if (cut == 0) begin
      state_gap_next = 1'b1;
    end else if (!state_queue[cut - 1].last) begin
      state_queue[cut - 1].gap_after = 1'b1;
    end
    cut = 0;
    while (cut < pixel_queue.size() && cut < pixel_keep && !pixel_queue[cut].user) begin
      cut++;
    end
    while (pixel_queue.size() > cut) begin
      void'(pixel_queue.pop_back());
    end
    override_role = role;
    override_limit = next_serial;
  endtask

  // Stop both sources at a beat that is not a frame start.
  // A frame start left waiting at the pins would open a frame after the restart.
  task automatic pause_sources();
    while (st_in_tvalid && st_in_tuser) begin
      @(negedge clk);
    end
    state_pause = 1'b1;
    while (pix_in_tvalid && pix_in_tuser) begin
      @(negedge clk);
    end
    pixel_pause = 1'b1;
  endtask

  // Scenario steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Pairs admitted and not yet out, or beats not yet sent
  function automatic bit busy_traffic(input bit all_sent);
    if (pending_pairs() != 0 || st_out_tvalid) begin
      return 1'b1;
    end
    if (all_sent && (state_queue.size() != 0 || pixel_queue.size() != 0 || st_in_tvalid || pix_in_tvalid)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Wait until every beat was sent and every admitted pair has left both outputs
  task automatic wait_drained(input int limit, input string what, input bit all_sent = 1'b1);
    int waited;
    waited = 0;
    while (busy_traffic(all_sent) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (busy_traffic(all_sent)) begin
      fail($sformatf("%s: not drained after %0d cycles (%0d outputs missing, %0d pixel and %0d state beats unsent)",
                     what, limit, pending_pairs(), pixel_queue.size(), state_queue.size()));
    end
  endtask

  // Wait until a count of pairs was admitted
  task automatic wait_admitted(input longint count, input int limit, input string what);
    int waited;
    waited = 0;
    while (state_admitted < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (state_admitted < count) begin
      fail($sformatf("%s: only %0d of %0d pairs admitted", what, state_admitted, count));
    end
  endtask

  // Clear ENABLE and let the core go idle
  task automatic disable_and_drain(input string what);
    longint accepted;
    write_register(ADDRESS_CTRL, 32'h0);
    wait_cycles(10);
    accepted = state_accepted + pixel_accepted;
    wait_drained(20000, what, 1'b0);
    if (state_accepted + pixel_accepted != accepted) begin
      fail($sformatf("%s: %0d beats accepted more than 10 cycles after ENABLE was cleared", what,
                     state_accepted + pixel_accepted - accepted));
    end
    wait_status(STATUS_BUSY, 32'h0, 200, "BUSY low");
    wait_cycles(8);
    if (st_in_tready || pix_in_tready) begin
      fail($sformatf("%s: tready still high with ENABLE cleared (st_in %0d, pix_in %0d)", what, st_in_tready,
                     pix_in_tready));
    end
  endtask

  // Both resets from time zero
  task automatic start_up();
    repeat (5) @(negedge hclk);
    repeat (4) begin
      @(negedge hclk);
      if (!hreadyout) begin
        fail("hreadyout low during reset");
      end
    end
    #8;
    @(negedge hclk);
    hresetn = 1'b1;
    #($urandom_range(100, 3900) * 1ps);
    rst_n = 1'b1;
    wait_status(STATUS_CORE_RESET, 32'h0, 50, "CORE_RESET low after reset");
    wait_cycles(4);
    monitor_on = 1'b1;
    note("out of reset");
  endtask

  // Window and ENABLE
  task automatic start_window(input int first_row, input int row_count);
    write_register(ADDRESS_WINDOW, {3'b0, 13'(row_count), 4'b0, 12'(first_row)});
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  // Final checks of a run
  task automatic finish_run();
    wait_drained(20000, "end of run", 1'b0);
    if (check_frames) begin
      wait_register(ADDRESS_FRAMES, 32'(frames_expected), 10, "frames completed on st_out");
      check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "at the end of the run");
    end
    while (expect_pixel.size() != 0 && expect_pixel[0].gap) begin
      void'(expect_pixel.pop_front());
    end
    while (expect_state.size() != 0 && expect_state[0].gap) begin
      void'(expect_state.pop_front());
    end
    if (expect_pixel.size() != 0 || expect_state.size() != 0) begin
      fail($sformatf("%0d pix_out and %0d st_out expectations left", expect_pixel.size(), expect_state.size()));
    end
    note($sformatf("admitted %0d, discarded %0d, pix_out %0d, st_out %0d, loose %0d, latency checked %0d (%0d strict)",
                   state_admitted, state_discarded, pixel_outputs, state_outputs, loose_outputs,
                   state_latency_checked, state_latency_strict));
    if (failures != 0) begin
      $display("BENCH FAIL [%s] %0d checks failed", test_name, failures);
      $error("bench failures");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs

  // Sustained workload
  task automatic run_workload();
    int regions [$];
    longint cycles;
    longint pixels;
    real rate;

    watchdog_ns = 60000.0;
    window_regions(0, 9, regions);
    load_regions(regions, random_cases);

    // Cross the end of a 9-row frame into the next one
    queue_frames(0, 9, 1, 1'b1);
    build_frame(0, 9, 1'b0);
    while (stage_pixels.size() > 2 * ROW_PAIRS) begin
      void'(stage_pixels.pop_back());
      void'(stage_states.pop_back());
    end
    send_stage();
    note("a 9-row frame and 2 rows of the next, both inputs saturated, st_out_tready high");
    start_window(0, 9);
    wait_drained(40000, "workload");
    cycles = last_output_cycle - first_admit_cycle;
    pixels = 2 * state_outputs;
    $display("FIGURE pixels %0d", pixels);
    $display("FIGURE cycles %0d", cycles);
    rate = real'(pixels) * 1.0625 / real'(cycles);
    note($sformatf("throughput %0.4f Gpixel/s", rate));
    if (rate < 2.1) begin
      fail($sformatf("throughput %0.4f Gpixel/s is below 2.1", rate));
    end
    if (state_latency_strict != state_latency_checked) begin
      fail("st_out_tready was not high throughout the workload");
    end
    disable_and_drain("workload end");
  endtask

  // Stall of a given length with the admission pause it costs
  task automatic stall_and_measure(input int length);
    longint admitted_before;
    longint cycle_before;
    longint missed;
    int window;

    admitted_before = state_accepted;
    cycle_before = cycle;
    stall_remaining = length;
    window = length + 60;
    wait_cycles(window);
    missed = (cycle - cycle_before) - (state_accepted - admitted_before);
    note($sformatf("stall of %0d cycles cost %0d admission cycles", length, missed));
    if (missed > length + 1) begin
      fail($sformatf("a stall of %0d cycles paused admission for %0d cycles", length, missed));
    end
  endtask

  task automatic run_stalls();
    int regions [$];
    watchdog_ns = 30000.0;
    window_regions(0, 2, regions);
    load_regions(regions, random_cases);
    queue_frames(0, 2, 1, 1'b1);
    start_window(0, 2);
    wait_admitted(300, 2000, "before the stalls");
    stall_and_measure(1);
    stall_and_measure(5);
    stall_and_measure(10);
    stall_and_measure(100);
    stall_and_measure(1);
    wait_drained(10000, "after the stalls");
    if (state_latency_strict < 3500) begin
      fail($sformatf("only %0d pairs were checked at full st_out rate", state_latency_strict));
    end
    disable_and_drain("stalls end");
  endtask

  task automatic run_tready();
    int regions [$];
    watchdog_ns = 40000.0;
    window_regions(0, 2, regions);
    load_regions(regions, random_cases);
    queue_frames(0, 2, 1, 1'b1);
    start_window(0, 2);

    // Single-cycle drops
    note("single-cycle st_out_tready drops");
    while (state_admitted < 1200) begin
      wait_cycles($urandom_range(3, 40));
      stall_remaining = 1;
    end

    // Random tready
    note("random st_out_tready, 60 percent high");
    ready_percent = 60;
    ready_mode = READY_RANDOM;
    wait_admitted(2400, 8000, "random tready");

    // Lazy fabric at full input rate
    note("fabric raises tready one cycle after tvalid, full input rate");
    ready_mode = READY_LAZY;
    wait_admitted(3000, 8000, "lazy fabric");

    // Lazy fabric with spaced pairs, every pair at the fixed latency
    state_pause = 1'b1;
    wait_drained(4000, "lazy fabric", 1'b0);
    note("fabric raises tready one cycle after tvalid, spaced pairs");
    strict_latency_all = 1'b1;
    state_spacing = 5;
    state_pause = 1'b0;
    wait_admitted(3400, 8000, "spaced pairs");
    strict_latency_all = 1'b0;
    state_spacing = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    wait_drained(8000, "tready end");
    disable_and_drain("tready end");
  endtask

  task automatic run_starved();
    int regions [$];
    longint ahead;
    longint most_ahead;

    watchdog_ns = 40000.0;
    window_regions(0, 2, regions);
    load_regions(regions, random_cases);
    queue_frames(0, 2, 1, 1'b1);
    start_window(0, 2);

    // Pixels run hundreds of pairs ahead
    wait_admitted(50, 2000, "start");
    note("state stream paused, pixels run ahead");
    state_pause = 1'b1;
    most_ahead = 0;
    repeat (900) begin
      @(negedge clk);
      ahead = pixel_accepted - state_accepted;
      if (ahead > most_ahead) begin
        most_ahead = ahead;
      end
    end
    note($sformatf("pixels ran %0d pairs ahead", most_ahead));
    if (most_ahead < 480) begin
      fail($sformatf("pixel buffer took only %0d pairs ahead of the state stream", most_ahead));
    end
    state_pause = 1'b0;
    state_idle_percent = 40;
    wait_cycles(600);

    // State leads
    note("pixel stream paused, state words wait");
    pixel_pause = 1'b1;
    wait_cycles(700);
    pixel_pause = 1'b0;
    pixel_idle_percent = 50;
    state_idle_percent = 0;
    wait_cycles(800);

    // Bursts on both
    note("bursty inputs");
    while (state_admitted < 3900) begin
      pixel_pause = ($urandom_range(2) == 0);
      state_pause = ($urandom_range(2) == 0);
      pixel_idle_percent = $urandom_range(60);
      state_idle_percent = $urandom_range(60);
      wait_cycles($urandom_range(5, 120));
    end
    pixel_pause = 1'b0;
    state_pause = 1'b0;
    wait_drained(10000, "starved end");
    if (state_latency_strict != state_latency_checked) begin
      fail("st_out_tready was not high throughout the starved run");
    end
    disable_and_drain("starved end");
  endtask

  // Check the model against the vector file
  task automatic check_vectors();
    int file;
    int line_number;
    int matched;
    int checked;
    string line;
    logic [31:0] raw;
    logic [95:0] state;
    logic [63:0] entry [CLASSES];
    logic [31:0] expected_pixel;
    logic [95:0] expected_state;
    logic [31:0] pixel;
    logic [95:0] updated;
    int wrong;

    file = $fopen("tests/cases/arith_vectors.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/arith_vectors.txt");
      return;
    end
    line_number = 0;
    checked = 0;
    wrong = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") begin
        continue;
      end
      matched = $sscanf(line, "%h %h %h %h %h %h %h", raw, state, entry[0], entry[1], entry[2], expected_pixel,
                        expected_state);
      if (matched != 7) begin
        fail($sformatf("arith_vectors.txt line %0d does not parse: %s", line_number, line));
        continue;
      end
      correct_pair(raw, state, {entry[2], entry[1], entry[0]}, pixel, updated);
      checked++;
      if (pixel !== expected_pixel || updated !== expected_state) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("arith_vectors.txt line %0d: model gives %08h %024h, file %08h %024h", line_number, pixel,
                         updated, expected_pixel, expected_state));
        end
      end
    end
    $fclose(file);
    note($sformatf("arith_vectors.txt: %0d vectors, %0d differ from the bench model", checked, wrong));
    if (checked == 0) begin
      fail("arith_vectors.txt holds no vectors");
    end
  endtask

  task automatic run_regions();
    int regions [$];
    int wrapped [$];

    watchdog_ns = 40000.0;
    check_vectors();

    // Rows 255 and 256 cross a region row
    window_regions(255, 2, regions);
    load_regions(regions, {CASE_FILL_ONE, CASE_NO_DECAY, CASE_NEGATIVE_FREE, CASE_H_ZERO, CASE_RAW_EXTREMES,
                           CASE_FULL_SCALE, CASE_FULL_SCALE_H_ZERO});
    note("directed cases, rows 255 and 256");
    queue_frames(255, 2, 1, 1'b1);
    start_window(255, 2);
    wait_drained(12000, "rows 255 and 256");
    disable_and_drain("rows 255 and 256");

    // Rows 4095 and 0 wrap the row count
    window_regions(4095, 1, wrapped);
    load_regions(wrapped, {CASE_H_ZERO, CASE_RAW_EXTREMES, CASE_NEGATIVE_FREE});
    keep_old_tail(0, 0, ROLE_DISCARD);
    note("rows 4095 and 0");
    queue_frames(4095, 2, 1, 1'b1);
    start_window(4095, 2);
    wait_drained(12000, "rows 4095 and 0");
    disable_and_drain("regions end");
  endtask

  // One framing error and the clean frame after it
  task automatic framing_case(input int kind, input bit first_case);
    string what;
    int position;
    int length;

    build_frame(0, 1, first_case);
    length = ROW_PAIRS;
    case (kind)
      0: begin
        what = "dropped pixel beat at pair 1000";
        for (int pair = 1000; pair <= 2045; pair++) begin
          stage_states[pair].raw = stage_pixels[pair + 1].data;
        end
        stage_states[2046].role = ROLE_LOOSE;
        stage_states[2047].role = ROLE_LOOSE;
        stage_pixels[2047].wait_serial = stage_states[2045].serial;
        stage_pixels.delete(1000);
      end
      1, 2: begin
        position = kind == 1 ? 300 : 500;
        what = $sformatf("pix_in %s at pair %0d", kind == 1 ? "tuser" : "tlast", position);
        if (kind == 1) begin
          stage_pixels[position].user = 1'b1;
        end else begin
          stage_pixels[position].last = 1'b1;
        end
        stage_pixels[position].wait_serial = stage_states[position - 1].serial;
        for (int pair = position; pair < ROW_PAIRS; pair++) begin
          stage_states[pair].role = ROLE_LOOSE;
        end
        length = position + 64;
      end
      3: begin
        what = "pix_in tlast missing at the row end";
        stage_pixels[2047].last = 1'b0;
        stage_pixels[2047].wait_serial = stage_states[2046].serial;
        stage_states[2047].role = ROLE_LOOSE;
      end
      4, 5: begin
        position = kind == 4 ? 200 : 700;
        what = $sformatf("st_in %s at pair %0d", kind == 4 ? "tuser" : "tlast", position);
        if (kind == 4) begin
          stage_states[position].user = 1'b1;
        end else begin
          stage_states[position].last = 1'b1;
        end
        for (int pair = position + 1; pair < ROW_PAIRS; pair++) begin
          stage_states[pair].role = ROLE_DISCARD;
        end
        length = position + 64;
      end
      6: begin
        what = "st_in tlast missing at the row end";
        stage_states[2047].last = 1'b0;
      end
      default: begin
        what = "lost state word at pair 1200";
        for (int pair = 1200; pair <= 2046; pair++) begin
          stage_states[pair + 1].raw = stage_pixels[pair].data;
          stage_states[pair + 1].pair = pair;
          stage_states[pair + 1].first = 1'b0;
          stage_states[pair + 1].row_end = 1'b0;
          stage_states[pair + 1].frame_end = 1'b0;
        end
        stage_states.delete(1200);
      end
    endcase
    cut_stage(length);
    note(what);
    send_stage();

    // Clean frame that must follow bit-exact
    queue_frames(0, 1, 1, 1'b1);
    wait_drained(12000, what);
    check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, {"FRAME_ERROR after ", what});
    write_register(ADDRESS_STATUS, STATUS_FRAME_ERROR);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "FRAME_ERROR after clearing");
  endtask

  task automatic run_framing();
    int regions [$];
    watchdog_ns = 110000.0;
    check_frames = 1'b0;
    window_regions(0, 1, regions);
    load_regions(regions, random_cases);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "FRAME_ERROR at start");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0});
    write_register(ADDRESS_CTRL, 32'h1);
    for (int kind = 0; kind < 8; kind++) begin
      framing_case(kind, kind == 0);
    end
    note("clean frame after the last error");
    queue_frames(0, 1, 1, 1'b0);
    wait_drained(8000, "last clean frame");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "FRAME_ERROR after a clean frame");
    disable_and_drain("framing end");

    // Frame after an error with pix_in ahead
    error_lead_sweep(0);
  endtask

  task automatic run_enable();
    int regions [$];
    watchdog_ns = 160000.0;
    window_regions(0, 2, regions);
    load_regions(regions, random_cases);

    // ENABLE cleared mid-frame with the pixel buffer full
    queue_frames(0, 2, 1, 1'b1);
    start_window(0, 2);
    wait_admitted(1500, 4000, "first frame");
    note("ENABLE cleared mid-frame");
    disable_and_drain("ENABLE cleared");
    keep_old_tail(100, 40, ROLE_DISCARD);

    // New frame after the old state tail
    note("ENABLE set, old state tail offered first");
    queue_frames(16, 1, 1, 1'b1);
    start_window(16, 1);
    wait_drained(12000, "frame after ENABLE");

    // Short toggle while frames continue
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    queue_frames(16, 1, 1, 1'b0);
    wait_admitted(state_admitted + 700, 4000, "frame before the toggle");
    note("ENABLE cleared and set at once");
    override_role = ROLE_LOOSE;
    override_limit = next_serial;
    write_register(ADDRESS_CTRL, 32'h0);
    repeat (4) @(negedge hclk);
    write_register(ADDRESS_CTRL, 32'h1);
    keep_old_tail(60, 30, ROLE_LOOSE);
    queue_frames(16, 1, 1, 1'b1);
    wait_drained(12000, "frame after the toggle");
    ready_mode = READY_HIGH;

    // ENABLE cleared while st_out stalls
    queue_frames(16, 1, 1, 1'b0);
    wait_admitted(state_admitted + 300, 4000, "frame before the stall");
    note("ENABLE cleared during an st_out stall");
    stall_remaining = 300;
    wait_cycles(30);
    write_register(ADDRESS_CTRL, 32'h0);
    check_register(ADDRESS_STATUS, STATUS_BUSY, STATUS_BUSY, "BUSY during the stall");
    wait_drained(2000, "ENABLE cleared in a stall", 1'b0);
    wait_status(STATUS_BUSY, 32'h0, 100, "BUSY low after the stall");
    keep_old_tail(30, 30, ROLE_DISCARD);
    queue_frames(16, 1, 1, 1'b1);
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained(12000, "frame after the stall");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "FRAME_ERROR after ENABLE changes");
    disable_and_drain("enable end");

    // Frame starts in either order after ENABLE
    write_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd16});
    enable_lead_sweep(16);

    // Short ENABLE toggles with pix_in ahead
    toggle_lead_sweep(16);
  endtask

  // Resynchronization

  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  // End a run whose case failed, because its streams are then out of step
  task automatic stop_on_failure(input string what);
    if (failures != 0) begin
      $display("BENCH FAIL [%s] stopping after the failed case: %s", test_name, what);
      $error("bench failures");
      $finish;
    end
  endtask

  // Hold the first beats of a staged frame until enable_with_lead places them
  function automatic void hold_stage_starts();
    stage_pixels[0].not_before = HELD;
    stage_states[0].not_before = HELD;
  endfunction

  // Count the outputs of the pairs from a state word on
  function automatic void track_from(input longint serial);
    tracked_serial = serial;
    tracked_pixel_outputs = 0;
    tracked_state_outputs = 0;
  endfunction

  // Set ENABLE, then present the held frame starts with the state start lead cycles after the
  // pixel start, or -lead cycles before it. The pixel start is presented at the cycle returned.
  task automatic enable_with_lead(input int lead, input string what, output longint start);
    int waited;
    start = -1;
    if (pixel_queue.size() == 0 || state_queue.size() == 0 || !pixel_queue[0].user || !state_queue[0].user) begin
      fail($sformatf("%s: the held frame starts are not next on both sources", what));
      return;
    end
    write_register(ADDRESS_CTRL, 32'h1);
    waited = 0;
    @(negedge clk);
    while (!pix_in_tready && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!pix_in_tready) begin
      fail($sformatf("%s: pix_in_tready did not rise after ENABLE", what));
    end
    start = cycle + 2 + (lead < 0 ? -lead : 0);
    pixel_queue[0].not_before = start;
    state_queue[0].not_before = start + lead;
    pixel_ready_stalls = 0;
    watch_pixel_ready = 1'b1;
  endtask

  // Wait for every pair of the tracked frame on both outputs
  task automatic wait_tracked_frame(input int limit, input string what);
    int waited;
    waited = 0;
    while ((tracked_pixel_outputs < ROW_PAIRS || tracked_state_outputs < ROW_PAIRS) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (tracked_pixel_outputs < ROW_PAIRS || tracked_state_outputs < ROW_PAIRS) begin
      fail($sformatf("%s: %0d of the frame's %0d pairs left pix_out and %0d left st_out within %0d cycles", what,
                     tracked_pixel_outputs, ROW_PAIRS, tracked_state_outputs, limit));
    end
  endtask

  // Check the registers after the tracked frame, then clear ENABLE
  task automatic finish_resync_case(input logic [31:0] frames_before, input bit frame_error, input string what);
    int failures_before;
    failures_before = failures;
    watch_pixel_ready = 1'b0;
    if (pixel_ready_stalls != 0) begin
      fail($sformatf("%s: pix_in_tready was low in %0d cycles with a pixel beat waiting", what, pixel_ready_stalls));
    end
    wait_register(ADDRESS_FRAMES, frames_before + 1, 10, {"after ", what});
    if (frame_error) begin
      check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, {"after ", what});
      write_register(ADDRESS_STATUS, STATUS_FRAME_ERROR);
    end
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, {"after ", what});
    tracked_serial = -1;
    if (failures == failures_before) begin
      disable_and_drain(what);
    end
  endtask

  // Restart the sources and the core after a failed case, so that the next sweep starts clean.
  // A frame start can be left waiting at st_in, so the sources drop what they present.
  task automatic restart_after_failure(input string what);
    note({"restarting the sources and the core after the failed case: ", what});
    pixel_queue.delete();
    state_queue.delete();
    watch_pixel_ready = 1'b0;
    sources_dropped = 1'b1;
    reset_window = 1'b1;
    rst_n = 1'b0;
    #32;
    rst_n = 1'b1;
    sources_dropped = 1'b0;
    recover_from_reset(what);
    write_register(ADDRESS_STATUS, STATUS_FRAME_ERROR);
  endtask

  // Sweep the frame starts after ENABLE, stopping at the first failed case
  task automatic enable_lead_sweep(input int row);
    int failures_before;
    failures_before = failures;
    for (int lead = -2; lead <= 20 && failures == failures_before; lead++) begin
      enable_lead_case(row, lead);
    end
    if (failures == failures_before) begin
      full_buffer_case(row);
    end
    if (failures != failures_before) begin
      restart_after_failure("frame starts after ENABLE");
    end
  endtask

  // Sweep the stream, the lead and the position of a wrong tlast, stopping at the second failed case
  task automatic error_lead_sweep(input int row);
    int failures_before;
    int failed_cases;
    failed_cases = 0;
    for (int index = 0; index < 8 && failed_cases < 2; index++) begin
      failures_before = failures;
      error_lead_case(row, 2 + (index * 5) % 16, index % 2 == 1, 150 + index * 250);
      if (failures != failures_before) begin
        restart_after_failure("frame after a wrong tlast");
        failed_cases++;
      end
    end
  endtask

  // Sweep the ENABLE toggles over the gap and the lead, stopping at the second failed case
  task automatic toggle_lead_sweep(input int row);
    int failures_before;
    int failed_cases;
    failed_cases = 0;
    for (int gap = 0; gap < 4 && failed_cases < 2; gap++) begin
      failures_before = failures;
      toggle_lead_case(row, 2 + gap * 5, gap, 400 + gap * 450);
      if (failures != failures_before) begin
        restart_after_failure("frame after an ENABLE toggle");
        failed_cases++;
      end
    end
  endtask

  // Start a frame with the state frame start first, so that only the resynchronization under test
  // meets a pixel frame start ahead, then hold the second state word so that pix_in runs lead pairs
  // ahead of st_in
  task automatic start_with_pixels_ahead(input int lead, input string what);
    longint start;
    longint pixels_before;
    longint states_before;
    pixels_before = pixel_accepted;
    states_before = state_accepted;
    enable_with_lead(-8, what, start);
    state_queue[1].not_before = start + lead;
    while (cycle < start + lead + 8) begin
      @(negedge clk);
    end
    note($sformatf("pix_in %0d pairs ahead of st_in", (pixel_accepted - pixels_before) - (state_accepted - states_before)));
  endtask

  function automatic string lead_text(input int lead);
    if (lead < 0) begin
      return $sformatf("st_in frame start %0d cycles ahead of pix_in", -lead);
    end
    return $sformatf("pix_in frame start %0d cycles ahead of st_in", lead);
  endfunction

  // One-row frame after ENABLE
  task automatic enable_lead_case(input int row, input int lead);
    logic [31:0] frames_before;
    longint start;
    string what;
    what = {"ENABLE set, ", lead_text(lead)};
    note(what);
    read_register(ADDRESS_FRAMES, frames_before);
    build_frame(row, 1, 1'b0);
    hold_stage_starts();
    track_from(stage_states[0].serial);
    send_stage();
    enable_with_lead(lead, what, start);
    wait_tracked_frame(ROW_PAIRS + 200, what);
    finish_resync_case(frames_before, 1'b0, what);
  endtask

  // Pixel frame start far ahead after ENABLE, so that pix_in fills the pixel buffer in SYNC
  task automatic full_buffer_case(input int row);
    logic [31:0] frames_before;
    longint start;
    longint pixels_before;
    longint ahead;
    string what;
    what = {"ENABLE set, ", lead_text(600)};
    note(what);
    read_register(ADDRESS_FRAMES, frames_before);
    build_frame(row, 1, 1'b0);
    hold_stage_starts();
    track_from(stage_states[0].serial);
    send_stage();
    pixels_before = pixel_accepted;
    enable_with_lead(600, what, start);
    watch_pixel_ready = 1'b0;
    while (cycle < start + 590) begin
      @(negedge clk);
    end
    ahead = pixel_accepted - pixels_before;
    note($sformatf("pix_in ran %0d pairs ahead of st_in before pix_in_tready fell", ahead));
    if (ahead != 512) begin
      fail($sformatf("%s: pix_in ran %0d pairs ahead of st_in in SYNC, expected the 512 that the pixel buffer holds",
                     what, ahead));
    end
    wait_tracked_frame(ROW_PAIRS + 800, what);
    finish_resync_case(frames_before, 1'b0, what);
  endtask

  // Wrong tlast in mid-frame on one stream, and the frame after it
  task automatic error_lead_case(input int row, input int lead, input bit on_state, input int position);
    logic [31:0] frames_before;
    string stream;
    string what;
    stream = on_state ? "st_in" : "pix_in";
    what = $sformatf("tlast on %s pair %0d, st_in held %0d cycles behind pix_in", stream, position, lead);
    note(what);
    read_register(ADDRESS_FRAMES, frames_before);
    build_frame(row, 1, 1'b0);

    // Damage one beat. After a pixel error the words near it may be admitted or discarded.
    if (on_state) begin
      stage_states[position].last = 1'b1;
      for (int pair = position + 1; pair < ROW_PAIRS; pair++) begin
        stage_states[pair].role = ROLE_DISCARD;
      end
    end else begin
      stage_pixels[position].last = 1'b1;
      for (int pair = position - 24; pair < ROW_PAIRS; pair++) begin
        stage_states[pair].role = ROLE_LOOSE;
      end
    end
    hold_stage_starts();
    send_stage();
    build_frame(row, 1, 1'b0);
    track_from(stage_states[0].serial);
    send_stage();
    start_with_pixels_ahead(lead, what);
    wait_tracked_frame(2 * ROW_PAIRS + 200, what);
    finish_resync_case(frames_before, 1'b1, what);
  endtask

  // ENABLE cleared in mid-frame and set again gap hclk cycles later, both streams running on
  task automatic toggle_lead_case(input int row, input int lead, input int gap, input int cut);
    logic [31:0] frames_before;
    longint next_first;
    longint admitted_start;
    int rises;
    int waited;
    string what;
    what = $sformatf("ENABLE cleared at pair %0d and set %0d hclk cycles later, st_in held %0d cycles behind pix_in",
                     cut, gap, lead);
    note(what);
    read_register(ADDRESS_FRAMES, frames_before);
    build_frame(row, 1, 1'b0);
    hold_stage_starts();
    send_stage();
    build_frame(row, 1, 1'b0);
    next_first = stage_states[0].serial;
    track_from(next_first);
    send_stage();
    admitted_start = state_admitted;
    start_with_pixels_ahead(lead, what);
    wait_admitted(admitted_start + cut, 4000, what);

    // Rest of the current frame may be admitted or discarded
    override_role = ROLE_LOOSE;
    override_limit = next_first;
    rises = pixel_ready_rises;
    watch_pixel_ready = 1'b0;
    write_register(ADDRESS_CTRL, 32'h0);
    repeat (gap) @(negedge hclk);
    ahb_done_time = $realtime;
    write_register(ADDRESS_CTRL, 32'h1);

    // Watch pix_in from the return to SYNC
    waited = 0;
    while (pixel_ready_rises == rises && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (pixel_ready_rises == rises) begin
      fail($sformatf("%s: pix_in_tready did not fall and rise again", what));
    end
    pixel_ready_stalls = 0;
    watch_pixel_ready = 1'b1;
    wait_tracked_frame(2 * ROW_PAIRS + 200, what);
    finish_resync_case(frames_before, 1'b0, what);
  endtask

  // Pulse rst_n for its minimum length beside the STATUS reads of core_reset_pulse
  // A process of its own stands in for a fork, whose split by the sign-off build of the
  // bench loses the fork's join state.
  event core_reset_start;
  bit core_reset_active = 1'b0;

  initial forever begin
    @(core_reset_start);
    rst_n = 1'b0;
    #32;
    rst_n = 1'b1;
    core_reset_active = 1'b0;
  end

  // Core reset at its minimum length from random traffic
  task automatic core_reset_pulse(input int regions [$]);
    logic [31:0] data;
    bit seen;
    pause_sources();
    note("rst_n asserted for 32 ns");
    reset_window = 1'b1;
    #($urandom_range(0, 3999) * 1ps);
    core_reset_active = 1'b1;
    -> core_reset_start;
    seen = 1'b0;
    for (int attempt = 0; attempt < 3 && !seen; attempt++) begin
      read_register(ADDRESS_STATUS, data);
      seen = data[0];
    end
    if (!seen) begin
      fail($sformatf("STATUS %08h during rst_n never showed CORE_RESET", data));
    end
    wait (!core_reset_active);

    // Access in the first cycle after rst_n rises
    read_register(ADDRESS_CTRL, data, 1'b0, SIZE_WORD, 1'b1);
    if (data[0]) begin
      fail("ENABLE still set after a core reset");
    end
    expect_pixel.delete();
    expect_state.delete();
    last_pushed_gap = 1'b0;
    reset_window = 1'b0;
    keep_old_tail(80, 40, ROLE_DISCARD);
    state_pause = 1'b0;
    pixel_pause = 1'b0;
    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 50, "CORE_RESET and BUSY low after rst_n");
    check_register(ADDRESS_CTRL, 32'h0, '1, "after the core reset");
    wait_register(ADDRESS_FRAMES, 32'(frames_expected), 10, "across the core reset");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after the core reset");
    wait_cycles(10);
    if (st_in_tready || pix_in_tready || st_out_tvalid || pix_out_tvalid) begin
      fail("stream handshakes active after a core reset without ENABLE");
    end

    // Parameters kept
    foreach (regions[index]) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        check_entry(class_index, regions[index]);
      end
    end
  endtask

  task automatic run_core_reset();
    int regions [$];
    watchdog_ns = 100000.0;

    // No event from the power-up reset, at once and after the parameter load
    note("FRAMES and FRAME_ERROR after the power-up reset");
    check_register(ADDRESS_FRAMES, 32'h0, '1, "after the power-up reset");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after the power-up reset");
    window_regions(32, 1, regions);
    load_regions(regions, random_cases);
    check_register(ADDRESS_FRAMES, 32'h0, '1, "after the parameter load");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after the parameter load");
    for (int attempt = 0; attempt < 2; attempt++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      pixel_idle_percent = 20;
      state_idle_percent = 20;
      queue_frames(32, 1, 3, 1'b1);
      start_window(32, 1);
      wait_cycles($urandom_range(800, 2500));
      core_reset_pulse(regions);
    end
    note("frame after the core reset");
    ready_mode = READY_HIGH;
    pixel_idle_percent = 0;
    state_idle_percent = 0;
    queue_frames(32, 1, 1, 1'b1);
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained(8000, "frame after the core reset");
    disable_and_drain("core reset end");

    // Events accepted just before a core reset
    reset_event_sweep(32);

    // No event from a fabric reset alone
    note("a fabric reset alone with no event pending");
    fabric_reset_pulse(1'b0);
    wait_cycles(100);
    check_register(ADDRESS_FRAMES, 32'h0, '1, "after a fabric reset alone");
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, "after a fabric reset alone");
  endtask

  // Events at a core reset

  int reset_delay = -1;

  // Pulse rst_n for the minimum length, low from the edge numbered fall_edge on
  task automatic core_reset_from(input longint fall_edge, input string what);
    if (cycle > fall_edge) begin
      fail($sformatf("%s: the rst_n fall was planned for edge %0d, which has passed", what, fall_edge));
    end
    while (cycle < fall_edge) begin
      @(negedge clk);
    end
    reset_fall_edge = -1;
    reset_edge = -1;
    reset_watch = 1'b1;
    reset_window = 1'b1;
    watch_pixel_ready = 1'b0;
    rst_n = 1'b0;
    #32;
    rst_n = 1'b1;
    reset_watch = 1'b0;
    if (reset_edge <= reset_fall_edge) begin
      fail($sformatf("%s: the stream outputs were low before rst_n fell", what));
    end
  endtask

  // Forget the pairs that a core reset dropped and the beats left on both sources
  task automatic recover_from_reset(input string what);
    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 50, {"CORE_RESET and BUSY low after ", what});
    expect_pixel.delete();
    expect_state.delete();
    last_pushed_gap = 1'b0;
    gap_pixel_markers = "";
    gap_state_markers = "";
    closed_pixel_gaps.delete();
    closed_state_gaps.delete();
    reset_window = 1'b0;
    keep_old_tail(0, 0, ROLE_DISCARD);
    check_register(ADDRESS_CTRL, 32'h0, '1, {"after ", what});
  endtask

  // Edges from the first edge with rst_n low to the edge after which the stream outputs are low
  task automatic measure_reset_delay();
    logic [31:0] frames_before;
    string what;
    what = "a core reset alone with no event pending";
    note(what);
    read_register(ADDRESS_FRAMES, frames_before);
    write_register(ADDRESS_CTRL, 32'h1);
    wait_cycles(20);
    if (!pix_in_tready) begin
      fail("pix_in_tready low with ENABLE set and no traffic");
    end
    core_reset_from(cycle + 2, what);
    reset_delay = int'(reset_edge - reset_fall_edge);
    note($sformatf("rst_n low from edge %0d, the stream outputs fall at edge %0d", reset_fall_edge, reset_edge));
    recover_from_reset(what);
    wait_cycles(100);
    check_register(ADDRESS_FRAMES, frames_before, '1, {"after ", what});
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, {"after ", what});
  endtask

  // Frame whose frame_end word is accepted on st_out planned edges before the stream outputs fall
  task automatic frame_end_reset_trial(input int row, input int planned, output int measured);
    logic [31:0] frames_before;
    longint start;
    longint present;
    int waited;
    string what;
    what = $sformatf("frame_end word planned %0d edges before the stream outputs fall", planned);
    note(what);
    read_register(ADDRESS_FRAMES, frames_before);
    build_frame(row, 1, 1'b0);
    hold_stage_starts();
    stage_states[ROW_PAIRS - 1].not_before = HELD;
    send_stage();
    enable_with_lead(-8, what, start);

    // Hold the last state word, then admit it at a known edge
    waited = 0;
    while (!(state_queue.size() == 1 && !st_in_tvalid) && waited < ROW_PAIRS + 200) begin
      @(negedge clk);
      waited++;
    end
    if (state_queue.size() != 1) begin
      fail($sformatf("%s: the frame never reached its last state word", what));
    end
    present = cycle + 2;
    state_queue[0].not_before = present;
    frame_end_edge = -1;
    core_reset_from(present + 1 + LATENCY + 1 + planned - reset_delay, what);
    measured = frame_end_edge < 0 ? -1 : int'(reset_edge - frame_end_edge);
    recover_from_reset(what);

    // Expect the frame counted when st_out took its frame_end word at any edge up to and including
    // reset_edge. The port completes a transfer at reset_edge itself, so the core must not drop it.
    if (frame_end_edge < 0) begin
      note($sformatf("frame_end word not accepted before the stream outputs fell at edge %0d", reset_edge));
      wait_register(ADDRESS_FRAMES, frames_before, 10, {"after ", what});
    end else if (measured < 0) begin
      fail($sformatf("%s: st_out took the frame_end word at edge %0d, after the stream outputs fell at edge %0d", what,
                     frame_end_edge, reset_edge));
    end else begin
      what = $sformatf("a frame_end word accepted on st_out %0d edges before the stream outputs fell", measured);
      note(what);
      wait_register(ADDRESS_FRAMES, frames_before + 1, 10, {"after ", what});
    end
  endtask

  // Wrong tlast on one stream, accepted planned edges before the stream outputs fall
  task automatic wrong_tlast_reset_trial(input int row, input bit on_state, input int planned, output int measured);
    longint start;
    longint present;
    longint probe_edge;
    int position;
    int waited;
    string stream;
    string what;
    stream = on_state ? "st_in" : "pix_in";
    what = $sformatf("tlast on %s planned %0d edges before the stream outputs fall", stream, planned);
    note(what);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, {"before ", what});
    position = 600 + 40 * planned;
    build_frame(row, 1, 1'b0);
    hold_stage_starts();
    if (on_state) begin
      stage_states[position].last = 1'b1;
      stage_states[position].probe = 1'b1;
      stage_states[position].not_before = HELD;
      for (int pair = position + 1; pair < ROW_PAIRS; pair++) begin
        stage_states[pair].role = ROLE_DISCARD;
      end
    end else begin
      stage_pixels[position].last = 1'b1;
      stage_pixels[position].probe = 1'b1;
      stage_pixels[position].not_before = HELD;
      for (int pair = position; pair < ROW_PAIRS; pair++) begin
        stage_states[pair].role = ROLE_LOOSE;
      end
    end
    send_stage();
    enable_with_lead(-8, what, start);

    // Hold the damaged beat, then present it at a known edge
    waited = 0;
    while (waited < ROW_PAIRS) begin
      if (on_state && state_queue.size() != 0 && state_queue[0].probe && !st_in_tvalid) begin
        break;
      end
      if (!on_state && pixel_queue.size() != 0 && pixel_queue[0].probe && !pix_in_tvalid) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    if (waited >= ROW_PAIRS) begin
      fail($sformatf("%s: the frame never reached the damaged beat", what));
    end
    present = cycle + 4;
    if (on_state) begin
      state_queue[0].not_before = present;
    end else begin
      pixel_queue[0].not_before = present;
    end
    pixel_probe_edge = -1;
    state_probe_edge = -1;
    core_reset_from(present + 1 + planned - reset_delay, what);
    probe_edge = on_state ? state_probe_edge : pixel_probe_edge;
    measured = probe_edge < 0 ? -1 : int'(reset_edge - probe_edge);
    recover_from_reset(what);

    // Expect FRAME_ERROR when the port took the damaged beat at any edge up to and including reset_edge
    if (probe_edge < 0) begin
      note($sformatf("damaged beat not accepted before the stream outputs fell at edge %0d", reset_edge));
    end else if (measured < 0) begin
      fail($sformatf("%s: %s took the damaged beat at edge %0d, after the stream outputs fell at edge %0d", what,
                     stream, probe_edge, reset_edge));
    end else begin
      what = $sformatf("a wrong tlast accepted on %s %0d edges before the stream outputs fell", stream, measured);
      note(what);
      check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, {"after ", what});
    end
    write_register(ADDRESS_STATUS, STATUS_FRAME_ERROR);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, {"cleared after ", what});
  endtask

  // Sweep the events over the last edges with the stream ports open, reset_edge included,
  // moving the plan by what was measured
  task automatic reset_event_sweep(input int row);
    int measured;
    int planned;
    int kind;
    int last_offset;
    bit covered [3][5];
    string name [3];

    name = '{"frame_end word on st_out", "wrong tlast on pix_in", "wrong tlast on st_in"};
    foreach (covered[kind_index, offset]) begin
      covered[kind_index][offset] = 1'b0;
    end
    measure_reset_delay();
    stop_on_failure("measuring the core reset");
    for (kind = 0; kind < 3; kind++) begin
      last_offset = kind == 0 ? 3 : 4;
      for (int offset = 0; offset <= last_offset; offset++) begin
        planned = offset;
        for (int attempt = 0; attempt < 3 && !covered[kind][offset]; attempt++) begin
          if (kind == 0) begin
            frame_end_reset_trial(row, planned, measured);
          end else begin
            wrong_tlast_reset_trial(row, kind == 2, planned, measured);
          end
          if (measured >= 0 && measured <= last_offset) begin
            covered[kind][measured] = 1'b1;
          end
          planned += offset - measured;
        end
        if (!covered[kind][offset]) begin
          fail($sformatf("no %s was accepted %0d edges before the stream outputs fell", name[kind], offset));
        end
      end
    end
  endtask

  // Fabric reset of 8 cycles, released at a falling edge
  task automatic fabric_reset_pulse(input bit with_core);
    @(negedge hclk);
    hresetn = 1'b0;
    frames_expected = 0;
    if (with_core) begin
      rst_n = 1'b0;
    end
    repeat (8) begin
      @(negedge hclk);
      if (!hreadyout) begin
        fail("hreadyout low during the fabric reset");
      end
    end
    hresetn = 1'b1;
    if (with_core) begin
      rst_n = 1'b1;
    end
  endtask

  // Register values after a fabric reset
  task automatic check_cleared(input string what);
    check_register(ADDRESS_CTRL, 32'h0, '1, what);
    check_register(ADDRESS_WINDOW, WINDOW_RESET, '1, what);
    check_register(ADDRESS_FRAMES, 32'h0, '1, what);
    check_register(ADDRESS_STATUS, 32'h0, STATUS_FRAME_ERROR, what);
  endtask

  // PARAM write with a reset placed at an offset
  task automatic param_reset_sweep(input bit fabric, input real step_ns);
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] read_entry;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    bit error;
    bit aborted;
    int word;
    int region;
    int okay_count;
    int new_count;
    int steps;
    real duration_ns;
    string reset_name;

    reset_name = "rst_n";
    if (fabric) begin
      reset_name = "hresetn";
    end

    // Length of an undisturbed PARAM write
    write_entry(1, 199, random_entry());
    duration_ns = real'(ahb_last_waits + 2) * 4.0;
    steps = int'((duration_ns + 12.0) / step_ns);
    note($sformatf("PARAM write takes %0.0f ns; %0d offsets %0.2f ns apart", duration_ns, steps, step_ns));

    okay_count = 0;
    new_count = 0;
    for (int step = 0; step < steps; step++) begin
      word = step % 2;
      region = 200 + step % 8;
      old_entry = param_shadow[1][region];
      new_entry = old_entry;
      new_entry[32*word +: 32] = ~old_entry[32*word +: 32];
      @(negedge hclk);
      ahb_done_time = $realtime;
      fork
        begin
          #(step * step_ns);
          if (fabric) begin
            hresetn = 1'b0;
            frames_expected = 0;
          end else begin
            rst_n = 1'b0;
          end
          #32;
          if (fabric) begin
            @(negedge hclk);
            hresetn = 1'b1;
          end else begin
            rst_n = 1'b1;
          end
        end
        begin
          ahb_access(1'b1, param_address(1, region, word), new_entry[32*word +: 32], SIZE_WORD, unused, error,
                     aborted);
        end
      join
      if (!aborted && !error) begin
        okay_count++;
      end
      wait_status(STATUS_CORE_RESET, 32'h0, 50, "CORE_RESET low in the sweep");
      read_register(param_address(1, region, 0), low);
      read_register(param_address(1, region, 1), high);
      read_entry = {high, low};
      if (read_entry === new_entry) begin
        new_count++;
      end
      if (read_entry !== old_entry && read_entry !== new_entry) begin
        fail($sformatf("%s at %0.2f ns into a PARAM write: entry %016h is neither old %016h nor new %016h",
                       reset_name, step * step_ns, read_entry, old_entry, new_entry));
      end
      if (!aborted && !error && read_entry !== new_entry) begin
        fail($sformatf("%s at %0.2f ns into a PARAM write: OKAY but entry %016h is not new %016h",
                       reset_name, step * step_ns, read_entry, new_entry));
      end
      param_shadow[1][region] = read_entry;
    end
    note($sformatf("%s sweep: %0d offsets, %0d OKAY, %0d entries new", reset_name, steps,
                   okay_count, new_count));
    if (okay_count == 0 || okay_count == steps) begin
      fail("the reset sweep never crossed the PARAM handshake");
    end
  endtask

  task automatic run_fabric_reset();
    int regions [$];
    int sweep [$];
    logic [31:0] data;

    watchdog_ns = 60000.0;
    window_regions(48, 1, regions);
    load_regions(regions, random_cases);
    for (int region = 200; region < 208; region++) begin
      sweep.push_back(region);
    end
    load_regions(sweep, random_cases);

    // Fabric reset alone in mid-traffic; the core drains
    state_idle_percent = 20;
    queue_frames(48, 1, 2, 1'b1);
    start_window(48, 1);
    wait_admitted(600, 4000, "before the fabric reset");
    pause_sources();
    note("hresetn asserted for 8 cycles in mid-traffic");
    fabric_reset_pulse(1'b0);
    read_register(ADDRESS_CTRL, data, 1'b0, SIZE_WORD, 1'b1);
    if (data != 32'h0) begin
      fail($sformatf("CTRL reads %08h in the first cycle after hresetn", data));
    end
    check_cleared("after hresetn");
    wait_drained(4000, "drain after hresetn", 1'b0);
    wait_status(STATUS_BUSY, 32'h0, 100, "BUSY low after hresetn");
    keep_old_tail(50, 50, ROLE_DISCARD);
    state_pause = 1'b0;
    pixel_pause = 1'b0;
    state_idle_percent = 0;

    // Write then read in the first cycle after hresetn
    note("write in the first cycle after hresetn");
    fabric_reset_pulse(1'b0);
    write_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd48}, 1'b0, SIZE_WORD, 1'b1);
    check_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd48}, '1, "written in the first cycle");
    note("read in the first cycle after hresetn");
    fabric_reset_pulse(1'b0);
    read_register(ADDRESS_ID, data, 1'b0, SIZE_WORD, 1'b1);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %08h in the first cycle after hresetn", data));
    end
    note("ENABLE written in the first cycle after hresetn");
    fabric_reset_pulse(1'b0);
    write_register(ADDRESS_CTRL, 32'h1, 1'b0, SIZE_WORD, 1'b1);
    check_register(ADDRESS_CTRL, 32'h1, '1, "ENABLE written in the first cycle");
    disable_and_drain("first-cycle ENABLE");

    // Frame after the fabric resets
    queue_frames(48, 1, 1, 1'b1);
    start_window(48, 1);
    wait_drained(8000, "frame after hresetn");

    // Both resets together in mid-traffic
    queue_frames(48, 1, 1, 1'b0);
    wait_admitted(state_admitted + 500, 4000, "before both resets");
    pause_sources();
    note("hresetn and rst_n together for 8 cycles, write in the first cycle");
    reset_window = 1'b1;
    fabric_reset_pulse(1'b1);
    write_register(ADDRESS_CTRL, 32'h1, 1'b1, SIZE_WORD, 1'b1);
    check_register(ADDRESS_CTRL, 32'h0, '1, "after a write refused during the core reset");
    expect_pixel.delete();
    expect_state.delete();
    last_pushed_gap = 1'b0;
    reset_window = 1'b0;
    keep_old_tail(50, 50, ROLE_DISCARD);
    state_pause = 1'b0;
    pixel_pause = 1'b0;
    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 50, "CORE_RESET low after both resets");
    check_cleared("after both resets");
    foreach (regions[index]) begin
      check_entry(index % CLASSES, regions[index]);
    end
    note("hresetn and rst_n together, read in the first cycle");
    fabric_reset_pulse(1'b1);
    read_register(ADDRESS_STATUS, data, 1'b0, SIZE_WORD, 1'b1);
    if (!data[0]) begin
      fail($sformatf("STATUS %08h in the first cycle after both resets does not show CORE_RESET", data));
    end
    check_register(ADDRESS_ID, ID_VALUE, '1, "after both resets");
    wait_status(STATUS_CORE_RESET, 32'h0, 50, "CORE_RESET low after both resets");

    // Reset sweeps across the PARAM handshake
    note("rst_n swept across a PARAM write");
    param_reset_sweep(1'b0, 0.67);
    note("hresetn swept across a PARAM write");
    param_reset_sweep(1'b1, 1.9);
    for (int region = 200; region < 208; region++) begin
      check_entry(1, region);
    end

    // Frame after everything
    note("frame after the resets");
    queue_frames(48, 1, 1, 1'b1);
    start_window(48, 1);
    wait_drained(8000, "last frame");
    disable_and_drain("fabric reset end");
  endtask

  task automatic run_regs();
    int regions [$];
    logic [31:0] data;
    logic [15:0] unmapped [$];
    logic [63:0] entry;

    watchdog_ns = 60000.0;

    // Reset values
    note("reset values");
    check_register(ADDRESS_ID, ID_VALUE, '1, "ID");
    check_register(ADDRESS_CTRL, 32'h0, '1, "CTRL");
    check_register(ADDRESS_STATUS, 32'h0, '1, "STATUS");
    check_register(ADDRESS_WINDOW, WINDOW_RESET, '1, "WINDOW");
    check_register(ADDRESS_FRAMES, 32'h0, '1, "FRAMES");

    // Parameters for the frames below
    window_regions(0, 1, regions);
    load_regions(regions, random_cases);

    // Misaligned and wrong sizes
    note("misaligned and wrong-size accesses");
    write_register(16'h0005, 32'h1, 1'b1);
    write_register(16'h0006, 32'h1, 1'b1);
    read_register(16'h0002, data, 1'b1);
    write_register(ADDRESS_CTRL, 32'h1, 1'b1, SIZE_BYTE);
    write_register(ADDRESS_CTRL, 32'h1, 1'b1, SIZE_HALF);
    write_register(ADDRESS_CTRL, 32'h1, 1'b1, SIZE_DOUBLE);
    read_register(ADDRESS_ID, data, 1'b1, SIZE_HALF);
    write_register(param_address(0, 3, 0) + 16'h2, 32'hFFFF_FFFF, 1'b1);
    write_register(param_address(0, 3, 1), 32'hFFFF_FFFF, 1'b1, SIZE_BYTE);
    read_register(param_address(0, 3, 0), data, 1'b1, SIZE_HALF);
    check_entry(0, 3);
    check_register(ADDRESS_CTRL, 32'h0, '1, "after refused writes");

    // Unmapped addresses
    note("unmapped addresses");
    unmapped = {16'h0014, 16'h0018, 16'h0100, 16'h3FFC, 16'h5800, 16'h5804, 16'h5FFC, 16'h6000, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      read_register(unmapped[index], data, 1'b1);
      write_register(unmapped[index], 32'h1, 1'b1);
    end

    // Read-only registers
    note("writes to read-only registers");
    write_register(ADDRESS_ID, 32'h0, 1'b1);
    write_register(ADDRESS_FRAMES, 32'h5, 1'b1);
    check_register(ADDRESS_ID, ID_VALUE, '1, "after a write");
    check_register(ADDRESS_FRAMES, 32'h0, '1, "after a write");

    // WINDOW row counts
    note("WINDOW row counts");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd0, 4'b0, 12'd7}, 1'b1);
    write_register(ADDRESS_WINDOW, {3'b0, 13'd4097, 4'b0, 12'd7}, 1'b1);
    write_register(ADDRESS_WINDOW, {3'b0, 13'h1FFF, 4'b0, 12'd7}, 1'b1);
    check_register(ADDRESS_WINDOW, WINDOW_RESET, '1, "after refused writes");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd4096, 4'b0, 12'd4095});
    check_register(ADDRESS_WINDOW, {3'b0, 13'd4096, 4'b0, 12'd4095}, '1, "4096 rows from 4095");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0});
    check_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0}, '1, "one row");

    // PARAM read-modify-write of both words
    note("PARAM word writes keep the other word");
    write_entry(2, 255, 64'h0123_4567_89AB_CDEF);
    check_entry(2, 255);
    write_register(param_address(2, 255, 0), 32'h5555_AAAA);
    param_shadow[2][255][31:0] = 32'h5555_AAAA;
    check_entry(2, 255);
    write_register(param_address(2, 255, 1), 32'h3C3C_C3C3);
    param_shadow[2][255][63:32] = 32'h3C3C_C3C3;
    check_entry(2, 255);
    write_register(param_address(0, 0, 1), ~param_shadow[0][0][63:32]);
    param_shadow[0][0][63:32] = ~param_shadow[0][0][63:32];
    check_entry(0, 0);
    write_register(param_address(0, 0, 0), ~param_shadow[0][0][31:0]);
    param_shadow[0][0][31:0] = ~param_shadow[0][0][31:0];
    check_entry(0, 0);

    // Address phases that the slave must ignore or hold
    note("ignored transfers and a read address held through wait states");
    unselected_write(ADDRESS_CTRL, 32'h1, 1'b0);
    unselected_write(ADDRESS_WINDOW, {3'b0, 13'd9, 4'b0, 12'd9}, 1'b0);
    unselected_write(ADDRESS_CTRL, 32'h1, 1'b1);
    unselected_write(ADDRESS_WINDOW, {3'b0, 13'd9, 4'b0, 12'd9}, 1'b1);
    check_register(ADDRESS_CTRL, 32'h0, '1, "after an unselected write");
    check_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0}, '1, "after an unselected write");
    write_then_read(param_address(1, 9, 1), 32'hA5A5_0F0F, param_address(1, 9, 1), data);
    param_shadow[1][9][63:32] = 32'hA5A5_0F0F;
    if (data != 32'hA5A5_0F0F) begin
      fail($sformatf("PARAM read right after its write returned %08h", data));
    end
    write_then_read(ADDRESS_WINDOW, {3'b0, 13'd3, 4'b0, 12'd5}, ADDRESS_WINDOW, data);
    if (data != {3'b0, 13'd3, 4'b0, 12'd5}) begin
      fail($sformatf("WINDOW read right after its write returned %08h", data));
    end
    write_then_read(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0}, param_address(1, 9, 0), data);
    if (data != param_shadow[1][9][31:0]) begin
      fail($sformatf("PARAM read after a WINDOW write returned %08h", data));
    end
    check_entry(1, 9);

    // WINDOW and PARAM while ENABLE
    note("WINDOW and PARAM while ENABLE is set");
    write_register(ADDRESS_CTRL, 32'h1);
    check_register(ADDRESS_CTRL, 32'h1, '1, "ENABLE set");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd2, 4'b0, 12'd0}, 1'b1);
    read_register(ADDRESS_WINDOW, data, 1'b1);
    write_register(param_address(1, 4, 0), 32'h1234_5678, 1'b1);
    read_register(param_address(1, 4, 1), data, 1'b1);

    // Two frames counted
    note("two frames");
    queue_frames(0, 1, 2, 1'b1);
    wait_drained(10000, "two frames");
    wait_register(ADDRESS_FRAMES, 32'd2, 8, "after two frames");

    // WINDOW and PARAM while BUSY
    note("WINDOW and PARAM while BUSY");
    queue_frames(0, 1, 1, 1'b0);
    wait_admitted(state_admitted + 200, 4000, "before the stall");
    stall_remaining = 400;
    wait_cycles(40);
    write_register(ADDRESS_CTRL, 32'h0);
    check_register(ADDRESS_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_CORE_RESET, "BUSY in a stall");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd2, 4'b0, 12'd0}, 1'b1);
    write_register(param_address(1, 4, 0), 32'h1234_5678, 1'b1);
    read_register(param_address(1, 4, 0), data, 1'b1);
    wait_drained(4000, "stall with ENABLE cleared", 1'b0);
    wait_status(STATUS_BUSY, 32'h0, 100, "BUSY low");
    check_entry(1, 4);
    check_register(ADDRESS_WINDOW, {3'b0, 13'd1, 4'b0, 12'd0}, '1, "after refused writes");
    keep_old_tail(40, 40, ROLE_DISCARD);

    // Accesses during a core reset
    note("accesses while CORE_RESET");
    rst_n = 1'b0;
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 20, "CORE_RESET during rst_n");
    write_register(ADDRESS_CTRL, 32'h1, 1'b1);
    check_register(ADDRESS_CTRL, 32'h0, '1, "after a refused write");
    write_register(ADDRESS_WINDOW, {3'b0, 13'd2, 4'b0, 12'd0}, 1'b1);
    read_register(ADDRESS_WINDOW, data, 1'b1);
    write_register(param_address(1, 4, 0), 32'h1234_5678, 1'b1);
    read_register(param_address(1, 4, 0), data, 1'b1);
    check_register(ADDRESS_ID, ID_VALUE, '1, "during a core reset");
    rst_n = 1'b1;
    wait_status(STATUS_CORE_RESET, 32'h0, 50, "CORE_RESET low");
    check_entry(1, 4);

    // FRAME_ERROR write-one-to-clear
    note("FRAME_ERROR write-one-to-clear");
    build_frame(0, 1, 1'b1);
    stage_states[5].last = 1'b1;
    for (int pair = 6; pair < ROW_PAIRS; pair++) begin
      stage_states[pair].role = ROLE_DISCARD;
    end
    cut_stage(40);
    send_stage();
    queue_frames(0, 1, 1, 1'b1);
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained(8000, "frame error");
    check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "after a tlast error");
    write_register(ADDRESS_STATUS, 32'h0);
    check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "after writing 0");
    write_register(ADDRESS_STATUS, STATUS_CORE_RESET | STATUS_BUSY);
    check_register(ADDRESS_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, "after writing the live bits");
    write_register(ADDRESS_STATUS, STATUS_FRAME_ERROR);
    check_register(ADDRESS_STATUS, 32'h0, '1, "after writing 1");
    wait_register(ADDRESS_FRAMES, 32'd3, 8, "after three complete frames");
    disable_and_drain("regs end");
    check_register(ADDRESS_CTRL, 32'h0, '1, "at the end");
  endtask

  task automatic run_random();
    int regions [$];
    int first_row;
    int row_count;

    watchdog_ns = 100000.0;
    for (int session = 0; session < 3; session++) begin
      first_row = $urandom_range(4095);
      row_count = $urandom_range(1, 3);
      window_regions(first_row, row_count, regions);
      load_regions(regions, random_cases);
      keep_old_tail($urandom_range(50), $urandom_range(50), ROLE_DISCARD);
      note($sformatf("window from row %0d, %0d rows, 2 frames", first_row, row_count));
      queue_frames(first_row, row_count, 2, 1'b1);
      start_window(first_row, row_count);
      while (state_queue.size() > 64) begin
        ready_mode = ready_mode_t'($urandom_range(2));
        ready_percent = $urandom_range(30, 100);
        pixel_idle_percent = $urandom_range(50);
        state_idle_percent = $urandom_range(50);
        if ($urandom_range(3) == 0) begin
          stall_remaining = $urandom_range(1, 150);
        end
        wait_cycles($urandom_range(50, 400));
      end
      ready_mode = READY_HIGH;
      wait_drained(20000, "random session");
      disable_and_drain("random session");
    end
  endtask

  // Run selection

  typedef enum int {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_STALLS,
    RUN_TREADY,
    RUN_STARVED,
    RUN_REGIONS,
    RUN_FRAMING,
    RUN_ENABLE,
    RUN_CORE_RESET,
    RUN_FABRIC_RESET,
    RUN_REGS,
    RUN_RANDOM
  } run_t;

  // Give each run a process of its own. Verilator copies a task that waits into the process that
  // calls it, and one process that holds every run takes many minutes to compile.
  run_t run_selected = RUN_NONE;
  bit run_done = 1'b0;

  initial begin
    wait (run_selected == RUN_WORKLOAD);
    run_workload();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_STALLS);
    run_stalls();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_TREADY);
    run_tready();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_STARVED);
    run_starved();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_REGIONS);
    run_regions();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_FRAMING);
    run_framing();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_ENABLE);
    run_enable();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_CORE_RESET);
    run_core_reset();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_FABRIC_RESET);
    run_fabric_reset();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_REGS);
    run_regs();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RANDOM);
    run_random();
    run_done = 1'b1;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("seed %0d, clk period %0d ps", seed, clock_high_ps + clock_low_ps));
    start_up();
    case (test_name)
      "workload": run_selected = RUN_WORKLOAD;
      "stalls": run_selected = RUN_STALLS;
      "tready": run_selected = RUN_TREADY;
      "starved": run_selected = RUN_STARVED;
      "regions": run_selected = RUN_REGIONS;
      "framing": run_selected = RUN_FRAMING;
      "enable": run_selected = RUN_ENABLE;
      "core_reset": run_selected = RUN_CORE_RESET;
      "fabric_reset": run_selected = RUN_FABRIC_RESET;
      "regs": run_selected = RUN_REGS;
      "random": run_selected = RUN_RANDOM;
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    if (run_selected != RUN_NONE) begin
      wait (run_done);
    end
    finish_run();
  end

endmodule
