// ----------------------------------------------------------------------------
// gates_prec_slice.v    Small slice netlist with two scan chains
// ----------------------------------------------------------------------------

module prec_slice (core_clk,
    core_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire data_0_0;
 wire data_0_1;
 wire data_0_1_inverted;
 wire data_0_2;
 wire data_1_0;
 wire data_1_1;
 wire next_0_1;
 wire next_0_2;
 wire next_1_1;
 wire next_1_2;

 ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk),
    .ENA(data_0_0),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L data_0_0_reg (.CLK(core_clk),
    .D(core_rst_n),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(data_0_0));
 AND2x2_ASAP7_75t_L next_0_1_and (.A(core_rst_n),
    .B(data_1_0),
    .Y(next_0_1));
 SDFHx1_ASAP7_75t_L data_0_1_reg (.CLK(core_clk),
    .D(next_0_1),
    .SE(scan_en),
    .SI(data_0_0),
    .QN(data_0_1));
 INVx1_ASAP7_75t_L data_0_1_inverter (.A(data_0_1),
    .Y(data_0_1_inverted));
 AND2x2_ASAP7_75t_L next_0_2_and (.A(core_rst_n),
    .B(data_1_1),
    .Y(next_0_2));
 SDFHx1_ASAP7_75t_L data_0_2_reg (.CLK(core_clk),
    .D(next_0_2),
    .SE(scan_en),
    .SI(data_0_1_inverted),
    .QN(data_0_2));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(data_0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L data_1_0_reg (.CLK(gated_clock),
    .D(core_rst_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(data_1_0));
 AND2x2_ASAP7_75t_L next_1_1_and (.A(core_rst_n),
    .B(data_0_0),
    .Y(next_1_1));
 SDFHx1_ASAP7_75t_L data_1_1_reg (.CLK(gated_clock),
    .D(next_1_1),
    .SE(scan_en),
    .SI(data_1_0),
    .QN(data_1_1));
 AND2x2_ASAP7_75t_L next_1_2_and (.A(core_rst_n),
    .B(data_0_1),
    .Y(next_1_2));
 SDFHx1_ASAP7_75t_L data_1_2_reg (.CLK(gated_clock),
    .D(next_1_2),
    .SE(scan_en),
    .SI(data_1_1),
    .QN(scan_out[1]));
endmodule
