// ----------------------------------------------------------------------------
// prec_top_read_rotate.sv    Return repeaters, rotation crossbar, IFFT output
// ----------------------------------------------------------------------------

module prec_top_read_rotate (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [255:0] ret_data,

  input  logic         beat_valid,
  input  logic [7:0]   lane_mask,
  input  logic [2:0]   lane_rotation,

  output logic         ifft_valid,
  output logic [255:0] ifft_data
);

  logic [255:0] return_data;
  logic [511:0] return_twice;
  logic [255:0] rotated;
  logic [255:0] mask_bits;
  logic [255:0] lane_data;
  logic         lane_valid;

  // ==========================================================================
  // Return repeaters
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    return_data <= ret_data;
  end

  // ==========================================================================
  // Rotation crossbar and zero mask
  // ==========================================================================

  // Lane l takes slice (r0 + l) mod 8
  assign return_twice = {return_data, return_data};
  assign rotated      = return_twice[{1'b0, lane_rotation, 5'b00000} +: 256];

  assign mask_bits = {{32{lane_mask[7]}}, {32{lane_mask[6]}}, {32{lane_mask[5]}}, {32{lane_mask[4]}},
                      {32{lane_mask[3]}}, {32{lane_mask[2]}}, {32{lane_mask[1]}}, {32{lane_mask[0]}}};

  always_ff @(posedge core_clk) begin
    lane_data <= rotated & mask_bits;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= beat_valid;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    ifft_data <= lane_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ifft_valid <= 1'b0;
    end else begin
      ifft_valid <= lane_valid;
    end
  end

endmodule
