// ----------------------------------------------------------------------------
// prec_top_read.sv    Read sequencer and IFFT interface
// ----------------------------------------------------------------------------

module prec_top_read (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         checks_enabled,

  input  logic         ifft_req_valid,
  output logic         ifft_req_ready,
  input  logic [1:0]   ifft_req_antenna,
  input  logic [11:0]  ifft_req_start_bin,
  output logic         ifft_valid,
  output logic [255:0] ifft_data,

  input  logic         symbol_open,
  input  logic [11:0]  symbol_start_bin,
  input  logic [12:0]  symbol_bins,
  output logic         write_half,
  output logic         write_half_free,
  output logic         burst_accepted,

  output logic         rd_valid,
  output logic [1:0]   rd_antenna,
  output logic [11:0]  rd_start_bin,
  output logic         rd_half,
  output logic [11:0]  rd_first_bin,
  input  logic [255:0] ret_data,
  input  logic [7:0]   ret_done,
  input  logic [7:0]   ret_done_half
);

  logic        symbol_ready;
  logic        read_half;
  logic [11:0] read_first_bin;
  logic [12:0] read_bins;
  logic        request_valid;
  logic [1:0]  request_antenna;
  logic        command_valid;
  logic        burst_active;
  logic [11:0] command_start_bin;
  logic [11:0] command_first_bin;
  logic [12:0] command_bins;
  logic        beat_valid;
  logic [7:0]  lane_mask;
  logic [2:0]  lane_rotation;

  // Every accepted request is one burst
  assign burst_accepted = request_valid;

  prec_top_read_halves u_halves (
    .core_clk         (core_clk),
    .rst_n            (rst_n),

    .checks_enabled   (checks_enabled),
    .symbol_open      (symbol_open),
    .symbol_start_bin (symbol_start_bin),
    .symbol_bins      (symbol_bins),
    .write_half       (write_half),
    .write_half_free  (write_half_free),
    .ret_done         (ret_done),
    .ret_done_half    (ret_done_half),
    .request_valid    (request_valid),
    .request_antenna  (request_antenna),
    .symbol_ready     (symbol_ready),
    .read_half        (read_half),
    .read_first_bin   (read_first_bin),
    .read_bins        (read_bins)
  );

  prec_top_read_request u_request (
    .core_clk           (core_clk),
    .rst_n              (rst_n),

    .checks_enabled     (checks_enabled),
    .ifft_req_valid     (ifft_req_valid),
    .ifft_req_ready     (ifft_req_ready),
    .ifft_req_antenna   (ifft_req_antenna),
    .ifft_req_start_bin (ifft_req_start_bin),
    .symbol_ready       (symbol_ready),
    .read_half          (read_half),
    .read_first_bin     (read_first_bin),
    .read_bins          (read_bins),
    .request_valid      (request_valid),
    .request_antenna    (request_antenna),
    .command_valid      (command_valid),
    .burst_active       (burst_active),
    .command_start_bin  (command_start_bin),
    .command_first_bin  (command_first_bin),
    .command_bins       (command_bins),
    .rd_valid           (rd_valid),
    .rd_antenna         (rd_antenna),
    .rd_start_bin       (rd_start_bin),
    .rd_half            (rd_half),
    .rd_first_bin       (rd_first_bin)
  );

  prec_top_read_mask u_mask (
    .core_clk          (core_clk),
    .rst_n             (rst_n),

    .command_valid     (command_valid),
    .burst_active      (burst_active),
    .command_start_bin (command_start_bin),
    .command_first_bin (command_first_bin),
    .command_bins      (command_bins),
    .beat_valid        (beat_valid),
    .lane_mask         (lane_mask),
    .lane_rotation     (lane_rotation)
  );

  prec_top_read_rotate u_rotate (
    .core_clk      (core_clk),
    .rst_n         (rst_n),

    .ret_data      (ret_data),
    .beat_valid    (beat_valid),
    .lane_mask     (lane_mask),
    .lane_rotation (lane_rotation),
    .ifft_valid    (ifft_valid),
    .ifft_data     (ifft_data)
  );

endmodule
