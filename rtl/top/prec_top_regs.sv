// ----------------------------------------------------------------------------
// prec_top_regs.sv    AHB-Lite register port and table loader
// ----------------------------------------------------------------------------

module prec_top_regs (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        core_rst_n_sync,

  input  logic                        fabric_clk,
  input  logic                        ahb_hresetn,
  input  logic                        ahb_hsel,
  input  logic [15:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every access is taken as a single word without protection checks, so
  // HBURST and HPROT are not read.
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  output logic [1:0]                  cfg_subset,
  output logic [7:0]                  cfg_perm,
  input  logic                        err_tpmi,
  input  logic                        err_bins,
  input  logic                        err_sop,
  input  logic                        err_orphan,
  input  logic                        symbol_open,
  input  logic                        burst_accepted,

  output logic                        tbl_valid,
  output logic [7:0]                  tbl_row,
  output logic [1:0]                  tbl_antenna,
  output logic [23:0]                 tbl_data,
  input  logic [prec_pkg::SLICES-1:0] tbl_done
);

  logic             fabric_rst_n;
  logic             req;
  logic [3:0]       req_index;
  logic             req_write;
  logic [23:0]      req_wdata;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic             access_write;
  logic [3:0]       access_index;
  logic [23:0]      access_wdata;
  logic [31:0]      access_rdata;
  logic             table_commit;
  logic             table_busy;
  logic [7:0]       cal_row;
  logic [3:0][23:0] cal_weight;

  // Fabric domain
  prec_top_ahb u_ahb (
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .core_rst_n_sync (core_rst_n_sync),
    .fabric_rst_n    (fabric_rst_n),
    .req             (req),
    .req_index       (req_index),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata)
  );

  // Core domain
  prec_top_ahb_core u_ahb_core (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .fabric_rst_n (fabric_rst_n),
    .req          (req),
    .req_index    (req_index),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .table_commit (table_commit),
    .table_busy   (table_busy)
  );

  prec_top_regfile u_regfile (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .table_commit   (table_commit),
    .err_tpmi       (err_tpmi),
    .err_bins       (err_bins),
    .err_sop        (err_sop),
    .err_orphan     (err_orphan),
    .symbol_open    (symbol_open),
    .burst_accepted (burst_accepted),
    .cfg_subset     (cfg_subset),
    .cfg_perm       (cfg_perm),
    .cal_row        (cal_row),
    .cal_weight     (cal_weight)
  );

  prec_top_table u_table (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .table_commit (table_commit),
    .cal_row      (cal_row),
    .cal_weight   (cal_weight),
    .table_busy   (table_busy),
    .tbl_valid    (tbl_valid),
    .tbl_row      (tbl_row),
    .tbl_antenna  (tbl_antenna),
    .tbl_data     (tbl_data),
    .tbl_done     (tbl_done)
  );

endmodule
