// ============================================================================
// sequencer.sv : frame control, key issue, readiness and stall
// ============================================================================

module sequencer
  import match_pkg::*;
#(
  localparam int LANE_BITS  = $clog2(GROUP),
  localparam int GROUP_BITS = $clog2(QUERY_BLOCK / GROUP)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Commands and configuration
  input  logic                  start_pulse,
  input  logic                  abort_pulse,
  input  logic                  flush_done_pulse,
  input  logic [7:0]            cfg_width_m1,
  input  logic [14:0]           cfg_positions,
  input  logic [15:0]           cfg_scale,
  input  logic                  input_error,
  input  logic                  frame_sent,
  input  logic                  output_offered,

  // Frame copies and control
  output logic [7:0]            frame_width_m1,
  output logic [13:0]           frame_positions_m1,
  output logic [15:0]           frame_scale,
  output logic                  frame_start,
  output logic                  frame_clear,
  output logic                  flushing,

  // Status levels
  output logic                  status_busy,
  output logic                  status_flushing,
  output logic                  status_done,
  output logic                  status_error,
  output logic                  status_aborted,

  // Stall
  input  logic                  stall,
  output logic                  stall_request,

  // Issue register (stage 0)
  output logic                  key_bank,
  output logic [8:0]            key_index,
  output logic [7:0]            key_x,
  output logic [7:0]            key_y,
  output logic                  key_valid,
  output logic                  key_first,
  output logic [1:0]            key_state,

  // Boundary and marker
  output logic                  epoch_start,
  output logic                  boundary,
  output logic                  query_go,
  output logic                  state_go,

  // Group that follows the current one
  output logic                  next_valid,
  output logic [LANE_BITS-1:0]  next_lanes_m1,
  output logic [GROUP_BITS-1:0] next_group,
  output logic                  next_fill,

  // Group whose states leave the lanes
  output logic                  drain_valid,
  output logic [LANE_BITS-1:0]  drain_lanes_m1,
  output logic [GROUP_BITS-1:0] drain_group,
  output logic                  drain_final,
  output logic                  drain_frame_last,

  // Readiness terms
  input  logic                  query_done,
  input  logic                  state_done,
  input  logic                  key_tile_done
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_RUN,
    FRAME_FLUSH
  } frame_state_t;

  frame_state_t frame_state;

  logic [4:0] flush_cycles;
  logic       flush_done_seen;
  logic       running;
  logic       advance;

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state     <= FRAME_IDLE;
      frame_start     <= 1'b0;
      status_done     <= 1'b0;
      status_error    <= 1'b0;
      status_aborted  <= 1'b0;
      flush_cycles    <= '0;
      flush_done_seen <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (frame_state)
        FRAME_IDLE: begin
          if (start_pulse) begin
            frame_state    <= FRAME_RUN;
            frame_start    <= 1'b1;
            status_done    <= 1'b0;
            status_error   <= 1'b0;
            status_aborted <= 1'b0;
          end
        end
        FRAME_RUN: begin
          if (frame_sent) begin
            frame_state <= FRAME_IDLE;
            status_done <= 1'b1;
          end else if (input_error || abort_pulse) begin
            frame_state     <= FRAME_FLUSH;
            status_error    <= input_error;
            status_aborted  <= ~input_error;
            flush_cycles    <= '0;
            flush_done_seen <= 1'b0;
          end
        end
        default: begin
          if (!flush_cycles[4]) begin
            flush_cycles <= flush_cycles + 5'd1;
          end
          if (flush_done_pulse) begin
            flush_done_seen <= 1'b1;
          end
          // The flush state ends only with no output beat offered: a beat
          // offered when the frame stopped stays until the output stream
          // takes it (AXI4-Stream), and would otherwise be taken as the
          // next frame's first beat
          if (flush_done_seen && flush_cycles[4] && !output_offered) begin
            frame_state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // Configuration copies
  always_ff @(posedge clk) begin
    if (frame_state == FRAME_IDLE && start_pulse) begin
      frame_width_m1     <= cfg_width_m1;
      frame_positions_m1 <= 14'(cfg_positions - 15'd1);
      frame_scale        <= cfg_scale;
    end
  end

  assign status_busy     = (frame_state != FRAME_IDLE);
  assign status_flushing = (frame_state == FRAME_FLUSH);
  assign flushing        = status_flushing;
  assign frame_clear     = (frame_state != FRAME_RUN) || frame_start;
  assign running         = (frame_state == FRAME_RUN) && !frame_start;
  assign advance         = ~stall;

  // --------------------------------------------------------------------------
  // Group walk
  // --------------------------------------------------------------------------

  logic                  walk_step;
  logic                  walk_valid;
  logic [4:0]            walk_tile;
  logic [GROUP_BITS-1:0] walk_group;
  logic                  walk_parity;
  logic [LANE_BITS-1:0]  walk_lanes_m1;
  logic [1:0]            walk_command;
  logic                  walk_tile_last;
  logic                  walk_frame_last;
  logic [8:0]            walk_keys_m1;

  /* verilator lint_off PINCONNECTEMPTY */
  group_walker u_walker (
    .clk          (clk),
    .reset        (reset),
    .restart      (frame_start),
    .step         (walk_step),
    .positions_m1 (frame_positions_m1),
    .valid        (walk_valid),
    .block        (),
    .tile         (walk_tile),
    .group        (walk_group),
    .parity       (walk_parity),
    .lanes_m1     (walk_lanes_m1),
    .command      (walk_command),
    .group_last   (),
    .tile_last    (walk_tile_last),
    .block_last   (),
    .frame_last   (walk_frame_last),
    .keys_m1      (walk_keys_m1),
    .next_keys_m1 ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------

  logic                  all_issued;
  logic                  marker_sent;
  logic                  ready;
  logic                  key_tile_ready;
  logic [4:0]            marker_stage;
  logic [8:0]            key_count;
  logic [7:0]            position_x;
  logic [7:0]            position_y;
  logic [7:0]            tile_start_x;
  logic [7:0]            tile_start_y;

  logic                  cur_valid;
  logic                  cur_parity;
  logic [8:0]            cur_keys_m1;
  logic [LANE_BITS-1:0]  cur_lanes_m1;
  logic [GROUP_BITS-1:0] cur_group;
  logic                  cur_tile_last;
  logic                  cur_frame_last;

  logic                  issue_key;
  logic                  issue_group;
  logic                  issue_marker;
  logic [7:0]            issue_x;
  logic [7:0]            issue_y;
  logic [7:0]            following_x;
  logic [7:0]            following_y;

  assign issue_key    = running && advance && !all_issued;
  assign issue_group  = running && advance && all_issued && ready && walk_valid;
  assign issue_marker = running && advance && all_issued && ready && !walk_valid && !marker_sent;
  assign epoch_start  = issue_group || issue_marker || frame_start;
  assign boundary     = issue_group;
  assign walk_step    = issue_group;

  // Coordinates of the key issued now
  always_comb begin
    if (!issue_group) begin
      issue_x = position_x;
      issue_y = position_y;
    end else if (walk_tile == 5'd0) begin
      issue_x = '0;
      issue_y = '0;
    end else if (walk_group == '0) begin
      issue_x = position_x;
      issue_y = position_y;
    end else begin
      issue_x = tile_start_x;
      issue_y = tile_start_y;
    end
  end

  always_comb begin
    if (issue_x == frame_width_m1) begin
      following_x = '0;
      following_y = issue_y + 8'd1;
    end else begin
      following_x = issue_x + 8'd1;
      following_y = issue_y;
    end
  end

  // --------------------------------------------------------------------------
  // Counters and descriptors
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || frame_clear) begin
      all_issued  <= 1'b1;
      marker_sent <= 1'b0;
      cur_valid   <= 1'b0;
      cur_parity  <= 1'b0;
      drain_valid <= 1'b0;
    end else if (issue_group) begin
      all_issued  <= (walk_keys_m1 == 9'd0);
      cur_valid   <= 1'b1;
      cur_parity  <= walk_parity;
      drain_valid <= cur_valid && (walk_command != STATE_KEEP);
    end else if (issue_marker) begin
      marker_sent <= 1'b1;
      cur_valid   <= 1'b0;
      drain_valid <= cur_valid;
    end else if (issue_key) begin
      all_issued <= (key_count == cur_keys_m1);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_group) begin
      key_count <= 9'd1;
    end else if (issue_key) begin
      key_count <= key_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_group || issue_key) begin
      position_x <= following_x;
      position_y <= following_y;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_group && walk_group == '0) begin
      tile_start_x <= issue_x;
      tile_start_y <= issue_y;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_group) begin
      cur_keys_m1    <= walk_keys_m1;
      cur_lanes_m1   <= walk_lanes_m1;
      cur_group      <= walk_group;
      cur_tile_last  <= walk_tile_last;
      cur_frame_last <= walk_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_group || issue_marker) begin
      drain_lanes_m1   <= cur_lanes_m1;
      drain_group      <= cur_group;
      drain_final      <= cur_tile_last;
      drain_frame_last <= cur_frame_last;
    end
  end

  assign next_valid    = walk_valid;
  assign next_lanes_m1 = walk_lanes_m1;
  assign next_group    = walk_group;
  assign next_fill     = walk_valid && (walk_command == STATE_SHADOW);

  // Advancing cycles since the marker was issued, saturating
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      marker_stage <= 5'd31;
    end else if (issue_group || issue_marker) begin
      marker_stage <= '0;
    end else if (advance && marker_stage != 5'd31) begin
      marker_stage <= marker_stage + 5'd1;
    end
  end

  // One cycle of margin past the swap stages
  assign query_go = (marker_stage > 5'(QUERY_SWAP_STAGE));
  assign state_go = (marker_stage > 5'(SUM_SWAP_STAGE));

  // --------------------------------------------------------------------------
  // Readiness and stall
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      key_tile_ready <= 1'b0;
    end else if (key_tile_done) begin
      key_tile_ready <= 1'b1;
    end else if (issue_group && walk_group == '0) begin
      key_tile_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_clear || epoch_start) begin
      ready <= 1'b0;
    end else begin
      ready <= query_done && state_done && (!walk_valid || walk_group != '0 || key_tile_ready);
    end
  end

  assign stall_request = running && all_issued && state_go && !ready && !marker_sent;

  // --------------------------------------------------------------------------
  // Issue register (stage 0)
  // --------------------------------------------------------------------------

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key_first <= 1'b0;
    end else begin
      key_valid <= issue_key || issue_group;
      key_first <= issue_group || issue_marker;
    end
  end

  always_ff @(posedge issue_clk) begin
    key_x <= issue_x;
    key_y <= issue_y;
    if (issue_group) begin
      key_bank  <= walk_parity;
      key_index <= '0;
      key_state <= walk_command;
    end else begin
      key_bank  <= cur_parity;
      key_index <= key_count;
      key_state <= STATE_EMPTY;
    end
  end

endmodule
