// ----------------------------------------------------------------------------
// gates_prec_top.v    Small top netlist with two slices
// ----------------------------------------------------------------------------

module prec_top (core_clk,
    core_rst_n,
    fabric_clk,
    ahb_hresetn,
    scan_en,
    scan_mode,
    scan_in,
    scan_out,
    in_ready,
    ifft_req_ready,
    ifft_valid,
    ahb_hreadyout,
    ahb_hresp);
 input core_clk;
 input core_rst_n;
 input fabric_clk;
 input ahb_hresetn;
 input scan_en;
 input scan_mode;
 input [5:0] scan_in;
 output [5:0] scan_out;
 output in_ready;
 output ifft_req_ready;
 output ifft_valid;
 output ahb_hreadyout;
 output ahb_hresp;

 wire slice_1_scan_in;
 wire in_ready_n;
 wire ifft_req_ready_n;
 wire ifft_valid_n;
 wire ahb_hreadyout_n;
 wire ahb_hresp_n;
 wire in_ready_next;
 wire ifft_req_ready_next;
 wire ifft_valid_next;
 wire ahb_hreadyout_next;
 wire ahb_hresp_next;
 wire ahb_reset;

 prec_slice u_slice_0 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 BUFx2_ASAP7_75t_L slice_1_scan_buffer (.A(scan_in[2]),
    .Y(slice_1_scan_in));
 prec_slice u_slice_1 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    slice_1_scan_in}),
    .scan_out({scan_out[3],
    scan_out[2]}));

 AND2x2_ASAP7_75t_L in_ready_and (.A(core_rst_n),
    .B(in_ready),
    .Y(in_ready_next));
 SDFHx1_ASAP7_75t_L in_ready_reg (.CLK(core_clk),
    .D(in_ready_next),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(in_ready_n));
 INVx1_ASAP7_75t_L in_ready_inverter (.A(in_ready_n),
    .Y(in_ready));
 AND2x2_ASAP7_75t_L ifft_req_ready_and (.A(core_rst_n),
    .B(ifft_req_ready),
    .Y(ifft_req_ready_next));
 SDFHx1_ASAP7_75t_L ifft_req_ready_reg (.CLK(core_clk),
    .D(ifft_req_ready_next),
    .SE(scan_en),
    .SI(in_ready_n),
    .QN(ifft_req_ready_n));
 INVx1_ASAP7_75t_L ifft_req_ready_inverter (.A(ifft_req_ready_n),
    .Y(ifft_req_ready));
 AND2x2_ASAP7_75t_L ifft_valid_and (.A(core_rst_n),
    .B(ifft_valid),
    .Y(ifft_valid_next));
 SDFHx1_ASAP7_75t_L ifft_valid_reg (.CLK(core_clk),
    .D(ifft_valid_next),
    .SE(scan_en),
    .SI(ifft_req_ready),
    .QN(ifft_valid_n));
 INVx1_ASAP7_75t_L ifft_valid_inverter (.A(ifft_valid_n),
    .Y(ifft_valid));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(ifft_valid_n),
    .Y(scan_out[4]));

 INVx1_ASAP7_75t_L ahb_reset_inverter (.A(ahb_hresetn),
    .Y(ahb_reset));
 OR2x2_ASAP7_75t_L ahb_hreadyout_or (.A(ahb_reset),
    .B(ahb_hreadyout),
    .Y(ahb_hreadyout_next));
 SDFHx1_ASAP7_75t_L ahb_hreadyout_reg (.CLK(fabric_clk),
    .D(ahb_hreadyout_next),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(ahb_hreadyout_n));
 INVx1_ASAP7_75t_L ahb_hreadyout_inverter (.A(ahb_hreadyout_n),
    .Y(ahb_hreadyout));
 AND2x2_ASAP7_75t_L ahb_hresp_and (.A(ahb_hresetn),
    .B(ahb_hresp),
    .Y(ahb_hresp_next));
 SDFHx1_ASAP7_75t_L ahb_hresp_reg (.CLK(fabric_clk),
    .D(ahb_hresp_next),
    .SE(scan_en),
    .SI(ahb_hreadyout),
    .QN(ahb_hresp_n));
 INVx1_ASAP7_75t_L ahb_hresp_inverter (.A(ahb_hresp_n),
    .Y(ahb_hresp));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(ahb_hresp_n),
    .Y(scan_out[5]));
endmodule
