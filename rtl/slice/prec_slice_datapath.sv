// ----------------------------------------------------------------------------
// prec_slice_datapath.sv    Precoding lanes and their control pipeline
// ----------------------------------------------------------------------------

module prec_slice_datapath #(
  parameter int CAL_MULTIPLIERS = prec_pkg::CAL_MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         subcarrier_valid,
  input  logic         subcarrier_phase,
  input  logic [127:0] subcarrier_layers,
  input  logic [47:0]  subcarrier_matrix,
  input  logic [1:0]   subcarrier_norm,
  input  logic         subcarrier_half,
  input  logic [8:0]   subcarrier_position,
  input  logic [7:0]   subcarrier_row,
  input  logic         subcarrier_row_read,
  input  logic         subcarrier_last,

  output logic         row_read,
  output logic [7:0]   row,
  input  logic [95:0]  weights,

  output logic [3:0]   sample_valid,
  output logic [127:0] samples,
  output logic [8:0]   sample_position,
  output logic         sample_half,
  output logic         sample_last
);

  localparam int LANES    = CAL_MULTIPLIERS;
  localparam int INTERVAL = (CAL_MULTIPLIERS == 4) ? 1 : 2;

  // Lane stages: port sum 2, normalise 3, calibrate 3. The normaliser takes
  // norm one cycle ahead of its sums.
  localparam int ROW_STAGE    = 3;
  localparam int WEIGHT_STAGE = 5;
  localparam int DEPTH        = 8;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic [DEPTH:1] valid_pipe;
  logic [DEPTH:1] phase_pipe;
  logic [DEPTH:1] half_pipe;
  logic [DEPTH:1] last_pipe;
  logic [8:0]     position_pipe [DEPTH:1];
  logic [1:0]     lane_norm;
  logic [7:0]     row_pipe      [ROW_STAGE:1];
  logic [ROW_STAGE:1] row_read_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe    <= '0;
      row_read_pipe <= '0;
    end else begin
      valid_pipe    <= {valid_pipe[DEPTH-1:1], subcarrier_valid};
      row_read_pipe <= {row_read_pipe[ROW_STAGE-1:1], subcarrier_valid & subcarrier_row_read};
    end
  end

  always_ff @(posedge clk) begin
    phase_pipe       <= {phase_pipe[DEPTH-1:1], subcarrier_phase};
    half_pipe        <= {half_pipe[DEPTH-1:1], subcarrier_half};
    last_pipe        <= {last_pipe[DEPTH-1:1], subcarrier_last};
    position_pipe[1] <= subcarrier_position;
    lane_norm        <= subcarrier_norm;
    row_pipe[1]      <= subcarrier_row;
    for (int s = 2; s <= DEPTH; s++) begin
      position_pipe[s] <= position_pipe[s-1];
    end
    for (int s = 2; s <= ROW_STAGE; s++) begin
      row_pipe[s] <= row_pipe[s-1];
    end
  end

  assign row_read = row_read_pipe[ROW_STAGE];
  assign row      = row_pipe[ROW_STAGE];

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane m serves antenna m in the first phase and antenna LANES + m in the second.
  logic [31:0] lane_result [LANES];

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic [11:0] coefficients;
    logic [23:0] weight;

    if (INTERVAL == 1) begin : g_fixed
      assign coefficients = subcarrier_matrix[12*m +: 12];
      assign weight       = weights[24*m +: 24];
    end else if (LANES + m < 4) begin : g_shared
      assign coefficients = subcarrier_phase ? subcarrier_matrix[12*(LANES+m) +: 12] : subcarrier_matrix[12*m +: 12];
      assign weight       = phase_pipe[WEIGHT_STAGE] ? weights[24*(LANES+m) +: 24] : weights[24*m +: 24];
    end else begin : g_single
      assign coefficients = subcarrier_phase ? 12'd0 : subcarrier_matrix[12*m +: 12];
      assign weight       = weights[24*m +: 24];
    end

    logic [18:0] sum_i;
    logic [18:0] sum_q;
    logic [15:0] normal_i;
    logic [15:0] normal_q;
    logic [15:0] result_i;
    logic [15:0] result_q;

    prec_slice_port_sum u_port_sum (
      .clk          (clk),
      .layers       (subcarrier_layers),
      .coefficients (coefficients),
      .sum_i        (sum_i),
      .sum_q        (sum_q)
    );

    prec_slice_normalise u_normalise (
      .clk      (clk),
      .norm     (lane_norm),
      .sum_i    (sum_i),
      .sum_q    (sum_q),
      .sample_i (normal_i),
      .sample_q (normal_q)
    );

    prec_slice_calibrate u_calibrate (
      .clk      (clk),
      .sample_i (normal_i),
      .sample_q (normal_q),
      .weight_i (weight[23:12]),
      .weight_q (weight[11:0]),
      .result_i (result_i),
      .result_q (result_q)
    );

    assign lane_result[m] = {result_i, result_q};
  end

  // ==========================================================================
  // Antenna outputs
  // ==========================================================================

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    localparam int LANE  = a % LANES;
    localparam int PHASE = a / LANES;

    assign sample_valid[a]        = valid_pipe[DEPTH] & (phase_pipe[DEPTH] == PHASE[0]);
    assign samples[32*a +: 32]    = lane_result[LANE];
  end

  assign sample_position = position_pipe[DEPTH];
  assign sample_half     = half_pipe[DEPTH];
  assign sample_last     = last_pipe[DEPTH];

endmodule
