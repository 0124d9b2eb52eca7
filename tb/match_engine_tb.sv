// ============================================================================
// match_engine_tb.sv : self-checking testbench of the match engine
// ============================================================================

`timescale 1ns / 1ps

module match_engine_tb;

  import match_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FRAME  = 12'h008;
  localparam logic [11:0] ADDR_SCALE  = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG = 12'h010;

  localparam logic [31:0] CTRL_START      = 32'h01;
  localparam logic [31:0] CTRL_ABORT      = 32'h02;
  localparam logic [31:0] CTRL_FLUSH_DONE = 32'h04;

  localparam logic [31:0] STATUS_BUSY     = 32'h01;
  localparam logic [31:0] STATUS_DONE     = 32'h02;
  localparam logic [31:0] STATUS_ERROR    = 32'h04;
  localparam logic [31:0] STATUS_ABORTED  = 32'h08;
  localparam logic [31:0] STATUS_FLUSHING = 32'h10;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(TILES), 8'(LANES)};

  localparam real PCLK_PERIOD = 5.0;
  localparam real RESET_NS    = 20.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period = 1.111;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  function automatic longint cycle_now();
    return longint'($realtime / clk_period);
  endfunction

  // Step off any clock edge so that an asynchronous change never races one
  task automatic nudge();
    longint time_ps;
    longint half_ps;
    half_ps = longint'(clk_period * 500.0);
    forever begin
      time_ps = longint'($realtime * 1000.0);
      if ((time_ps % 2500) != 0 && (time_ps % half_ps) != 0) break;
      #0.001;
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n         = 1'b1;
  logic         presetn       = 1'b1;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [36:0]  scan_out;

  match_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failure report
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle_now(), $realtime);
    $error("%s", message);
    $finish;
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  // The beats are held in associative arrays, which take only the entries
  // that a case loads. A full frame has 1,576,960 input beats, and a fixed
  // array of that size would be allocated and filled at the start of every
  // run.
  logic [128:0] in_beats  [int];
  logic [128:0] out_beats [int];
  logic [31:0]  case_config [5];
  string        case_dir = "tests/cases";
  string        case_name;
  int           frame_width;
  int           frame_height;
  int           positions;
  int           scale_value;
  int           in_count;
  int           out_count;

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // Queries of block b, keys of tile t (both slices of 512 positions)
  function automatic int slice_size(input int n, input int index);
    return min_int(QUERY_BLOCK, n - QUERY_BLOCK * index);
  endfunction

  function automatic int group_size(input int n, input int block, input int group);
    return min_int(GROUP, slice_size(n, block) - GROUP * group);
  endfunction

  // Beats carried by pass p of a frame of n positions
  function automatic int pass_beats(input int n, input int pass);
    int tiles;
    int block;
    int groups;
    int next_tile_keys;
    int first_key;
    int last_key;
    int beats;
    tiles  = ceil_div(n, KEY_TILE);
    block  = pass / tiles;
    groups = ceil_div(slice_size(n, block), GROUP);
    beats  = 0;
    if (pass == 0) beats += 2 * (slice_size(n, 0) + group_size(n, 0, 0));
    for (int group = 0; group < groups; group++) begin
      if (group < groups - 1) beats += 2 * group_size(n, block, group + 1);
      else if (pass < tiles * tiles - 1) beats += 2 * group_size(n, (pass + 1) / tiles, 0);
      if (pass < tiles * tiles - 1) begin
        next_tile_keys = slice_size(n, (pass + 1) % tiles);
        first_key      = GROUP * group;
        last_key       = (group == groups - 1) ? next_tile_keys
                                                : min_int(GROUP * (group + 1), next_tile_keys);
        if (last_key > first_key) beats += 2 * (last_key - first_key);
      end
    end
    return beats;
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int    tiles;
    int    beat;
    prefix = {case_dir, "/", name};
    foreach (case_config[i]) case_config[i] = 'x;
    if (!file_exists({prefix, "_cfg.hex"}) || !file_exists({prefix, "_in.hex"}) ||
        !file_exists({prefix, "_out.hex"}))
      fail({"case files missing for ", name});
    $readmemh({prefix, "_cfg.hex"}, case_config);
    frame_width  = int'(case_config[0]) + 1;
    frame_height = int'(case_config[1]) + 1;
    scale_value  = int'(case_config[2]);
    in_count     = int'(case_config[3]);
    out_count    = int'(case_config[4]);
    positions    = frame_width * frame_height;
    tiles        = ceil_div(positions, KEY_TILE);
    case_name    = name;

    // Sizes follow from the frame
    if (frame_width > 256 || frame_height > 256 || positions > MAX_POSITIONS)
      fail($sformatf("case %s: frame %0dx%0d out of range", name, frame_width, frame_height));
    if (in_count != 4 * tiles * positions)
      fail($sformatf("case %s: %0d input beats, expected %0d", name, in_count, 4 * tiles * positions));
    if (out_count != ceil_div(positions, 4))
      fail($sformatf("case %s: %0d output beats, expected %0d", name, out_count, ceil_div(positions, 4)));
    if (scale_value > 16'hFFFF)
      fail($sformatf("case %s: scale %0h out of range", name, scale_value));

    in_beats.delete();
    out_beats.delete();
    $readmemh({prefix, "_in.hex"}, in_beats, 0, in_count - 1);
    $readmemh({prefix, "_out.hex"}, out_beats, 0, out_count - 1);
    if (in_beats.num() != in_count || out_beats.num() != out_count)
      fail($sformatf("case files too short for %s: %0d of %0d input and %0d of %0d output beats",
                     name, in_beats.num(), in_count, out_beats.num(), out_count));

    // Input tlast marks the end of every pass that carries beats
    beat = 0;
    for (int pass = 0; pass < tiles * tiles; pass++) begin
      int beats;
      beats = pass_beats(positions, pass);
      for (int i = 0; i < beats; i++) begin
        if (in_beats[beat][128] != (i == beats - 1))
          fail($sformatf("case %s: input beat %0d has tlast %0b against the sequence",
                         name, beat, in_beats[beat][128]));
        beat++;
      end
    end
    if (beat != in_count)
      fail($sformatf("case %s: sequence has %0d beats, file %0d", name, beat, in_count));
    for (int i = 0; i < out_count; i++)
      if (out_beats[i][128] != (i == out_count - 1))
        fail($sformatf("case %s: output beat %0d has tlast %0b", name, i, out_beats[i][128]));
    $display("case %s: %0dx%0d, scale 0x%04h, %0d input beats, %0d output beats",
             name, frame_width, frame_height, scale_value, in_count, out_count);
  endtask

  // ==========================================================================
  // Stream agent state
  // ==========================================================================

  // Checks
  bit     checks_on;
  int     guard_edges;
  bit     input_closed;
  bit     output_closed;
  bit     busy_expected;
  bit     flush_ready_check;
  bit     out_compare;
  bit     fault_frame;

  // Input stream
  bit     in_run;
  bit     in_junk;
  bit     in_random;
  int     in_pos;
  int     in_total;
  int     in_repeat_at = -1;
  int     in_skip_at   = -1;
  int     in_gap_pct;
  int     in_long_gap_permille;
  int     in_long_gap_min = 100;
  int     in_long_gap_max = 700;
  int     in_gap_left;
  int     in_taken;
  real    first_in_time;
  bit     in_last_taken;
  logic [31:0] idle_state = 32'h1;

  // Output stream
  bit     out_random;
  bit     out_hold;
  int     out_hold_at = -1;
  bit     out_close_on_take = 1'b0;
  int     out_gap_pct;
  int     out_long_low_permille;
  int     out_long_low_min = 200;
  int     out_long_low_max = 2000;
  int     out_low_left;
  int     out_pos;
  int     out_taken;
  real    last_out_time;
  bit     hold_valid;
  logic [128:0] held_beat;

  // Port cycles of a frame: s_axis_tready 1 with no beat offered while beats
  // remain, and an output beat offered but not taken
  longint input_gap_cycles;
  longint output_hold_cycles;

  // Next values of the driven stream signals
  logic         next_tvalid = 1'b0;
  logic         next_tlast  = 1'b0;
  logic [127:0] next_tdata  = '0;
  logic         next_tready = 1'b0;

  // Progress
  bit     frame_active;
  longint last_progress;
  int     progress_limit = 40000;

  function automatic int beat_index(input int pos);
    if (in_repeat_at >= 0 && pos > in_repeat_at) return pos - 1;
    if (in_skip_at >= 0 && pos >= in_skip_at) return pos + 1;
    return pos;
  endfunction

  task automatic offer_beat();
    logic [128:0] beat;
    beat        = in_beats[beat_index(in_pos)];
    next_tvalid = 1'b1;
    next_tlast  = beat[128];
    next_tdata  = beat[127:0];
  endtask

  function automatic bit chance_pct(input int pct);
    return pct > 0 && $urandom_range(99, 0) < pct;
  endfunction

  function automatic bit chance_permille(input int permille);
    return permille > 0 && $urandom_range(999, 0) < permille;
  endfunction

  // No beat offered: s_axis_tdata and s_axis_tlast carry random values, so
  // that a beat taken with s_axis_tvalid at 0 corrupts the frame. They come
  // from a generator of their own (xorshift32), which leaves the $urandom
  // sequence of gaps, back-pressure and resets as it was; Verilator's
  // $random(seed) would reseed that sequence.
  function automatic logic [31:0] idle_random();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  task automatic offer_nothing();
    next_tvalid = 1'b0;
    next_tdata  = {idle_random(), idle_random(), idle_random(), idle_random()};
    next_tlast  = next_tdata[0] ^ next_tdata[127];
  endtask

  // ==========================================================================
  // Stream agent
  // ==========================================================================

  always @(posedge clk) begin : stream_agent
    bit           checking;
    logic [128:0] beat;
    logic [128:0] got;

    checking = checks_on && guard_edges == 0;
    if (guard_edges > 0) guard_edges--;

    // Input ready rules
    if (checking && in_last_taken && s_axis_tready)
      fail($sformatf("s_axis_tready high in the cycle after the last input beat (%0d of %0d)",
                     in_pos, in_total));
    if (checking && input_closed && s_axis_tready)
      fail("s_axis_tready high while idle, in reset or after the last beat");
    in_last_taken = 1'b0;
    if (checking && flush_ready_check && !s_axis_tready)
      fail("s_axis_tready low in the flush state");

    // Input handshake
    if (s_axis_tvalid && s_axis_tready && checking) begin
      last_progress = cycle_now();
      if (in_run && !in_junk && !in_random && in_pos < in_total) begin
        if (in_taken == 0) first_in_time = $realtime;
        in_taken++;
        in_pos++;
        if (in_pos == in_total && !fault_frame) begin
          input_closed  = 1'b1;
          in_last_taken = 1'b1;
        end
      end
    end

    // Output hold rules
    got = {m_axis_tlast, m_axis_tdata};
    if (checking && hold_valid && !m_axis_tvalid)
      fail($sformatf("m_axis_tvalid dropped while m_axis_tready was low (beat %0d)", out_pos));
    if (checking && hold_valid && m_axis_tvalid && got !== held_beat)
      fail($sformatf("output beat %0d changed while m_axis_tready was low: %h then %h",
                     out_pos, held_beat, got));
    if (checking && output_closed && m_axis_tvalid)
      fail($sformatf("output beat offered with no beat due (%0d of %0d taken): %h",
                     out_pos, out_count, got));

    // Output handshake
    if (m_axis_tvalid && m_axis_tready && checking) begin
      last_progress = cycle_now();
      out_taken++;
      if (out_compare) begin
        if (out_pos >= out_count)
          fail($sformatf("extra output beat %0d in case %s: %h", out_pos, case_name, got));
        beat = out_beats[out_pos];
        if (got !== beat)
          fail($sformatf("case %s output beat %0d: expected %h, got %h (tlast, data)",
                         case_name, out_pos, beat, got));
      end
      out_pos++;
      last_out_time = $realtime;
      if (out_compare && out_pos == out_count) begin
        output_closed = 1'b1;
        busy_expected = 1'b0;
        frame_active  = 1'b0;
      end
      if (out_pos == out_hold_at) out_hold = 1'b1;
      if (out_close_on_take) begin
        output_closed     = 1'b1;
        out_close_on_take = 1'b0;
      end
    end
    hold_valid = checking && m_axis_tvalid && !m_axis_tready;
    held_beat  = got;

    // Gaps and back-pressure seen at the ports
    if (checking && frame_active) begin
      if (s_axis_tready && !s_axis_tvalid && in_run && !in_junk && in_pos < in_total)
        input_gap_cycles++;
      if (m_axis_tvalid && !m_axis_tready) output_hold_cycles++;
    end

    // Progress watchdog
    if (checking && frame_active && cycle_now() - last_progress > progress_limit)
      fail($sformatf("no stream progress for %0d cycles (input beat %0d of %0d, output beat %0d of %0d)",
                     progress_limit, in_pos, in_total, out_pos, out_count));

    // Output ready
    if (out_random) next_tready = 1'($urandom_range(1, 0));
    else if (out_hold) next_tready = 1'b0;
    else if (out_low_left > 0) begin
      out_low_left--;
      next_tready = 1'b0;
    end
    else if (chance_permille(out_long_low_permille)) begin
      out_low_left = $urandom_range(out_long_low_max, out_long_low_min) - 1;
      next_tready = 1'b0;
    end
    else next_tready = !chance_pct(out_gap_pct);

    // Input beats
    if (in_random) begin
      next_tvalid = 1'($urandom_range(1, 0));
      next_tlast  = 1'($urandom_range(1, 0));
      next_tdata  = {$urandom, $urandom, $urandom, $urandom};
    end
    else if (s_axis_tvalid && !s_axis_tready && (in_run || in_junk)) begin
      // beat held until taken
    end
    else if (in_junk) begin
      next_tvalid = 1'b1;
      next_tlast  = 1'($urandom_range(1, 0));
      next_tdata  = {$urandom, $urandom, $urandom, $urandom};
    end
    else if (!in_run || in_pos >= in_total) offer_nothing();
    else if (in_gap_left > 0) begin
      in_gap_left--;
      offer_nothing();
    end
    else if (chance_permille(in_long_gap_permille)) begin
      in_gap_left = $urandom_range(in_long_gap_max, in_long_gap_min) - 1;
      offer_nothing();
    end
    else if (chance_pct(in_gap_pct)) offer_nothing();
    else offer_beat();
  end

  // Inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin : stream_drive
    s_axis_tvalid <= next_tvalid;
    s_axis_tlast  <= next_tlast;
    s_axis_tdata  <= next_tdata;
    m_axis_tready <= next_tready;
  end

  // ==========================================================================
  // APB reset rules and random pins
  // ==========================================================================

  bit apb_random;
  int presetn_low_edges;
  int presetn_high_edges;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
      if (checks_on && presetn_low_edges >= 4 && apb_pready)
        fail("apb_pready high while presetn is low");
    end
    else begin
      presetn_high_edges++;
      if (checks_on && presetn_low_edges >= 4 && presetn_high_edges <= 2 && apb_pready)
        fail($sformatf("apb_pready high %0d pclk edges after presetn rose", presetn_high_edges));
      if (presetn_high_edges > 2) presetn_low_edges = 0;
    end
  end

  always @(negedge pclk) begin : apb_random_pins
    if (apb_random) begin
      apb_psel    = 1'($urandom_range(1, 0));
      apb_penable = 1'($urandom_range(1, 0));
      apb_pwrite  = 1'($urandom_range(1, 0));
      apb_paddr   = 12'($urandom_range(5, 0) * 4);
      apb_pwdata  = $urandom;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Drives at once, or 1 ns later when called on a pclk edge, so a call
  // right after an edge or off the edges puts the setup phase in the
  // current cycle. Inputs never change on a sampling edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int  waits;
    bit  busy_at_setup;
    if (longint'($realtime * 1000.0) % 2500 == 0) #1.0;
    busy_at_setup = busy_expected;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > 2000) fail($sformatf("APB transfer to 0x%03h never completed", address));
      @(posedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!write && address == ADDR_STATUS && busy_at_setup && busy_expected && !read_data[0])
      fail($sformatf("STATUS read 0x%02h with BUSY low during a frame", read_data));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refused);
    logic [31:0] read_data;
    bit          error;
    apb_access(1'b1, address, data, read_data, error);
    if (error != refused)
      fail($sformatf("write 0x%08h to 0x%03h: PSLVERR %0b, expected %0b", data, address, error, refused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit refused);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error != refused)
      fail($sformatf("read of 0x%03h: PSLVERR %0b, expected %0b", address, error, refused));
    if (refused && data != 32'h0)
      fail($sformatf("refused read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[31:5] != 0) fail($sformatf("STATUS unused bits set: 0x%08h", status));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Frame control
  // ==========================================================================

  function automatic logic [31:0] frame_register(input int width, input int height);
    return {16'd0, 8'(height - 1), 8'(width - 1)};
  endfunction

  task automatic program_frame();
    apb_write(ADDR_FRAME, frame_register(frame_width, frame_height), 1'b0);
    apb_write(ADDR_SCALE, 32'(scale_value), 1'b0);
    expect_register(ADDR_FRAME, frame_register(frame_width, frame_height), "FRAME readback");
    expect_register(ADDR_SCALE, 32'(scale_value), "SCALE readback");
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
  endtask

  // Stream state for the loaded case, DMA not yet running
  task automatic arm_streams();
    in_run        = 1'b0;
    in_junk       = 1'b0;
    in_pos        = 0;
    in_taken      = 0;
    in_gap_left   = 0;
    in_total      = in_count + (in_repeat_at >= 0) - (in_skip_at >= 0);
    out_pos       = 0;
    out_low_left  = 0;
    input_gap_cycles   = 0;
    output_hold_cycles = 0;
  endtask

  task automatic start_frame();
    logic [31:0] read_data;
    bit          error;
    apb_access(1'b1, ADDR_CTRL, CTRL_START, read_data, error);
    if (error) fail($sformatf("START refused for case %s", case_name));
    input_closed  = 1'b0;
    output_closed = 1'b0;
    busy_expected = 1'b1;
    frame_active  = 1'b1;
    last_progress = cycle_now();
    in_run        = 1'b1;
  endtask

  task automatic start_refused(input string what);
    apb_write(ADDR_CTRL, CTRL_START, 1'b1);
    if (checks_on) $display("START refused as expected: %s", what);
  endtask

  // Outputs all taken, then BUSY falls with DONE set
  task automatic finish_frame();
    logic [31:0] status;
    int          polls;
    while (out_pos < out_count) begin
      read_status(status);
      if (!status[0]) fail($sformatf("STATUS 0x%02h shows the frame ended early", status));
      // A beat taken with s_axis_tvalid or s_axis_tready at 0 breaks the
      // sequence, which ends the frame in the flush state, whose open
      // s_axis_tready then takes every remaining beat. FLUSHING is read,
      // since ERROR of an earlier frame may show until START is taken.
      if (status & STATUS_FLUSHING)
        fail($sformatf("STATUS 0x%02h in case %s: flush state with no fault applied (input beat %0d of %0d, output beat %0d of %0d)",
                       status, case_name, in_pos, in_total, out_pos, out_count));
      wait_pclk(16);
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200) fail("BUSY stays high after the last output beat");
    end while (status[0]);
    if (status != STATUS_DONE)
      fail($sformatf("case %s ended with STATUS 0x%02h, expected 0x%02h", case_name, status, STATUS_DONE));
    if (in_pos != in_total)
      fail($sformatf("case %s ended with %0d of %0d input beats taken", case_name, in_pos, in_total));
    $display("case %s passed: %0d output beats checked", case_name, out_pos);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    program_frame();
    arm_streams();
    start_frame();
    finish_frame();
  endtask

  task automatic set_traffic(input int in_gap, input int in_long, input int out_gap, input int out_long);
    in_gap_pct            = in_gap;
    in_long_gap_permille  = in_long;
    out_gap_pct           = out_gap;
    out_long_low_permille = out_long;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic compute_reset_seen();
    guard_edges       = 3;
    in_run            = 1'b0;
    in_junk           = 1'b0;
    input_closed      = 1'b1;
    output_closed     = 1'b1;
    busy_expected     = 1'b0;
    frame_active      = 1'b0;
    flush_ready_check = 1'b0;
  endtask

  // Pulse from now, released off the clock edges
  task automatic pulse_reset(input bit compute, input bit apb, input real length);
    nudge();
    if (compute) begin
      rst_n = 1'b0;
      compute_reset_seen();
    end
    if (apb) presetn = 1'b0;
    #(length);
    nudge();
    if (compute) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // Accesses in the first cycle after a reset: STATUS read and the first
  // beat of the loaded case offered
  task automatic access_after_reset(output logic [31:0] status);
    if (!in_run) begin
      arm_streams();
      in_run = 1'b1;
      offer_beat();
    end
    read_status(status);
  endtask

  task automatic first_reset();
    logic [31:0] status;
    checks_on = 1'b1;
    pulse_reset(1'b1, 1'b1, 30.0);
    wait_pclk(8);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after reset", status));
    expect_register(ADDR_FRAME, 32'h0, "FRAME after reset");
    expect_register(ADDR_SCALE, 32'h0, "SCALE after reset");
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
  endtask

  // ==========================================================================
  // Flush sequence
  // ==========================================================================

  // Called after the fault or ABORT: checks the flush state and returns to idle
  task automatic check_flush(input logic [31:0] cause);
    logic [31:0] status;
    int          polls;
    int          taken_at_flush;
    int          taken_at_hold;
    bit          offered;

    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 20000) fail("FLUSHING never set");
    end while (!status[4]);
    taken_at_flush = out_taken;
    if (status != (STATUS_BUSY | STATUS_FLUSHING | cause))
      fail($sformatf("STATUS 0x%02h in the flush state, expected 0x%02h", status,
                     STATUS_BUSY | STATUS_FLUSHING | cause));

    // Input kept ready, beats discarded
    flush_ready_check = 1'b1;
    in_junk           = 1'b1;

    // A beat already offered stays until taken, and no other follows
    out_hold = 1'b1;
    wait_clk(3);
    offered       = m_axis_tvalid;
    taken_at_hold = out_taken;
    wait_clk(60);
    start_refused("flush state");
    out_hold = 1'b0;
    out_random = 1'b0;
    out_gap_pct = 0;
    out_long_low_permille = 0;
    out_low_left = 0;
    wait_clk(60);
    if (out_taken - taken_at_flush > 1)
      fail($sformatf("%0d output beats taken in the flush state", out_taken - taken_at_flush));
    if (offered && out_taken - taken_at_hold != 1)
      fail("output beat offered in the flush state was not kept until taken");
    output_closed = 1'b1;
    read_status(status);
    if (status != (STATUS_BUSY | STATUS_FLUSHING | cause))
      fail($sformatf("STATUS 0x%02h before FLUSH_DONE", status));

    // DMA stopped, then FLUSH_DONE
    in_junk = 1'b0;
    in_run  = 1'b0;
    wait_clk(4);
    flush_ready_check = 1'b0;
    apb_write(ADDR_CTRL, CTRL_FLUSH_DONE, 1'b0);
    busy_expected = 1'b0;
    frame_active  = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200) fail("BUSY stays high after FLUSH_DONE");
    end while (status[0]);
    if (status != cause) fail($sformatf("STATUS 0x%02h after the flush, expected 0x%02h", status, cause));
    input_closed = 1'b1;
    fault_frame  = 1'b0;
    out_compare  = 1'b1;
    $display("flush checked: cause 0x%02h, %0d beat held", cause, offered);
  endtask

  // Called after the fault or ABORT with an output beat held: the beat must
  // outlast FLUSH_DONE, and the engine must stay in the flush state until the
  // beat is taken
  task automatic check_held_flush(input logic [31:0] cause);
    logic [31:0]  status;
    logic [31:0]  flushing;
    logic [128:0] beat;
    int           polls;
    int           taken;

    flushing = STATUS_BUSY | STATUS_FLUSHING | cause;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 20000) fail("FLUSHING never set");
    end while (!status[4]);
    if (status != flushing)
      fail($sformatf("STATUS 0x%02h in the flush state, expected 0x%02h", status, flushing));
    if (!m_axis_tvalid || m_axis_tready)
      fail("no output beat held when the frame ended");
    beat  = {m_axis_tlast, m_axis_tdata};
    taken = out_taken;

    // Input beats discarded, then DMA stopped
    flush_ready_check = 1'b1;
    in_junk           = 1'b1;
    wait_clk(60);
    in_junk = 1'b0;
    in_run  = 1'b0;
    wait_clk(4);

    // FLUSH_DONE with the beat still held. The ready check pauses until
    // STATUS shows the flush state kept, so that a premature end of the
    // flush fails on STATUS.
    flush_ready_check = 1'b0;
    apb_write(ADDR_CTRL, CTRL_FLUSH_DONE, 1'b0);
    busy_expected = 1'b0;
    wait_clk(40);
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status != flushing)
        fail($sformatf("STATUS 0x%02h after FLUSH_DONE with output beat %0d held, expected 0x%02h",
                       status, out_pos, flushing));
    end
    flush_ready_check = 1'b1;
    start_refused("output beat held after FLUSH_DONE");
    if (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== beat || out_taken != taken)
      fail("held output beat withdrawn or changed after FLUSH_DONE");

    // Held beat taken, then idle
    flush_ready_check = 1'b0;
    frame_active      = 1'b0;
    out_close_on_take = 1'b1;
    out_hold          = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200) fail("BUSY stays high after the held output beat was taken");
    end while (status[0]);
    if (out_taken - taken != 1)
      fail($sformatf("%0d output beats taken after FLUSH_DONE, expected the held one", out_taken - taken));
    if (status != cause) fail($sformatf("STATUS 0x%02h after the flush, expected 0x%02h", status, cause));
    input_closed = 1'b1;
    fault_frame  = 1'b0;
    out_compare  = 1'b1;
    out_hold_at  = -1;
    $display("held flush checked: cause 0x%02h, output beat %0d taken after FLUSH_DONE", cause, out_pos - 1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Cycles from the first input beat to the last output beat of the last case
  task automatic report_throughput();
    real cycles;
    cycles = (last_out_time - first_in_time) / clk_period + 1.0;
    $display("FIGURE cycles %0d", longint'(cycles));
    $display("FIGURE pairs_per_cycle %0.2f", real'(positions) * real'(positions) / cycles);
  endtask

  task automatic test_workload();
    first_reset();
    set_traffic(0, 0, 0, 0);
    run_case("workload_32x32");
    report_throughput();
  endtask

  // Traffic of the full frame from plusargs, by the mechanism of the gaps
  // and stress tests: +in_gap_pct and +in_long_gap_permille give input gaps
  // (s_axis_tvalid low), +out_gap_pct and +out_long_low_permille output
  // back-pressure (m_axis_tready low). Each is 0, a continuous stream, unless
  // given.
  task automatic full_frame_traffic();
    int in_gap;
    int in_long;
    int out_gap;
    int out_long;
    in_gap   = 0;
    in_long  = 0;
    out_gap  = 0;
    out_long = 0;
    void'($value$plusargs("in_gap_pct=%d", in_gap));
    void'($value$plusargs("in_long_gap_permille=%d", in_long));
    void'($value$plusargs("out_gap_pct=%d", out_gap));
    void'($value$plusargs("out_long_low_permille=%d", out_long));
    if (in_gap < 0 || in_gap > 90 || out_gap < 0 || out_gap > 90)
      fail($sformatf("traffic: gap percentages %0d and %0d outside 0 to 90", in_gap, out_gap));
    if (in_long < 0 || in_long > 100 || out_long < 0 || out_long > 100)
      fail($sformatf("traffic: long gap rates %0d and %0d outside 0 to 100 permille", in_long, out_long));
    set_traffic(in_gap, in_long, out_gap, out_long);
    $display("traffic: input gaps %0d%%, long gaps %0d permille of %0d to %0d cycles; output ready low %0d%%, long lows %0d permille of %0d to %0d cycles",
             in_gap_pct, in_long_gap_permille, in_long_gap_min, in_long_gap_max,
             out_gap_pct, out_long_low_permille, out_long_low_min, out_long_low_max);
  endtask

  // Full field, generated by make_cases.py --full into the folder that
  // +case_dir names. It is not in the default runs, since it simulates
  // 25 million cycles.
  task automatic test_full_frame();
    first_reset();
    full_frame_traffic();
    $display("case folder %s", case_dir);
    load_case("full_160x88");
    program_frame();
    arm_streams();
    start_frame();
    fork
      while (frame_active) begin
        wait_clk(2000000);
        $display("progress: cycle %0d, input beat %0d of %0d, output beat %0d of %0d",
                 cycle_now(), in_pos, in_total, out_pos, out_count);
      end
    join_none
    finish_frame();
    report_throughput();
    $display("FIGURE input_beats %0d", in_taken);
    $display("FIGURE output_beats %0d", out_pos);
    $display("FIGURE input_gap_cycles %0d", input_gap_cycles);
    $display("FIGURE output_hold_cycles %0d", output_hold_cycles);
  endtask

  task automatic test_small();
    first_reset();
    set_traffic(0, 0, 0, 0);
    run_case("tiny_1x1");
    run_case("small_4x3");
    run_case("group_8x1");
    run_case("group1_9x1");
    set_traffic(20, 0, 20, 0);
    run_case("tiny_1x1");
    run_case("group1_9x1");
  endtask

  task automatic test_stress();
    first_reset();
    set_traffic(40, 0, 40, 2);
    run_case("small_4x3");
    run_case("group1_9x1");
    run_case("last13_21x25");
    set_traffic(10, 0, 70, 1);
    run_case("last64_24x24");
  endtask

  task automatic test_gaps();
    first_reset();
    set_traffic(5, 31, 0, 0);
    run_case("last8_40x13");
    run_case("group1_9x1");
  endtask

  task automatic test_last();
    first_reset();
    set_traffic(0, 0, 0, 0);
    run_case("last1_27x19");
    run_case("last8_40x13");
    run_case("last13_21x25");
    run_case("last64_24x24");
  endtask

  task automatic test_case1();
    first_reset();
    set_traffic(0, 0, 0, 0);
    run_case("case1_43x24");
  endtask

  // The truncated weight, then every weight of the table: a weight one off
  // changes a flow x of weights_256x2 (model/make_cases.py)
  task automatic test_trunc();
    first_reset();
    set_traffic(0, 0, 0, 0);
    run_case("trunc_256x2");
    run_case("weights_256x2");
  endtask

  // rst_n alone at a random input beat of the loaded case
  task automatic reset_compute_mid_frame(input string name);
    logic [31:0] status;
    logic [31:0] frame_value;
    int          trigger;
    load_case(name);
    program_frame();
    frame_value = frame_register(frame_width, frame_height);
    arm_streams();
    start_frame();
    trigger = $urandom_range(in_count - 1, 0);
    while (in_pos < trigger) @(posedge clk);
    #($urandom_range(3000, 0) / 1000.0);
    $display("rst_n alone at input beat %0d of %s", in_pos, name);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    access_after_reset(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after rst_n", status));
    expect_register(ADDR_FRAME, frame_value, "FRAME kept over rst_n");
    expect_register(ADDR_SCALE, 32'(scale_value), "SCALE kept over rst_n");
    wait_pclk(20);
    if (in_pos != 0) fail("input beat taken after rst_n before START");
    read_status(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after rst_n", status));
    start_frame();
    finish_frame();
  endtask

  // presetn alone at a random input beat: the frame goes on
  task automatic reset_apb_mid_frame(input string name);
    logic [31:0] status;
    int          trigger;
    load_case(name);
    program_frame();
    arm_streams();
    start_frame();
    trigger = $urandom_range(in_count - 1, 1);
    while (in_pos < trigger) @(posedge clk);
    #($urandom_range(3000, 0) / 1000.0);
    $display("presetn alone at input beat %0d of %s", in_pos, name);
    pulse_reset(1'b0, 1'b1, RESET_NS);
    access_after_reset(status);
    if (!status[0] && !(status == STATUS_DONE && out_pos == out_count))
      fail($sformatf("STATUS 0x%02h after presetn in a frame", status));
    expect_register(ADDR_FRAME, 32'h0, "FRAME after presetn");
    expect_register(ADDR_SCALE, 32'h0, "SCALE after presetn");
    finish_frame();
  endtask

  // Both at a random input beat
  task automatic reset_both_mid_frame(input string name);
    logic [31:0] status;
    int          trigger;
    load_case(name);
    program_frame();
    arm_streams();
    start_frame();
    trigger = $urandom_range(in_count - 1, 0);
    while (in_pos < trigger) @(posedge clk);
    #($urandom_range(3000, 0) / 1000.0);
    $display("both resets at input beat %0d of %s", in_pos, name);
    pulse_reset(1'b1, 1'b1, RESET_NS);
    access_after_reset(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after both resets", status));
    expect_register(ADDR_FRAME, 32'h0, "FRAME after both resets");
    expect_register(ADDR_SCALE, 32'h0, "SCALE after both resets");
    wait_pclk(20);
    if (in_pos != 0) fail("input beat taken after both resets before START");
    program_frame();
    start_frame();
    finish_frame();
  endtask

  task automatic test_reset();
    logic [31:0] status;

    // Random start state
    checks_on  = 1'b0;
    in_random  = 1'b1;
    out_random = 1'b1;
    apb_random = 1'b1;
    wait_clk($urandom_range(600, 20));
    #($urandom_range(5000, 0) / 1000.0);
    nudge();
    in_random   = 1'b0;
    out_random  = 1'b0;
    apb_random  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    set_traffic(0, 0, 0, 0);

    // Both, minimum length, from the random state
    checks_on = 1'b1;
    load_case("small_4x3");
    pulse_reset(1'b1, 1'b1, RESET_NS);
    access_after_reset(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after the first reset", status));
    expect_register(ADDR_FRAME, 32'h0, "FRAME after the first reset");
    expect_register(ADDR_SCALE, 32'h0, "SCALE after the first reset");
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    wait_pclk(20);
    if (in_pos != 0) fail("input beat taken before START");
    program_frame();
    start_frame();
    finish_frame();

    // Mid-frame, each reset kind
    set_traffic(10, 0, 10, 0);
    reset_compute_mid_frame("small_4x3");
    reset_compute_mid_frame("last8_40x13");
    reset_apb_mid_frame("group1_9x1");
    reset_apb_mid_frame("last13_21x25");
    reset_both_mid_frame("small_4x3");
    reset_both_mid_frame("last64_24x24");

    // START while the compute reset is seen
    load_case("group1_9x1");
    program_frame();
    nudge();
    rst_n = 1'b0;
    compute_reset_seen();
    wait_pclk(8);
    start_refused("compute domain in reset");
    wait_pclk(8);
    nudge();
    rst_n = 1'b1;
    wait_pclk(12);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after a refused START", status));
    arm_streams();
    start_frame();
    finish_frame();
  endtask

  // Resets swept over the clock cycles that follow a START write
  task automatic test_sweep();
    logic [31:0] status;
    int          started;
    int          idle;
    first_reset();
    set_traffic(0, 0, 0, 0);
    load_case("small_4x3");
    started = 0;
    idle    = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        bit compute;
        bit apb;
        compute = (kind != 1);
        apb     = (kind != 0);
        program_frame();
        arm_streams();
        start_frame();
        #(offset * clk_period + 0.1 + $urandom_range(900, 0) / 1000.0 * clk_period);
        if (apb && !compute) busy_expected = 1'b0;
        pulse_reset(compute, apb, RESET_NS);
        access_after_reset(status);
        if (compute) begin
          if (status != 0)
            fail($sformatf("STATUS 0x%02h after reset %0d cycles after START", status, offset));
          expect_register(ADDR_FRAME, apb ? 32'h0 : frame_register(frame_width, frame_height),
                          "FRAME after reset in the START crossing");
          wait_pclk(20);
          if (in_pos != 0) fail("input beat taken after reset in the START crossing");
          idle++;
        end
        else if (status[0]) begin
          // START had crossed: the frame must complete
          busy_expected = 1'b1;
          expect_register(ADDR_FRAME, 32'h0, "FRAME after presetn");
          finish_frame();
          started++;
        end
        else begin
          if (status != 0)
            fail($sformatf("STATUS 0x%02h after presetn %0d cycles after START", status, offset));
          wait_pclk(40);
          if (in_taken != 0 || out_pos != 0)
            fail($sformatf("frame runs while STATUS showed idle after presetn %0d cycles after START",
                           offset));
          read_status(status);
          if (status != 0) fail($sformatf("STATUS 0x%02h after presetn, idle", status));
          in_run        = 1'b0;
          input_closed  = 1'b1;
          output_closed = 1'b1;
          frame_active  = 1'b0;
          wait_clk(4);
          idle++;
        end
      end
    end
    $display("sweep: %0d frames started, %0d idle after the reset", started, idle);
    program_frame();
    arm_streams();
    start_frame();
    finish_frame();
  endtask

  task automatic test_errors();
    logic [31:0] status;
    int          trigger;
    first_reset();

    // Repeated beat
    set_traffic(20, 0, 50, 0);
    load_case("small_4x3");
    program_frame();
    in_repeat_at = $urandom_range(in_count - 2, 0);
    fault_frame  = 1'b1;
    out_compare  = 1'b0;
    arm_streams();
    $display("repeated input beat %0d", in_repeat_at);
    start_frame();
    check_flush(STATUS_ERROR);
    in_repeat_at = -1;
    run_case("small_4x3");

    // Lost beat, in a frame of two passes
    load_case("last64_24x24");
    program_frame();
    in_skip_at  = $urandom_range(in_count - 2, 0);
    fault_frame = 1'b1;
    out_compare = 1'b0;
    arm_streams();
    $display("lost input beat %0d", in_skip_at);
    start_frame();
    check_flush(STATUS_ERROR);
    in_skip_at = -1;
    run_case("group1_9x1");

    // ABORT with an output beat waiting
    set_traffic(0, 0, 0, 0);
    load_case("group1_9x1");
    program_frame();
    arm_streams();
    out_hold = 1'b1;
    start_frame();
    while (!m_axis_tvalid) @(posedge clk);
    wait_clk(30);
    input_closed = 1'b0;
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    check_flush(STATUS_ABORTED);
    run_case("group1_9x1");

    // ABORT at a random point of a longer frame
    set_traffic(10, 0, 30, 0);
    load_case("last8_40x13");
    program_frame();
    arm_streams();
    start_frame();
    trigger = $urandom_range(in_count - 100, 100);
    while (in_pos < trigger) @(posedge clk);
    #($urandom_range(3000, 0) / 1000.0);
    $display("ABORT at input beat %0d", in_pos);
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    check_flush(STATUS_ABORTED);
    run_case("small_4x3");

    // Idle: ABORT ignored, FLUSH_DONE refused
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    apb_write(ADDR_CTRL, CTRL_FLUSH_DONE, 1'b1);
    wait_pclk(20);
    read_status(status);
    if (status != STATUS_DONE) fail($sformatf("STATUS 0x%02h after ABORT while idle", status));
  endtask

  // Output beat held over ABORT or an input error, then the next frame
  task automatic test_held();
    int trigger;
    int delay;
    first_reset();
    set_traffic(0, 0, 0, 0);

    // ABORT with beat 3 held mid-frame
    load_case("held_16x8");
    program_frame();
    arm_streams();
    out_hold_at = 3;
    start_frame();
    while (!(m_axis_tvalid && out_hold)) @(posedge clk);
    wait_clk(20);
    $display("ABORT with output beat %0d of %0d held", out_pos, out_count);
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    check_held_flush(STATUS_ABORTED);
    run_case("held_8x4");

    // Input tlast error with a beat held
    load_case("trunc_256x2");
    program_frame();
    in_repeat_at = in_count - 2;
    fault_frame  = 1'b1;
    out_compare  = 1'b0;
    arm_streams();
    start_frame();

    // The output is held from two chunks (32 beats) before the faulty beat.
    // Held earlier, the full result queue stops the input short of it, and
    // held later, no result beat may be offered when it is found.
    trigger = in_repeat_at - 32;
    while (in_pos < trigger) @(posedge clk);
    out_hold = 1'b1;
    $display("repeated input beat %0d, output held from input beat %0d", in_repeat_at, in_pos);
    check_held_flush(STATUS_ERROR);
    in_repeat_at = -1;
    run_case("small_4x3");

    // ABORT with the last beat held
    load_case("held_8x4");
    program_frame();
    arm_streams();
    out_hold_at = out_count - 1;
    start_frame();
    while (!(m_axis_tvalid && out_hold)) @(posedge clk);
    wait_clk(20);
    if (!m_axis_tlast) fail("last output beat held without m_axis_tlast");
    $display("ABORT with the last output beat held");
    input_closed = 1'b0;
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    check_held_flush(STATUS_ABORTED);

    // Next frame, output DMA started late
    load_case("held_16x8");
    program_frame();
    arm_streams();
    out_hold = 1'b1;
    start_frame();
    delay = $urandom_range(400, 50);
    wait_clk(delay);
    out_hold = 1'b0;
    $display("output DMA started %0d cycles after START", delay);
    finish_frame();
  endtask

  // One refused or harmless access while a frame runs
  task automatic busy_access(input logic [31:0] frame_value);
    logic [31:0] data;
    case ($urandom_range(8, 0))
      0: begin
        apb_write(ADDR_FRAME, frame_value ^ 32'h0101, 1'b1);
        expect_register(ADDR_FRAME, frame_value, "FRAME after a refused write");
      end
      1: begin
        apb_write(ADDR_SCALE, 32'(scale_value) ^ 32'h00FF, 1'b1);
        expect_register(ADDR_SCALE, 32'(scale_value), "SCALE after a refused write");
      end
      2: apb_write(ADDR_CTRL, CTRL_START, 1'b1);
      3: apb_write(ADDR_CTRL, CTRL_START | CTRL_ABORT, 1'b1);
      4: apb_write(ADDR_CTRL, CTRL_FLUSH_DONE, 1'b1);
      5: apb_write(ADDR_CTRL, 32'h0, 1'b1);
      6: apb_read(12'h014 + 12'($urandom_range(1000, 0) * 4), data, 1'b1);
      7: expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG while busy");
      default: read_status(data);
    endcase
  endtask

  task automatic test_apb();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] frame_value;
    bit          error;
    first_reset();
    set_traffic(0, 0, 0, 0);

    // Map and refused accesses while idle
    apb_read(12'h014, data, 1'b1);
    apb_read(12'h100, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h014, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF, 1'b1);
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a refused write");
    read_status(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after a refused write", status));
    apb_write(ADDR_FRAME, 32'hA5A5_1234, 1'b0);
    expect_register(ADDR_FRAME, 32'h0000_1234, "FRAME unused bits");
    apb_write(ADDR_SCALE, 32'h5A5A_8765, 1'b0);
    expect_register(ADDR_SCALE, 32'h0000_8765, "SCALE unused bits");
    apb_access(1'b0, ADDR_CTRL, 32'h0, data, error);
    if (data != 0) fail($sformatf("CTRL reads 0x%08h", data));

    // CTRL writes with no bit or several bits
    apb_write(ADDR_CTRL, 32'h0, 1'b1);
    apb_write(ADDR_CTRL, CTRL_START | CTRL_ABORT, 1'b1);
    apb_write(ADDR_CTRL, CTRL_START | CTRL_FLUSH_DONE, 1'b1);
    apb_write(ADDR_CTRL, CTRL_ABORT | CTRL_FLUSH_DONE, 1'b1);
    apb_write(ADDR_CTRL, 32'h7, 1'b1);
    apb_write(ADDR_CTRL, 32'h8, 1'b1);
    apb_write(ADDR_CTRL, CTRL_FLUSH_DONE, 1'b1);
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    wait_pclk(20);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after refused CTRL writes", status));

    // Frame size limit
    apb_write(ADDR_FRAME, frame_register(129, 128), 1'b0);
    start_refused("129 x 128 positions");
    apb_write(ADDR_FRAME, frame_register(256, 256), 1'b0);
    start_refused("256 x 256 positions");
    apb_write(ADDR_FRAME, frame_register(127, 130), 1'b0);
    start_refused("127 x 130 positions");
    wait_pclk(20);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS 0x%02h after refused STARTs", status));

    // Largest frame starts, then ABORT
    apb_write(ADDR_FRAME, frame_register(128, 128), 1'b0);
    apb_write(ADDR_SCALE, 32'h0800, 1'b0);
    in_count = 0;
    out_count = 0;
    case_name = "128x128";
    arm_streams();
    start_frame();
    fault_frame   = 1'b1;
    out_compare   = 1'b0;
    frame_active  = 1'b0;
    output_closed = 1'b1;
    wait_pclk(4);
    read_status(status);
    apb_write(ADDR_FRAME, frame_register(4, 3), 1'b1);
    expect_register(ADDR_FRAME, frame_register(128, 128), "FRAME while busy");
    apb_write(ADDR_CTRL, CTRL_ABORT, 1'b0);
    check_flush(STATUS_ABORTED);

    // Accesses while frames run
    load_case("group1_9x1");
    program_frame();
    frame_value = frame_register(frame_width, frame_height);
    arm_streams();
    start_frame();
    repeat (8) read_status(status);
    while (out_pos < out_count) busy_access(frame_value);
    finish_frame();

    load_case("last64_24x24");
    program_frame();
    frame_value = frame_register(frame_width, frame_height);
    arm_streams();
    start_frame();
    while (out_pos < out_count) begin
      busy_access(frame_value);
      wait_pclk($urandom_range(4, 0));
    end
    finish_frame();

    // Back to back, STATUS polled without a gap
    load_case("small_4x3");
    program_frame();
    arm_streams();
    start_frame();
    while (out_pos < out_count) read_status(status);
    finish_frame();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  int    seed;
  real   watchdog_ns;
  int    watchdog_ms;


  // Each test runs in its own process, so that no single process holds the
  // code of every test
  bit test_selected;

  task automatic test_passed();
    wait_clk(20);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : run_workload
    wait (test_selected);
    if (test_name == "workload") begin
      test_workload();
      test_passed();
    end
  end

  initial begin : run_small
    wait (test_selected);
    if (test_name == "small") begin
      test_small();
      test_passed();
    end
  end

  initial begin : run_stress
    wait (test_selected);
    if (test_name == "stress") begin
      test_stress();
      test_passed();
    end
  end

  initial begin : run_gaps
    wait (test_selected);
    if (test_name == "gaps") begin
      test_gaps();
      test_passed();
    end
  end

  initial begin : run_last
    wait (test_selected);
    if (test_name == "last") begin
      test_last();
      test_passed();
    end
  end

  initial begin : run_case1
    wait (test_selected);
    if (test_name == "case1") begin
      test_case1();
      test_passed();
    end
  end

  initial begin : run_trunc
    wait (test_selected);
    if (test_name == "trunc") begin
      test_trunc();
      test_passed();
    end
  end

  initial begin : run_reset
    wait (test_selected);
    if (test_name == "reset") begin
      test_reset();
      test_passed();
    end
  end

  initial begin : run_sweep
    wait (test_selected);
    if (test_name == "sweep") begin
      test_sweep();
      test_passed();
    end
  end

  initial begin : run_errors
    wait (test_selected);
    if (test_name == "errors") begin
      test_errors();
      test_passed();
    end
  end

  initial begin : run_apb
    wait (test_selected);
    if (test_name == "apb") begin
      test_apb();
      test_passed();
    end
  end

  initial begin : run_held
    wait (test_selected);
    if (test_name == "held") begin
      test_held();
      test_passed();
    end
  end

  initial begin : run_full_frame
    wait (test_selected);
    if (test_name == "full_frame") begin
      test_full_frame();
      test_passed();
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($urandom(seed));
    idle_state  = 32'(seed) ^ 32'h9E37_79B9;
    if (idle_state == 0) idle_state = 32'h1;
    out_compare = 1'b1;

    // The full frame takes about 25 million cycles (27.8 ms), more with gaps
    // and back-pressure, for which +watchdog_ms sets a longer watchdog
    watchdog_ns = (test_name == "full_frame") ? 40.0e6 : 2.0e6;
    if (test_name == "full_frame" && $value$plusargs("watchdog_ms=%d", watchdog_ms))
      watchdog_ns = real'(watchdog_ms) * 1.0e6;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "workload", "small", "stress", "gaps", "last", "case1", "trunc",
      "reset", "sweep", "errors", "apb", "held", "full_frame": test_selected = 1'b1;
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
