// ----------------------------------------------------------------------------
// prec_top_read_mask.sv    Zero mask and rotation select per beat
// ----------------------------------------------------------------------------

module prec_top_read_mask (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic        burst_active,
  input  logic [11:0] command_start_bin,
  input  logic [11:0] command_first_bin,
  input  logic [12:0] command_bins,

  output logic        beat_valid,
  output logic [7:0]  lane_mask,
  output logic [2:0]  lane_rotation
);

  // Lane l of a beat holds offset (r0 - first + 8b + l) mod 4096 from the
  // symbol's first bin. Because N is a multiple of four, the four lanes of
  // one group of four offsets share their result, and a beat touches at
  // most three such groups.
  logic [3:0]  start_delay;
  logic [3:0]  active_delay;
  logic [11:0] start_offset;
  logic [9:0]  group_0;
  logic [9:0]  group_1;
  logic [9:0]  group_2;
  logic [1:0]  phase;
  logic [12:0] limit;
  logic        in_range_0;
  logic        in_range_1;
  logic        in_range_2;
  logic [7:0]  lane_mask_next;

  // ==========================================================================
  // Burst start and beat alignment
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_delay  <= '0;
      active_delay <= '0;
    end else begin
      start_delay  <= {start_delay[2:0], command_valid};
      active_delay <= {active_delay[2:0], burst_active};
    end
  end

  // ==========================================================================
  // Offset of lane 0
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    start_offset <= command_start_bin - command_first_bin;
  end

  always_ff @(posedge core_clk) begin
    if (start_delay[2]) begin
      group_0 <= start_offset[11:2];
      group_1 <= start_offset[11:2] + 10'd1;
      group_2 <= start_offset[11:2] + 10'd2;
      phase   <= start_offset[1:0];
      limit   <= command_bins;
    end else begin
      group_0 <= group_0 + 10'd2;
      group_1 <= group_1 + 10'd2;
      group_2 <= group_2 + 10'd2;
    end
  end

  // ==========================================================================
  // Range test and lane select
  // ==========================================================================

  assign in_range_0 = {1'b0, group_0, 2'b00} < limit;
  assign in_range_1 = {1'b0, group_1, 2'b00} < limit;
  assign in_range_2 = {1'b0, group_2, 2'b00} < limit;

  always_comb begin
    case (phase)
      2'd0:    lane_mask_next = {{4{in_range_1}}, {4{in_range_0}}};
      2'd1:    lane_mask_next = {in_range_2, {4{in_range_1}}, {3{in_range_0}}};
      2'd2:    lane_mask_next = {{2{in_range_2}}, {4{in_range_1}}, {2{in_range_0}}};
      default: lane_mask_next = {{3{in_range_2}}, {4{in_range_1}}, in_range_0};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      lane_mask  <= '0;
    end else begin
      beat_valid <= active_delay[3];
      lane_mask  <= lane_mask_next & {8{active_delay[3]}};
    end
  end

  // ==========================================================================
  // Rotation select
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (start_delay[3]) begin
      lane_rotation <= command_start_bin[2:0];
    end
  end

endmodule
