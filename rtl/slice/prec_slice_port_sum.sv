// ----------------------------------------------------------------------------
// prec_slice_port_sum.sv    Codebook row times layer symbols
// ----------------------------------------------------------------------------

module prec_slice_port_sum (
  input  logic               clk,
  input  logic [127:0]       layers,
  input  logic [11:0]        coefficients,
  output logic signed [18:0] sum_i,
  output logic signed [18:0] sum_q
);

  // ==========================================================================
  // Rotation by j^q
  // ==========================================================================

  // Negation is done by inversion, and the missing ones are added as carries.
  logic [15:0] rotated_i [4];
  logic [15:0] rotated_q [4];
  logic [3:0]  carry_i;
  logic [3:0]  carry_q;

  for (genvar l = 0; l < 4; l++) begin : g_rotate
    logic [15:0] layer_i;
    logic [15:0] layer_q;
    logic        nonzero;
    logic [1:0]  quarter;

    assign layer_i = layers[32*l+16 +: 16];
    assign layer_q = layers[32*l +: 16];
    assign nonzero = coefficients[3*l+2];
    assign quarter = coefficients[3*l +: 2];

    always_comb begin
      case (quarter)
        2'd0: begin
          rotated_i[l] = layer_i;
          rotated_q[l] = layer_q;
        end
        2'd1: begin
          rotated_i[l] = ~layer_q;
          rotated_q[l] = layer_i;
        end
        2'd2: begin
          rotated_i[l] = ~layer_i;
          rotated_q[l] = ~layer_q;
        end
        default: begin
          rotated_i[l] = layer_q;
          rotated_q[l] = ~layer_i;
        end
      endcase
      if (!nonzero) begin
        rotated_i[l] = 16'd0;
        rotated_q[l] = 16'd0;
      end
    end

    assign carry_i[l] = nonzero & (quarter == 2'd1 || quarter == 2'd2);
    assign carry_q[l] = nonzero & (quarter == 2'd2 || quarter == 2'd3);
  end

  // ==========================================================================
  // Pair sums
  // ==========================================================================

  logic [17:0] pair_i [2];
  logic [17:0] pair_q [2];

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic [17:0] first_i;
    logic [17:0] second_i;
    logic [17:0] first_q;
    logic [17:0] second_q;
    logic [17:0] carries_i;
    logic [17:0] carries_q;

    assign first_i   = {{2{rotated_i[2*k][15]}}, rotated_i[2*k]};
    assign second_i  = {{2{rotated_i[2*k+1][15]}}, rotated_i[2*k+1]};
    assign first_q   = {{2{rotated_q[2*k][15]}}, rotated_q[2*k]};
    assign second_q  = {{2{rotated_q[2*k+1][15]}}, rotated_q[2*k+1]};
    assign carries_i = {16'd0, carry_i[2*k] & carry_i[2*k+1], carry_i[2*k] ^ carry_i[2*k+1]};
    assign carries_q = {16'd0, carry_q[2*k] & carry_q[2*k+1], carry_q[2*k] ^ carry_q[2*k+1]};

    always_ff @(posedge clk) begin
      pair_i[k] <= first_i + second_i + carries_i;
      pair_q[k] <= first_q + second_q + carries_q;
    end
  end

  // ==========================================================================
  // Port sum
  // ==========================================================================

  always_ff @(posedge clk) begin
    sum_i <= $signed({pair_i[0][17], pair_i[0]}) + $signed({pair_i[1][17], pair_i[1]});
    sum_q <= $signed({pair_q[0][17], pair_q[0]}) + $signed({pair_q[1][17], pair_q[1]});
  end

endmodule
