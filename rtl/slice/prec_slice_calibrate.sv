// ----------------------------------------------------------------------------
// prec_slice_calibrate.sv    Complex calibration multiplier
// ----------------------------------------------------------------------------

module prec_slice_calibrate (
  input  logic        clk,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [11:0] weight_i,
  input  logic [11:0] weight_q,
  output logic [15:0] result_i,
  output logic [15:0] result_q
);

  // Radix-4 Booth rows are sign-extended by inverting their top bit and
  // subtracting 2^(16 + 2k) for row k. Those twelve constants and the rounding
  // half are folded into one row.
  localparam logic [28:0] CONSTANT = 29'd512 - (29'd1365 << 17);

  // ==========================================================================
  // Booth digits
  // ==========================================================================

  logic [5:0] i_one;
  logic [5:0] i_two;
  logic [5:0] i_negative;
  logic [5:0] q_one;
  logic [5:0] q_two;
  logic [5:0] q_negative;

  for (genvar k = 0; k < 6; k++) begin : g_digit
    logic [2:0] i_bits;
    logic [2:0] q_bits;

    if (k == 0) begin : g_lowest
      assign i_bits = {weight_i[1:0], 1'b0};
      assign q_bits = {weight_q[1:0], 1'b0};
    end else begin : g_upper
      assign i_bits = weight_i[2*k+1 : 2*k-1];
      assign q_bits = weight_q[2*k+1 : 2*k-1];
    end

    assign i_one[k]      = i_bits[1] ^ i_bits[0];
    assign i_two[k]      = (i_bits == 3'b011) || (i_bits == 3'b100);
    assign i_negative[k] = i_bits[2];
    assign q_one[k]      = q_bits[1] ^ q_bits[0];
    assign q_two[k]      = (q_bits == 3'b011) || (q_bits == 3'b100);
    assign q_negative[k] = q_bits[2];
  end

  // ==========================================================================
  // Partial product rows
  // ==========================================================================

  // Real part: sample_i * weight_i - sample_q * weight_q
  // Imaginary part: sample_i * weight_q + sample_q * weight_i
  logic [173:0] real_first;
  logic [173:0] real_second;
  logic [173:0] imaginary_first;
  logic [173:0] imaginary_second;
  logic         real_first_last;
  logic         real_second_last;
  logic         imaginary_first_last;
  logic         imaginary_second_last;

  prec_slice_booth_rows u_real_first (
    .sample        (sample_i),
    .one           (i_one),
    .two           (i_two),
    .negative      (i_negative),
    .rows          (real_first),
    .last_negative (real_first_last)
  );

  prec_slice_booth_rows u_real_second (
    .sample        (sample_q),
    .one           (q_one),
    .two           (q_two),
    .negative      (~q_negative),
    .rows          (real_second),
    .last_negative (real_second_last)
  );

  prec_slice_booth_rows u_imaginary_first (
    .sample        (sample_i),
    .one           (q_one),
    .two           (q_two),
    .negative      (q_negative),
    .rows          (imaginary_first),
    .last_negative (imaginary_first_last)
  );

  prec_slice_booth_rows u_imaginary_second (
    .sample        (sample_q),
    .one           (i_one),
    .two           (i_two),
    .negative      (i_negative),
    .rows          (imaginary_second),
    .last_negative (imaginary_second_last)
  );

  // ==========================================================================
  // Carry-save sums
  // ==========================================================================

  // The last rows' ones sit at bit 10, in the constant row and a row of their own
  logic [14*29-1:0] real_rows;
  logic [14*29-1:0] imaginary_rows;

  assign real_rows      = {29'({real_second_last, 10'd0}), CONSTANT | 29'({real_first_last, 10'd0}), real_second, real_first};
  assign imaginary_rows = {29'({imaginary_second_last, 10'd0}), CONSTANT | 29'({imaginary_first_last, 10'd0}), imaginary_second, imaginary_first};

  logic [28:0] real_sum;
  logic [28:0] real_carry;
  logic [28:0] imaginary_sum;
  logic [28:0] imaginary_carry;

  prec_slice_compress #(
    .ROWS  (14),
    .WIDTH (29)
  ) u_real_compress (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  prec_slice_compress #(
    .ROWS  (14),
    .WIDTH (29)
  ) u_imaginary_compress (
    .rows  (imaginary_rows),
    .sum   (imaginary_sum),
    .carry (imaginary_carry)
  );

  logic [28:0] partial_real_sum;
  logic [28:0] partial_real_carry;
  logic [28:0] partial_imaginary_sum;
  logic [28:0] partial_imaginary_carry;

  always_ff @(posedge clk) begin
    partial_real_sum        <= real_sum;
    partial_real_carry      <= real_carry;
    partial_imaginary_sum   <= imaginary_sum;
    partial_imaginary_carry <= imaginary_carry;
  end

  // ==========================================================================
  // Carry propagation
  // ==========================================================================

  logic [28:0]  total_i;
  logic [28:0]  total_q;
  logic [28:10] sum_i;
  logic [28:10] sum_q;

  assign total_i = partial_real_sum + partial_real_carry;
  assign total_q = partial_imaginary_sum + partial_imaginary_carry;

  always_ff @(posedge clk) begin
    sum_i <= total_i[28:10];
    sum_q <= total_q[28:10];
  end

  // ==========================================================================
  // Shift by 10 and saturate
  // ==========================================================================

  logic overflow_i;
  logic overflow_q;

  assign overflow_i = (sum_i[28:25] != 4'b0000) && (sum_i[28:25] != 4'b1111);
  assign overflow_q = (sum_q[28:25] != 4'b0000) && (sum_q[28:25] != 4'b1111);

  always_ff @(posedge clk) begin
    if (overflow_i) begin
      result_i <= {sum_i[28], {15{~sum_i[28]}}};
    end else begin
      result_i <= sum_i[25:10];
    end
    if (overflow_q) begin
      result_q <= {sum_q[28], {15{~sum_q[28]}}};
    end else begin
      result_q <= sum_q[25:10];
    end
  end

endmodule
