// ----------------------------------------------------------------------------
// prec_slice.sv    Precoder slice with antenna buffers and calibration table
// ----------------------------------------------------------------------------

module prec_slice #(
  parameter int CAL_MULTIPLIERS = prec_pkg::CAL_MULTIPLIERS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_id,

  input  logic         disp_valid,
  input  logic         disp_sos,
  input  logic         disp_eos,
  input  logic         disp_empty,
  input  logic [31:0]  disp_data,

  input  logic         desc_valid,
  input  logic [47:0]  desc_matrix,
  input  logic [1:0]   desc_norm,
  input  logic [1:0]   desc_layers,
  input  logic [11:0]  desc_start_bin,
  input  logic         desc_half,
  input  logic [7:0]   desc_perm,

  input  logic         rd_valid,
  input  logic [1:0]   rd_antenna,
  input  logic [11:0]  rd_start_bin,
  input  logic         rd_half,
  input  logic [11:0]  rd_first_bin,

  output logic [31:0]  ret_data,
  output logic         ret_done,
  output logic         ret_done_half,

  input  logic         tbl_valid,
  input  logic [7:0]   tbl_row,
  input  logic [1:0]   tbl_antenna,
  input  logic [23:0]  tbl_data,
  output logic         tbl_done,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // ==========================================================================
  // Reset and slice number
  // ==========================================================================

  logic       rst_n;
  logic [2:0] slice_number;

  always_ff @(posedge core_clk) begin
    rst_n        <= core_rst_n;
    slice_number <= slice_id;
  end

  // Chains are stitched by the flow. scan_en goes to the clock gates without a
  // pin register, because such a register would itself sit in a chain.
  assign scan_out = 2'b00;

  // ==========================================================================
  // Input and precoding
  // ==========================================================================

  logic         subcarrier_valid;
  logic         subcarrier_phase;
  logic [127:0] subcarrier_layers;
  logic [47:0]  subcarrier_matrix;
  logic [1:0]   subcarrier_norm;
  logic         subcarrier_half;
  logic [8:0]   subcarrier_position;
  logic [7:0]   subcarrier_row;
  logic         subcarrier_row_read;
  logic         subcarrier_last;
  logic         symbol_end;
  logic         symbol_end_half;
  logic         symbol_end_empty;

  prec_slice_input #(
    .CAL_MULTIPLIERS (CAL_MULTIPLIERS)
  ) u_input (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slice_id            (slice_number),
    .disp_valid          (disp_valid),
    .disp_sos            (disp_sos),
    .disp_eos            (disp_eos),
    .disp_empty          (disp_empty),
    .disp_data           (disp_data),
    .desc_valid          (desc_valid),
    .desc_matrix         (desc_matrix),
    .desc_norm           (desc_norm),
    .desc_layers         (desc_layers),
    .desc_start_bin      (desc_start_bin),
    .desc_half           (desc_half),
    .desc_perm           (desc_perm),
    .subcarrier_valid    (subcarrier_valid),
    .subcarrier_phase    (subcarrier_phase),
    .subcarrier_layers   (subcarrier_layers),
    .subcarrier_matrix   (subcarrier_matrix),
    .subcarrier_norm     (subcarrier_norm),
    .subcarrier_half     (subcarrier_half),
    .subcarrier_position (subcarrier_position),
    .subcarrier_row      (subcarrier_row),
    .subcarrier_row_read (subcarrier_row_read),
    .subcarrier_last     (subcarrier_last),
    .symbol_end          (symbol_end),
    .symbol_end_half     (symbol_end_half),
    .symbol_end_empty    (symbol_end_empty)
  );

  logic         row_read;
  logic [7:0]   row;
  logic [95:0]  weights;
  logic [3:0]   sample_valid;
  logic [127:0] samples;
  logic [8:0]   sample_position;
  logic         sample_half;
  logic         sample_last;

  prec_slice_datapath #(
    .CAL_MULTIPLIERS (CAL_MULTIPLIERS)
  ) u_datapath (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .subcarrier_valid    (subcarrier_valid),
    .subcarrier_phase    (subcarrier_phase),
    .subcarrier_layers   (subcarrier_layers),
    .subcarrier_matrix   (subcarrier_matrix),
    .subcarrier_norm     (subcarrier_norm),
    .subcarrier_half     (subcarrier_half),
    .subcarrier_position (subcarrier_position),
    .subcarrier_row      (subcarrier_row),
    .subcarrier_row_read (subcarrier_row_read),
    .subcarrier_last     (subcarrier_last),
    .row_read            (row_read),
    .row                 (row),
    .weights             (weights),
    .sample_valid        (sample_valid),
    .samples             (samples),
    .sample_position     (sample_position),
    .sample_half         (sample_half),
    .sample_last         (sample_last)
  );

  prec_slice_table u_table (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tbl_valid   (tbl_valid),
    .tbl_row     (tbl_row),
    .tbl_antenna (tbl_antenna),
    .tbl_data    (tbl_data),
    .tbl_done    (tbl_done),
    .row_read    (row_read),
    .row         (row),
    .weights     (weights)
  );

  // ==========================================================================
  // Antenna buffers
  // ==========================================================================

  logic [3:0]   read_request;
  logic [7:0]   read_address;
  logic [511:0] read_data;
  logic [3:0]   last_written;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    prec_slice_antenna u_antenna (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sample_valid    (sample_valid[a]),
      .sample          (samples[32*a +: 32]),
      .sample_position (sample_position),
      .sample_half     (sample_half),
      .sample_last     (sample_last),
      .read_request    (read_request[a]),
      .read_address    (read_address),
      .read_data       (read_data[128*a +: 128]),
      .last_written    (last_written[a])
    );
  end

  // ==========================================================================
  // Read-out and done
  // ==========================================================================

  prec_slice_read u_read (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_number),
    .rd_valid     (rd_valid),
    .rd_antenna   (rd_antenna),
    .rd_start_bin (rd_start_bin),
    .rd_half      (rd_half),
    .rd_first_bin (rd_first_bin),
    .read_request (read_request),
    .read_address (read_address),
    .read_data    (read_data),
    .ret_data     (ret_data)
  );

  prec_slice_done u_done (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .symbol_end       (symbol_end),
    .symbol_end_half  (symbol_end_half),
    .symbol_end_empty (symbol_end_empty),
    .last_written     (last_written),
    .ret_done         (ret_done),
    .ret_done_half    (ret_done_half)
  );

endmodule
