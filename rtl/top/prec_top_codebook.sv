// ----------------------------------------------------------------------------
// prec_top_codebook.sv    Codebook decode and descriptor register
// ----------------------------------------------------------------------------

module prec_top_codebook
  import prec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Symbol descriptor
  input  logic         symbol_open,
  input  logic [11:0]  open_start_bin,
  input  logic [1:0]   open_layers,
  input  logic [4:0]   open_tpmi,
  input  logic [1:0]   open_subset,
  input  logic [7:0]   open_perm,
  input  logic         open_half,

  // Descriptor broadcast
  output logic         desc_valid,
  output logic [47:0]  desc_matrix,
  output logic [1:0]   desc_norm,
  output logic [1:0]   desc_layers,
  output logic [11:0]  desc_start_bin,
  output logic         desc_half,
  output logic [7:0]   desc_perm,

  // Status pulse
  output logic         err_tpmi
);

  // Entry codes: nonzero flag, then quarter turns
  localparam logic [2:0] Z  = 3'b000;
  localparam logic [2:0] P1 = 3'b100;
  localparam logic [2:0] PJ = 3'b101;
  localparam logic [2:0] M1 = 3'b110;
  localparam logic [2:0] MJ = 3'b111;

  logic [49:0] decoded;
  logic [47:0] entries;
  logic [4:0]  tpmi_limit;
  logic        allowed;

  // 3GPP TS 38.211 Tables 6.3.1.5-3, -5, -6 and -7, rows of W by port in reading order
  always_comb begin
    case ({open_layers, open_tpmi})
      {2'd0, 5'd0}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd1}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd2}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd3}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z,   P1, Z,  Z,  Z};
      {2'd0, 5'd4}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd5}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   M1, Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd6}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   PJ, Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd7}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   MJ, Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd0, 5'd8}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   P1, Z,  Z,  Z};
      {2'd0, 5'd9}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   M1, Z,  Z,  Z};
      {2'd0, 5'd10}:  decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   PJ, Z,  Z,  Z};
      {2'd0, 5'd11}:  decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   MJ, Z,  Z,  Z};
      {2'd0, 5'd12}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   P1, Z,  Z,  Z,   P1, Z,  Z,  Z,   P1, Z,  Z,  Z};
      {2'd0, 5'd13}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   P1, Z,  Z,  Z,   PJ, Z,  Z,  Z,   PJ, Z,  Z,  Z};
      {2'd0, 5'd14}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   P1, Z,  Z,  Z,   M1, Z,  Z,  Z,   M1, Z,  Z,  Z};
      {2'd0, 5'd15}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   P1, Z,  Z,  Z,   MJ, Z,  Z,  Z,   MJ, Z,  Z,  Z};
      {2'd0, 5'd16}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   PJ, Z,  Z,  Z,   P1, Z,  Z,  Z,   PJ, Z,  Z,  Z};
      {2'd0, 5'd17}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   PJ, Z,  Z,  Z,   PJ, Z,  Z,  Z,   M1, Z,  Z,  Z};
      {2'd0, 5'd18}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   PJ, Z,  Z,  Z,   M1, Z,  Z,  Z,   MJ, Z,  Z,  Z};
      {2'd0, 5'd19}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   PJ, Z,  Z,  Z,   MJ, Z,  Z,  Z,   P1, Z,  Z,  Z};
      {2'd0, 5'd20}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   M1, Z,  Z,  Z,   P1, Z,  Z,  Z,   M1, Z,  Z,  Z};
      {2'd0, 5'd21}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   M1, Z,  Z,  Z,   PJ, Z,  Z,  Z,   MJ, Z,  Z,  Z};
      {2'd0, 5'd22}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   M1, Z,  Z,  Z,   M1, Z,  Z,  Z,   P1, Z,  Z,  Z};
      {2'd0, 5'd23}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   M1, Z,  Z,  Z,   MJ, Z,  Z,  Z,   PJ, Z,  Z,  Z};
      {2'd0, 5'd24}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   MJ, Z,  Z,  Z,   P1, Z,  Z,  Z,   MJ, Z,  Z,  Z};
      {2'd0, 5'd25}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   MJ, Z,  Z,  Z,   PJ, Z,  Z,  Z,   P1, Z,  Z,  Z};
      {2'd0, 5'd26}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   MJ, Z,  Z,  Z,   M1, Z,  Z,  Z,   PJ, Z,  Z,  Z};
      {2'd0, 5'd27}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   MJ, Z,  Z,  Z,   MJ, Z,  Z,  Z,   M1, Z,  Z,  Z};
      {2'd1, 5'd0}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z};
      {2'd1, 5'd1}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  P1, Z,  Z,   Z,  Z,  Z,  Z};
      {2'd1, 5'd2}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  P1, Z,  Z};
      {2'd1, 5'd3}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   Z,  Z,  Z,  Z};
      {2'd1, 5'd4}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  Z,  Z,   Z,  P1, Z,  Z};
      {2'd1, 5'd5}:   decoded = {NORM_HALF,       Z,  Z,  Z,  Z,   Z,  Z,  Z,  Z,   P1, Z,  Z,  Z,   Z,  P1, Z,  Z};
      {2'd1, 5'd6}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   P1, Z,  Z,  Z,   Z,  MJ, Z,  Z};
      {2'd1, 5'd7}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   P1, Z,  Z,  Z,   Z,  PJ, Z,  Z};
      {2'd1, 5'd8}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   MJ, Z,  Z,  Z,   Z,  P1, Z,  Z};
      {2'd1, 5'd9}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   MJ, Z,  Z,  Z,   Z,  M1, Z,  Z};
      {2'd1, 5'd10}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   M1, Z,  Z,  Z,   Z,  MJ, Z,  Z};
      {2'd1, 5'd11}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   M1, Z,  Z,  Z,   Z,  PJ, Z,  Z};
      {2'd1, 5'd12}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   PJ, Z,  Z,  Z,   Z,  P1, Z,  Z};
      {2'd1, 5'd13}:  decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   PJ, Z,  Z,  Z,   Z,  M1, Z,  Z};
      {2'd1, 5'd14}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   P1, P1, Z,  Z,   P1, M1, Z,  Z,   P1, M1, Z,  Z};
      {2'd1, 5'd15}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   P1, P1, Z,  Z,   PJ, MJ, Z,  Z,   PJ, MJ, Z,  Z};
      {2'd1, 5'd16}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   PJ, PJ, Z,  Z,   P1, M1, Z,  Z,   PJ, MJ, Z,  Z};
      {2'd1, 5'd17}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   PJ, PJ, Z,  Z,   PJ, MJ, Z,  Z,   M1, P1, Z,  Z};
      {2'd1, 5'd18}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   M1, M1, Z,  Z,   P1, M1, Z,  Z,   M1, P1, Z,  Z};
      {2'd1, 5'd19}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   M1, M1, Z,  Z,   PJ, MJ, Z,  Z,   MJ, PJ, Z,  Z};
      {2'd1, 5'd20}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   MJ, MJ, Z,  Z,   P1, M1, Z,  Z,   MJ, PJ, Z,  Z};
      {2'd1, 5'd21}:  decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   MJ, MJ, Z,  Z,   PJ, MJ, Z,  Z,   P1, M1, Z,  Z};
      {2'd2, 5'd0}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   Z,  Z,  P1, Z,   Z,  Z,  Z,  Z};
      {2'd2, 5'd1}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   P1, Z,  Z,  Z,   Z,  Z,  P1, Z};
      {2'd2, 5'd2}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   M1, Z,  Z,  Z,   Z,  Z,  P1, Z};
      {2'd2, 5'd3}:   decoded = {NORM_SQRT12,     P1, P1, P1, Z,   P1, M1, P1, Z,   P1, P1, M1, Z,   P1, M1, M1, Z};
      {2'd2, 5'd4}:   decoded = {NORM_SQRT12,     P1, P1, P1, Z,   P1, M1, P1, Z,   PJ, PJ, MJ, Z,   PJ, MJ, MJ, Z};
      {2'd2, 5'd5}:   decoded = {NORM_SQRT12,     P1, P1, P1, Z,   M1, P1, M1, Z,   P1, P1, M1, Z,   M1, P1, P1, Z};
      {2'd2, 5'd6}:   decoded = {NORM_SQRT12,     P1, P1, P1, Z,   M1, P1, M1, Z,   PJ, PJ, MJ, Z,   MJ, PJ, PJ, Z};
      {2'd3, 5'd0}:   decoded = {NORM_HALF,       P1, Z,  Z,  Z,   Z,  P1, Z,  Z,   Z,  Z,  P1, Z,   Z,  Z,  Z,  P1};
      {2'd3, 5'd1}:   decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   Z,  Z,  P1, P1,  P1, M1, Z,  Z,   Z,  Z,  P1, M1};
      {2'd3, 5'd2}:   decoded = {NORM_SQRT8,      P1, P1, Z,  Z,   Z,  Z,  P1, P1,  PJ, MJ, Z,  Z,   Z,  Z,  PJ, MJ};
      {2'd3, 5'd3}:   decoded = {NORM_QUARTER,    P1, P1, P1, P1,  P1, M1, P1, M1,  P1, P1, M1, M1,  P1, M1, M1, P1};
      {2'd3, 5'd4}:   decoded = {NORM_QUARTER,    P1, P1, P1, P1,  P1, M1, P1, M1,  PJ, PJ, MJ, MJ,  PJ, MJ, MJ, PJ};
      default:        decoded = '0;
    endcase
  end

  assign entries = decoded[47:0];

  // Allowed TPMI by codebook subset, 3GPP TS 38.214 clause 6.1.1.1
  always_comb begin
    case ({open_subset, open_layers})
      4'b00_00: tpmi_limit = 5'd27;
      4'b00_01: tpmi_limit = 5'd21;
      4'b00_10: tpmi_limit = 5'd6;
      4'b00_11: tpmi_limit = 5'd4;
      4'b01_00: tpmi_limit = 5'd11;
      4'b01_01: tpmi_limit = 5'd13;
      4'b01_10: tpmi_limit = 5'd2;
      4'b01_11: tpmi_limit = 5'd2;
      4'b10_00: tpmi_limit = 5'd3;
      4'b10_01: tpmi_limit = 5'd5;
      4'b11_00: tpmi_limit = 5'd3;
      4'b11_01: tpmi_limit = 5'd5;
      default:  tpmi_limit = 5'd0;
    endcase
  end

  assign allowed = (open_tpmi <= tpmi_limit);

  // Descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      err_tpmi   <= 1'b0;
    end else begin
      desc_valid <= symbol_open;
      err_tpmi   <= symbol_open && !allowed;
    end
  end

  // Matrix entry (p, l) leaves at bits 3*(4p+l), so the reading order is reversed here
  for (genvar i = 0; i < 16; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (symbol_open) begin
        desc_matrix[3*i +: 3] <= allowed ? entries[45-3*i +: 3] : Z;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_open) begin
      desc_norm      <= decoded[49:48];
      desc_layers    <= open_layers;
      desc_start_bin <= open_start_bin;
      desc_half      <= open_half;
      desc_perm      <= open_perm;
    end
  end

endmodule
