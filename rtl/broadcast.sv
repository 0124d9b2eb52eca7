// ============================================================================
// broadcast.sv : key read register, stall copies and group feeders
// ============================================================================

module broadcast (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              stall_request,

  // Stage 0 side signals
  input  logic              issue_bank,
  input  logic              issue_half,
  input  logic [7:0]        issue_x,
  input  logic [7:0]        issue_y,
  input  logic              issue_valid,
  input  logic              issue_first,
  input  logic [1:0]        issue_state,

  // Stage 1 macro outputs
  input  logic [3:0][255:0] read_data,

  // Top pipeline stall
  output logic              stall,

  // West group mouth (tiles 0 to 3)
  output logic              west_stall,
  output logic              west_rst_n,
  output logic [255:0]      west_data,
  output logic [7:0]        west_x,
  output logic [7:0]        west_y,
  output logic              west_valid,
  output logic              west_first,
  output logic [1:0]        west_state,

  // East group mouth (tiles 4 to 7)
  output logic              east_stall,
  output logic              east_rst_n,
  output logic [255:0]      east_data,
  output logic [7:0]        east_x,
  output logic [7:0]        east_y,
  output logic              east_valid,
  output logic              east_first,
  output logic [1:0]        east_state
);

  // --------------------------------------------------------------------------
  // Stall copies and tile resets
  // --------------------------------------------------------------------------

  // Each copy is a process of its own with keep, because synthesis
  // otherwise merges equal registers into one flop that drives both mouths.
  (* keep *)
  always_ff @(posedge clk) begin
    stall <= ~reset && stall_request;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_stall <= ~reset && stall_request;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_stall <= ~reset && stall_request;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n <= ~reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_rst_n <= ~reset;
  end

  // --------------------------------------------------------------------------
  // Stages 1 and 2 beside the macros
  // --------------------------------------------------------------------------

  logic       pipe_clk;
  logic       read_bank;
  logic       read_half;
  logic [7:0] read_x;
  logic [7:0] read_y;
  logic       read_valid;
  logic       read_first;
  logic [1:0] read_state;

  logic [255:0] key_data;
  logic [7:0]   key_x;
  logic [7:0]   key_y;
  logic         key_valid;
  logic         key_first;
  logic [1:0]   key_state;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (~stall || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Side signals wait for the read
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_first <= issue_first;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_bank  <= issue_bank;
    read_half  <= issue_half;
    read_x     <= issue_x;
    read_y     <= issue_y;
    read_state <= issue_state;
  end

  // Read register
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key_first <= 1'b0;
    end else begin
      key_valid <= read_valid;
      key_first <= read_first;
    end
  end

  always_ff @(posedge pipe_clk) begin
    key_data  <= read_data[{read_bank, read_half}];
    key_x     <= read_x;
    key_y     <= read_y;
    key_state <= read_state;
  end

  // --------------------------------------------------------------------------
  // Stage 3 feeders
  // --------------------------------------------------------------------------

  logic west_clk;
  logic east_clk;

  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (~west_stall || reset),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (~east_stall || reset),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      west_first <= 1'b0;
    end else begin
      west_valid <= key_valid;
      west_first <= key_first;
    end
  end

  always_ff @(posedge west_clk) begin
    west_data  <= key_data;
    west_x     <= key_x;
    west_y     <= key_y;
    west_state <= key_state;
  end

  always_ff @(posedge east_clk) begin
    if (reset) begin
      east_valid <= 1'b0;
      east_first <= 1'b0;
    end else begin
      east_valid <= key_valid;
      east_first <= key_first;
    end
  end

  always_ff @(posedge east_clk) begin
    east_data  <= key_data;
    east_x     <= key_x;
    east_y     <= key_y;
    east_state <= key_state;
  end

endmodule
