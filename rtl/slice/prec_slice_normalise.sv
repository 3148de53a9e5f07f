// ----------------------------------------------------------------------------
// prec_slice_normalise.sv    Codebook normalisation, rounding and saturation
// ----------------------------------------------------------------------------

module prec_slice_normalise (
  input  logic        clk,
  input  logic [1:0]  norm,
  input  logic [18:0] sum_i,
  input  logic [18:0] sum_q,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  // K = 16384 and 8192 are single shifts. The other two are signed digits:
  //   11585 = 2^13 + 2^12 - 2^10 + 2^8 + 2^6 + 1
  //    9459 = 2^13 + 2^10 + 2^8 - 2^4 + 2^2 - 1
  // Subtracted terms are inverted, and their ones join the rounding constant.
  // norm arrives one cycle ahead of the sums, so that its decode is registered
  // once for each component to keep the fanout of the term selects down.
  logic [18:0] sums    [2];
  logic [15:0] results [2];

  assign sums[0]  = sum_i;
  assign sums[1]  = sum_q;
  assign sample_i = results[0];
  assign sample_q = results[1];

  for (genvar c = 0; c < 2; c++) begin : g_component

    // ========================================================================
    // Term selects
    // ========================================================================

    logic select_half;
    logic select_root_two;
    logic select_root_three;

    always_ff @(posedge clk) begin
      select_half       <= norm == prec_pkg::NORM_HALF;
      select_root_two   <= norm == prec_pkg::NORM_SQRT8;
      select_root_three <= norm == prec_pkg::NORM_SQRT12;
    end

    // ========================================================================
    // Shifted terms
    // ========================================================================

    logic [33:0] value;
    logic [33:0] term [6];
    logic [33:0] constant_term;

    assign value         = {{15{sums[c][18]}}, sums[c]};
    assign constant_term = {19'd0, 1'b1, 12'd0, select_root_three, select_root_two};

    always_comb begin
      term[0] = select_half ? value << 14 : value << 13;
      term[1] = 34'd0;
      term[2] = 34'd0;
      term[3] = 34'd0;
      term[4] = 34'd0;
      term[5] = 34'd0;
      if (select_root_two) begin
        term[1] = value << 12;
        term[2] = ~(value << 10);
        term[3] = value << 8;
        term[4] = value << 6;
        term[5] = value;
      end
      if (select_root_three) begin
        term[1] = value << 10;
        term[2] = value << 8;
        term[3] = ~(value << 4);
        term[4] = value << 2;
        term[5] = ~value;
      end
    end

    // ========================================================================
    // Carry-save product, then carry propagation
    // ========================================================================

    logic [33:0] product_sum;
    logic [33:0] product_carry;
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;
    logic [33:0] total;
    logic [33:15] product;

    prec_slice_compress #(
      .ROWS  (7),
      .WIDTH (34)
    ) u_compress (
      .rows  ({constant_term, term[5], term[4], term[3], term[2], term[1], term[0]}),
      .sum   (product_sum),
      .carry (product_carry)
    );

    always_ff @(posedge clk) begin
      partial_sum   <= product_sum;
      partial_carry <= product_carry;
    end

    assign total = partial_sum + partial_carry;

    always_ff @(posedge clk) begin
      product <= total[33:15];
    end

    // ========================================================================
    // Shift by 15 and saturate
    // ========================================================================

    logic overflow;

    assign overflow = (product[33:30] != 4'b0000) && (product[33:30] != 4'b1111);

    always_ff @(posedge clk) begin
      if (overflow) begin
        results[c] <= {product[33], {15{~product[33]}}};
      end else begin
        results[c] <= product[30:15];
      end
    end
  end

endmodule
