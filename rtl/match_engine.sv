// ============================================================================
// match_engine.sv : top level of the match engine
// ============================================================================

module match_engine
  import match_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Input stream
  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  // Output stream
  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_BITS  = $clog2(GROUP);
  localparam int GROUP_BITS = $clog2(QUERY_BLOCK / GROUP);

  // --------------------------------------------------------------------------
  // Resets, commands and status
  // --------------------------------------------------------------------------

  logic        compute_reset;
  logic        apb_reset;
  logic        compute_reset_seen;
  logic        start_toggle;
  logic        abort_toggle;
  logic        flush_toggle;
  logic        snap_start_echo;
  logic        snap_busy;
  logic        snap_flushing;
  logic        snap_done;
  logic        snap_error;
  logic        snap_aborted;
  logic        start_pulse;
  logic        abort_pulse;
  logic        flush_done_pulse;
  logic        status_busy;
  logic        status_flushing;
  logic        status_done;
  logic        status_error;
  logic        status_aborted;
  logic [7:0]  cfg_width_m1;
  logic [14:0] cfg_positions;
  logic [15:0] cfg_scale;

  clock_crossing u_clock_crossing (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .scan_mode          (scan_mode),
    .compute_reset      (compute_reset),
    .apb_reset          (apb_reset),
    .compute_reset_seen (compute_reset_seen),
    .start_toggle       (start_toggle),
    .abort_toggle       (abort_toggle),
    .flush_toggle       (flush_toggle),
    .snap_start_echo    (snap_start_echo),
    .snap_busy          (snap_busy),
    .snap_flushing      (snap_flushing),
    .snap_done          (snap_done),
    .snap_error         (snap_error),
    .snap_aborted       (snap_aborted),
    .start_pulse        (start_pulse),
    .abort_pulse        (abort_pulse),
    .flush_done_pulse   (flush_done_pulse),
    .status_busy        (status_busy),
    .status_flushing    (status_flushing),
    .status_done        (status_done),
    .status_error       (status_error),
    .status_aborted     (status_aborted)
  );

  apb_registers u_apb_registers (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .compute_reset_seen (compute_reset_seen),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .start_toggle       (start_toggle),
    .abort_toggle       (abort_toggle),
    .flush_toggle       (flush_toggle),
    .snap_start_echo    (snap_start_echo),
    .snap_busy          (snap_busy),
    .snap_flushing      (snap_flushing),
    .snap_done          (snap_done),
    .snap_error         (snap_error),
    .snap_aborted       (snap_aborted),
    .cfg_width_m1       (cfg_width_m1),
    .cfg_positions      (cfg_positions),
    .cfg_scale          (cfg_scale)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [7:0]            frame_width_m1;
  logic [13:0]           frame_positions_m1;
  logic [15:0]           frame_scale;
  logic                  frame_start;
  logic                  frame_clear;
  logic                  flushing;
  logic                  input_error;
  logic                  frame_sent;
  logic                  stall;
  logic                  stall_request;
  logic                  issue_bank;
  logic [8:0]            issue_index;
  logic [7:0]            issue_x;
  logic [7:0]            issue_y;
  logic                  issue_valid;
  logic                  issue_first;
  logic [1:0]            issue_state;
  logic                  epoch_start;
  logic                  boundary;
  logic                  query_go;
  logic                  state_go;
  logic                  next_valid;
  logic [LANE_BITS-1:0]  next_lanes_m1;
  logic [GROUP_BITS-1:0] next_group;
  logic                  next_fill;
  logic                  drain_valid;
  logic [LANE_BITS-1:0]  drain_lanes_m1;
  logic [GROUP_BITS-1:0] drain_group;
  logic                  drain_final;
  logic                  drain_frame_last;
  logic                  query_done;
  logic                  state_done;
  logic                  key_tile_done;

  sequencer u_sequencer (
    .clk                (clk),
    .reset              (compute_reset),
    .scan_en            (scan_en),
    .start_pulse        (start_pulse),
    .abort_pulse        (abort_pulse),
    .flush_done_pulse   (flush_done_pulse),
    .cfg_width_m1       (cfg_width_m1),
    .cfg_positions      (cfg_positions),
    .cfg_scale          (cfg_scale),
    .input_error        (input_error),
    .frame_sent         (frame_sent),
    .output_offered     (m_axis_tvalid),
    .frame_width_m1     (frame_width_m1),
    .frame_positions_m1 (frame_positions_m1),
    .frame_scale        (frame_scale),
    .frame_start        (frame_start),
    .frame_clear        (frame_clear),
    .flushing           (flushing),
    .status_busy        (status_busy),
    .status_flushing    (status_flushing),
    .status_done        (status_done),
    .status_error       (status_error),
    .status_aborted     (status_aborted),
    .stall              (stall),
    .stall_request      (stall_request),
    .key_bank           (issue_bank),
    .key_index          (issue_index),
    .key_x              (issue_x),
    .key_y              (issue_y),
    .key_valid          (issue_valid),
    .key_first          (issue_first),
    .key_state          (issue_state),
    .epoch_start        (epoch_start),
    .boundary           (boundary),
    .query_go           (query_go),
    .state_go           (state_go),
    .next_valid         (next_valid),
    .next_lanes_m1      (next_lanes_m1),
    .next_group         (next_group),
    .next_fill          (next_fill),
    .drain_valid        (drain_valid),
    .drain_lanes_m1     (drain_lanes_m1),
    .drain_group        (drain_group),
    .drain_final        (drain_final),
    .drain_frame_last   (drain_frame_last),
    .query_done         (query_done),
    .state_done         (state_done),
    .key_tile_done      (key_tile_done)
  );

  // --------------------------------------------------------------------------
  // Input stream and key buffer
  // --------------------------------------------------------------------------

  logic                    key_write_enable;
  logic                    key_write_bank;
  logic [8:0]              key_write_index;
  logic [255:0]            key_write_data;
  logic                    query_push;
  logic [255:0]            query_record;
  logic                    query_room;
  logic [3:0][255:0]       key_read_data;

  stream_input u_stream_input (
    .clk              (clk),
    .reset            (compute_reset),
    .frame_start      (frame_start),
    .frame_clear      (frame_clear),
    .flushing         (flushing),
    .positions_m1     (frame_positions_m1),
    .boundary         (boundary),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .input_error      (input_error),
    .key_write_enable (key_write_enable),
    .key_write_bank   (key_write_bank),
    .key_write_index  (key_write_index),
    .key_write_data   (key_write_data),
    .key_tile_done    (key_tile_done),
    .query_push       (query_push),
    .query_record     (query_record),
    .query_room       (query_room)
  );

  key_buffer u_key_buffer (
    .clk          (clk),
    .stall        (stall),
    .read_bank    (issue_bank),
    .read_index   (issue_index[7:0]),
    .write_enable (key_write_enable),
    .write_bank   (key_write_bank),
    .write_index  (key_write_index),
    .write_data   (key_write_data),
    .read_data    (key_read_data)
  );

  // --------------------------------------------------------------------------
  // Broadcast to the group mouths
  // --------------------------------------------------------------------------

  logic         west_stall;
  logic         west_rst_n;
  logic [255:0] west_data;
  logic [7:0]   west_x;
  logic [7:0]   west_y;
  logic         west_valid;
  logic         west_first;
  logic [1:0]   west_state;
  logic         east_stall;
  logic         east_rst_n;
  logic [255:0] east_data;
  logic [7:0]   east_x;
  logic [7:0]   east_y;
  logic         east_valid;
  logic         east_first;
  logic [1:0]   east_state;

  broadcast u_broadcast (
    .clk           (clk),
    .reset         (compute_reset),
    .scan_en       (scan_en),
    .stall_request (stall_request),
    .issue_bank    (issue_bank),
    .issue_half    (issue_index[8]),
    .issue_x       (issue_x),
    .issue_y       (issue_y),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_state   (issue_state),
    .read_data     (key_read_data),
    .stall         (stall),
    .west_stall    (west_stall),
    .west_rst_n    (west_rst_n),
    .west_data     (west_data),
    .west_x        (west_x),
    .west_y        (west_y),
    .west_valid    (west_valid),
    .west_first    (west_first),
    .west_state    (west_state),
    .east_stall    (east_stall),
    .east_rst_n    (east_rst_n),
    .east_data     (east_data),
    .east_x        (east_x),
    .east_y        (east_y),
    .east_valid    (east_valid),
    .east_first    (east_first),
    .east_state    (east_state)
  );

  // --------------------------------------------------------------------------
  // Loaders and state buffer
  // --------------------------------------------------------------------------

  logic [15:0]           query_data;
  logic [TILES-1:0]      query_valid;
  logic [TILES-1:0][15:0] state_out_data;
  logic [TILES-1:0]      state_out_ready;
  logic [15:0]           state_in_data;
  logic [TILES-1:0]      state_in_valid;
  logic                  buffer_enable;
  logic                  buffer_write;
  logic [8:0]            buffer_address;
  logic [127:0]          buffer_write_data;
  logic [127:0]          buffer_read_data;
  logic                  state_valid;
  logic                  state_ready;
  logic [31:0]           state_sum;
  logic [39:0]           state_sum_x;
  logic [39:0]           state_sum_y;
  logic                  state_last;

  query_loader u_query_loader (
    .clk           (clk),
    .reset         (compute_reset),
    .frame_clear   (frame_clear),
    .epoch_start   (epoch_start),
    .go            (query_go),
    .next_valid    (next_valid),
    .next_lanes_m1 (next_lanes_m1),
    .query_push    (query_push),
    .query_record  (query_record),
    .query_room    (query_room),
    .query_data    (query_data),
    .query_valid   (query_valid),
    .done          (query_done)
  );

  state_loader u_state_loader (
    .clk               (clk),
    .reset             (compute_reset),
    .frame_clear       (frame_clear),
    .epoch_start       (epoch_start),
    .go                (state_go),
    .drain_valid       (drain_valid),
    .drain_lanes_m1    (drain_lanes_m1),
    .drain_group       (drain_group),
    .drain_final       (drain_final),
    .drain_frame_last  (drain_frame_last),
    .next_fill         (next_fill),
    .next_lanes_m1     (next_lanes_m1),
    .next_group        (next_group),
    .state_out_data    (state_out_data),
    .state_out_ready   (state_out_ready),
    .state_in_data     (state_in_data),
    .state_in_valid    (state_in_valid),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .buffer_read_data  (buffer_read_data),
    .state_valid       (state_valid),
    .state_ready       (state_ready),
    .state_sum         (state_sum),
    .state_sum_x       (state_sum_x),
    .state_sum_y       (state_sum_y),
    .state_last        (state_last),
    .done              (state_done)
  );

  state_buffer u_state_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // --------------------------------------------------------------------------
  // Finisher and output stream
  // --------------------------------------------------------------------------

  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic         result_last;

  finisher u_finisher (
    .clk          (clk),
    .reset        (compute_reset),
    .clear        (flushing || frame_start),
    .frame_start  (frame_start),
    .width_m1     (frame_width_m1),
    .state_valid  (state_valid),
    .state_ready  (state_ready),
    .state_sum    (state_sum),
    .state_sum_x  (state_sum_x),
    .state_sum_y  (state_sum_y),
    .state_last   (state_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  stream_output u_stream_output (
    .clk           (clk),
    .reset         (compute_reset),
    .flush         (flushing),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .frame_sent    (frame_sent)
  );

  // --------------------------------------------------------------------------
  // Matching tiles, 0 to 3 west and 4 to 7 east
  // --------------------------------------------------------------------------

  generate
    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
      localparam bit WEST = (tile < TILES / 2);

      match_tile u_tile (
        .clk             (clk),
        .rst_n           (WEST ? west_rst_n : east_rst_n),
        .stall           (WEST ? west_stall : east_stall),
        .key_data        (WEST ? west_data : east_data),
        .key_x           (WEST ? west_x : east_x),
        .key_y           (WEST ? west_y : east_y),
        .key_valid       (WEST ? west_valid : east_valid),
        .key_first       (WEST ? west_first : east_first),
        .key_state       (WEST ? west_state : east_state),
        .query_data      (query_data),
        .query_valid     (query_valid[tile]),
        .state_in_data   (state_in_data),
        .state_in_valid  (state_in_valid[tile]),
        .state_out_data  (state_out_data[tile]),
        .state_out_ready (state_out_ready[tile]),
        .cfg_scale       (frame_scale),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TILE_CHAINS*tile +: TILE_CHAINS]),
        .scan_out        (scan_out[TILE_CHAINS*tile +: TILE_CHAINS])
      );
    end
  endgenerate

  // Top chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:TILES*TILE_CHAINS];

endmodule
