// ----------------------------------------------------------------------------
// prec_pkg.sv    Shared sizes and codes of the precoder
// ----------------------------------------------------------------------------

package prec_pkg;

  // Slice sizing
  localparam int CAL_MULTIPLIERS     = 2;
  localparam int SUBCARRIER_INTERVAL = (CAL_MULTIPLIERS == 4) ? 1 : 2;

  // Geometry
  localparam int SLICES      = 8;
  localparam int ANTENNAS    = 4;
  localparam int BINS        = 4096;
  localparam int BURST_BEATS = 512;

  // Slice read latency: rd_valid at the slice pin in cycle c gives the first
  // sample at the ret_data pin in cycle c + SLICE_READ_LATENCY
  localparam int SLICE_READ_LATENCY = 3;

  // Normalisation codes
  localparam logic [1:0] NORM_HALF      = 2'd0;
  localparam logic [1:0] NORM_SQRT8     = 2'd1;
  localparam logic [1:0] NORM_SQRT12    = 2'd2;
  localparam logic [1:0] NORM_QUARTER   = 2'd3;

  localparam logic [15:0] NORM_K_HALF    = 16'd16384;
  localparam logic [15:0] NORM_K_SQRT8   = 16'd11585;
  localparam logic [15:0] NORM_K_SQRT12  = 16'd9459;
  localparam logic [15:0] NORM_K_QUARTER = 16'd8192;

endpackage
