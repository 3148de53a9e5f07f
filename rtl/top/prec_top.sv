// ----------------------------------------------------------------------------
// prec_top.sv    Layer mapper and precoder top level
// ----------------------------------------------------------------------------

module prec_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_layers,
  input  logic [4:0]   in_tpmi,
  input  logic [11:0]  in_start_bin,
  input  logic [12:0]  in_bins,

  input  logic         ifft_req_valid,
  output logic         ifft_req_ready,
  input  logic [1:0]   ifft_req_antenna,
  input  logic [11:0]  ifft_req_start_bin,
  output logic         ifft_valid,
  output logic [255:0] ifft_data,

  input  logic         fabric_clk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Top chains 16 to 19 are connected by scan insertion
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  logic         core_rst_n_sync;
  logic [3:0]   reset_pipe;
  logic         slice_rst_n;
  logic         rst_n;
  logic         checks_enabled;

  logic [1:0]   cfg_subset;
  logic [7:0]   cfg_perm;
  logic         err_tpmi;
  logic         err_bins;
  logic         err_sop;
  logic         err_orphan;
  logic         symbol_open;
  logic [11:0]  symbol_start_bin;
  logic [12:0]  symbol_bins;
  logic         write_half;
  logic         write_half_free;
  logic         burst_accepted;

  logic         desc_valid;
  logic [47:0]  desc_matrix;
  logic [1:0]   desc_norm;
  logic [1:0]   desc_layers;
  logic [11:0]  desc_start_bin;
  logic         desc_half;
  logic [7:0]   desc_perm;

  logic [7:0]   disp_valid;
  logic [7:0]   disp_sos;
  logic [7:0]   disp_eos;
  logic [7:0]   disp_empty;
  logic [255:0] disp_data;

  logic         rd_valid;
  logic [1:0]   rd_antenna;
  logic [11:0]  rd_start_bin;
  logic         rd_half;
  logic [11:0]  rd_first_bin;
  logic [255:0] ret_data;
  logic [7:0]   ret_done;
  logic [7:0]   ret_done_half;

  logic         tbl_valid;
  logic [7:0]   tbl_row;
  logic [1:0]   tbl_antenna;
  logic [23:0]  tbl_data;
  logic [7:0]   tbl_done;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  prec_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // Slices register their reset once more at the pin, so the top units take
  // one stage later and leave reset on the same edge as the slices.
  always_ff @(posedge core_clk) begin
    reset_pipe <= {reset_pipe[2:0], core_rst_n_sync};
  end

  // Release follows the pipeline, but assertion bypasses it, so that no port
  // keeps accepting transfers for the pipeline's length after the pin falls,
  // and the pipeline's unknown state after power-up never reaches a unit.
  assign slice_rst_n = reset_pipe[2] & core_rst_n_sync;
  assign rst_n       = reset_pipe[3] & core_rst_n_sync;

  // Assertions also wait for the pin, which is low from the start while the
  // synchroniser is unknown until its first edge. This feeds only assertions.
  assign checks_enabled = rst_n & core_rst_n;

  // ==========================================================================
  // Symbol input and dispatch
  // ==========================================================================

  prec_top_input u_input (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .checks_enabled   (checks_enabled),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_sop           (in_sop),
    .in_data          (in_data),
    .in_layers        (in_layers),
    .in_tpmi          (in_tpmi),
    .in_start_bin     (in_start_bin),
    .in_bins          (in_bins),
    .cfg_subset       (cfg_subset),
    .cfg_perm         (cfg_perm),
    .err_tpmi         (err_tpmi),
    .err_bins         (err_bins),
    .err_sop          (err_sop),
    .err_orphan       (err_orphan),
    .symbol_open      (symbol_open),
    .symbol_start_bin (symbol_start_bin),
    .symbol_bins      (symbol_bins),
    .write_half       (write_half),
    .write_half_free  (write_half_free),
    .desc_valid       (desc_valid),
    .desc_matrix      (desc_matrix),
    .desc_norm        (desc_norm),
    .desc_layers      (desc_layers),
    .desc_start_bin   (desc_start_bin),
    .desc_half        (desc_half),
    .desc_perm        (desc_perm),
    .disp_valid       (disp_valid),
    .disp_sos         (disp_sos),
    .disp_eos         (disp_eos),
    .disp_empty       (disp_empty),
    .disp_data        (disp_data)
  );

  // ==========================================================================
  // Read sequencer and IFFT interface
  // ==========================================================================

  prec_top_read u_read (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .checks_enabled     (checks_enabled),
    .ifft_req_valid     (ifft_req_valid),
    .ifft_req_ready     (ifft_req_ready),
    .ifft_req_antenna   (ifft_req_antenna),
    .ifft_req_start_bin (ifft_req_start_bin),
    .ifft_valid         (ifft_valid),
    .ifft_data          (ifft_data),
    .symbol_open        (symbol_open),
    .symbol_start_bin   (symbol_start_bin),
    .symbol_bins        (symbol_bins),
    .write_half         (write_half),
    .write_half_free    (write_half_free),
    .burst_accepted     (burst_accepted),
    .rd_valid           (rd_valid),
    .rd_antenna         (rd_antenna),
    .rd_start_bin       (rd_start_bin),
    .rd_half            (rd_half),
    .rd_first_bin       (rd_first_bin),
    .ret_data           (ret_data),
    .ret_done           (ret_done),
    .ret_done_half      (ret_done_half)
  );

  // ==========================================================================
  // Register port and table loader
  // ==========================================================================

  prec_top_regs u_regs (
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .cfg_subset      (cfg_subset),
    .cfg_perm        (cfg_perm),
    .err_tpmi        (err_tpmi),
    .err_bins        (err_bins),
    .err_sop         (err_sop),
    .err_orphan      (err_orphan),
    .symbol_open     (symbol_open),
    .burst_accepted  (burst_accepted),
    .tbl_valid       (tbl_valid),
    .tbl_row         (tbl_row),
    .tbl_antenna     (tbl_antenna),
    .tbl_data        (tbl_data),
    .tbl_done        (tbl_done)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  prec_slice u_slice_0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd0),
    .disp_valid     (disp_valid[0]),
    .disp_sos       (disp_sos[0]),
    .disp_eos       (disp_eos[0]),
    .disp_empty     (disp_empty[0]),
    .disp_data      (disp_data[31:0]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[31:0]),
    .ret_done       (ret_done[0]),
    .ret_done_half  (ret_done_half[0]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  prec_slice u_slice_1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd1),
    .disp_valid     (disp_valid[1]),
    .disp_sos       (disp_sos[1]),
    .disp_eos       (disp_eos[1]),
    .disp_empty     (disp_empty[1]),
    .disp_data      (disp_data[63:32]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[63:32]),
    .ret_done       (ret_done[1]),
    .ret_done_half  (ret_done_half[1]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  prec_slice u_slice_2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd2),
    .disp_valid     (disp_valid[2]),
    .disp_sos       (disp_sos[2]),
    .disp_eos       (disp_eos[2]),
    .disp_empty     (disp_empty[2]),
    .disp_data      (disp_data[95:64]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[95:64]),
    .ret_done       (ret_done[2]),
    .ret_done_half  (ret_done_half[2]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  prec_slice u_slice_3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd3),
    .disp_valid     (disp_valid[3]),
    .disp_sos       (disp_sos[3]),
    .disp_eos       (disp_eos[3]),
    .disp_empty     (disp_empty[3]),
    .disp_data      (disp_data[127:96]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[127:96]),
    .ret_done       (ret_done[3]),
    .ret_done_half  (ret_done_half[3]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  prec_slice u_slice_4 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd4),
    .disp_valid     (disp_valid[4]),
    .disp_sos       (disp_sos[4]),
    .disp_eos       (disp_eos[4]),
    .disp_empty     (disp_empty[4]),
    .disp_data      (disp_data[159:128]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[159:128]),
    .ret_done       (ret_done[4]),
    .ret_done_half  (ret_done_half[4]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  prec_slice u_slice_5 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd5),
    .disp_valid     (disp_valid[5]),
    .disp_sos       (disp_sos[5]),
    .disp_eos       (disp_eos[5]),
    .disp_empty     (disp_empty[5]),
    .disp_data      (disp_data[191:160]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[191:160]),
    .ret_done       (ret_done[5]),
    .ret_done_half  (ret_done_half[5]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  prec_slice u_slice_6 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd6),
    .disp_valid     (disp_valid[6]),
    .disp_sos       (disp_sos[6]),
    .disp_eos       (disp_eos[6]),
    .disp_empty     (disp_empty[6]),
    .disp_data      (disp_data[223:192]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[223:192]),
    .ret_done       (ret_done[6]),
    .ret_done_half  (ret_done_half[6]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  prec_slice u_slice_7 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .slice_id       (3'd7),
    .disp_valid     (disp_valid[7]),
    .disp_sos       (disp_sos[7]),
    .disp_eos       (disp_eos[7]),
    .disp_empty     (disp_empty[7]),
    .disp_data      (disp_data[255:224]),
    .desc_valid     (desc_valid),
    .desc_matrix    (desc_matrix),
    .desc_norm      (desc_norm),
    .desc_layers    (desc_layers),
    .desc_start_bin (desc_start_bin),
    .desc_half      (desc_half),
    .desc_perm      (desc_perm),
    .rd_valid       (rd_valid),
    .rd_antenna     (rd_antenna),
    .rd_start_bin   (rd_start_bin),
    .rd_half        (rd_half),
    .rd_first_bin   (rd_first_bin),
    .ret_data       (ret_data[255:224]),
    .ret_done       (ret_done[7]),
    .ret_done_half  (ret_done_half[7]),
    .tbl_valid      (tbl_valid),
    .tbl_row        (tbl_row),
    .tbl_antenna    (tbl_antenna),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  assign scan_out[19:16] = 4'b0000;

endmodule
