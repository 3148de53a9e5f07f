// ----------------------------------------------------------------------------
// prec_top_regfile.sv    Control, status and calibration registers
// ----------------------------------------------------------------------------

module prec_top_regfile (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             access_write,
  input  logic [3:0]       access_index,
  input  logic [23:0]      access_wdata,
  output logic [31:0]      access_rdata,
  output logic             table_commit,

  input  logic             err_tpmi,
  input  logic             err_bins,
  input  logic             err_sop,
  input  logic             err_orphan,
  input  logic             symbol_open,
  input  logic             burst_accepted,

  output logic [1:0]       cfg_subset,
  output logic [7:0]       cfg_perm,
  output logic [7:0]       cal_row,
  output logic [3:0][23:0] cal_weight
);

  // Register map, word index
  localparam logic [3:0] INDEX_ID       = 4'd0;
  localparam logic [3:0] INDEX_CTRL     = 4'd1;
  localparam logic [3:0] INDEX_PERM     = 4'd2;
  localparam logic [3:0] INDEX_STATUS   = 4'd3;
  localparam logic [3:0] INDEX_CAL_ROW  = 4'd4;
  localparam logic [3:0] INDEX_CAL_ANT0 = 4'd5;
  localparam logic [3:0] INDEX_CAL_ANT1 = 4'd6;
  localparam logic [3:0] INDEX_CAL_ANT2 = 4'd7;
  localparam logic [3:0] INDEX_CAL_ANT3 = 4'd8;
  localparam logic [3:0] INDEX_SYMBOLS  = 4'd9;
  localparam logic [3:0] INDEX_BURSTS   = 4'd10;

  localparam logic [31:0] ID_VALUE   = 32'h5052_0100;
  localparam logic [7:0]  PERM_RESET = 8'hE4;

  logic [3:0]  status;
  logic [15:0] symbols;
  logic [15:0] bursts;
  logic [3:0]  error_event;
  logic        symbol_event;
  logic        burst_event;
  logic        weight_write;
  logic [1:0]  weight_antenna;
  logic [3:0]  status_clear;
  logic [23:0] read_weight;
  logic [31:0] weight_word;

  // Event inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_event  <= '0;
      symbol_event <= 1'b0;
      burst_event  <= 1'b0;
    end else begin
      error_event  <= {err_orphan, err_sop, err_bins, err_tpmi};
      symbol_event <= symbol_open;
      burst_event  <= burst_accepted;
    end
  end

  // Write decode
  assign weight_write   = access_write & (access_index >= INDEX_CAL_ANT0) & (access_index <= INDEX_CAL_ANT3);
  assign weight_antenna = 2'(access_index - INDEX_CAL_ANT0);
  assign table_commit   = access_write & (access_index == INDEX_CAL_ANT3);
  assign status_clear   = (access_write && (access_index == INDEX_STATUS)) ? access_wdata[3:0] : 4'b0000;

  // Control registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_subset <= 2'b00;
      cfg_perm   <= PERM_RESET;
      cal_row    <= 8'h00;
    end else if (access_write) begin
      case (access_index)
        INDEX_CTRL:    cfg_subset <= access_wdata[1:0];
        INDEX_PERM:    cfg_perm   <= access_wdata[7:0];
        INDEX_CAL_ROW: cal_row    <= access_wdata[7:0];
        default:       ;
      endcase
    end
  end

  // The write data holds HWDATA bits 27:16 above bits 11:0, which is already
  // the table word format.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cal_weight <= '0;
    end else if (weight_write) begin
      cal_weight[weight_antenna] <= access_wdata;
    end
  end

  // A new error wins over a clear in the same cycle to avoid losing it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | error_event;
    end
  end

  // Event counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      symbols <= '0;
    end else if (symbol_event) begin
      symbols <= symbols + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bursts <= '0;
    end else if (burst_event) begin
      bursts <= bursts + 16'd1;
    end
  end

  // Read multiplexer
  assign read_weight = cal_weight[weight_antenna];
  assign weight_word = {4'd0, read_weight[23:12], 4'd0, read_weight[11:0]};

  always_comb begin
    case (access_index)
      INDEX_ID:       access_rdata = ID_VALUE;
      INDEX_CTRL:     access_rdata = {30'd0, cfg_subset};
      INDEX_PERM:     access_rdata = {24'd0, cfg_perm};
      INDEX_STATUS:   access_rdata = {28'd0, status};
      INDEX_CAL_ROW:  access_rdata = {24'd0, cal_row};
      INDEX_CAL_ANT0,
      INDEX_CAL_ANT1,
      INDEX_CAL_ANT2,
      INDEX_CAL_ANT3: access_rdata = weight_word;
      INDEX_SYMBOLS:  access_rdata = {16'd0, symbols};
      INDEX_BURSTS:   access_rdata = {16'd0, bursts};
      default:        access_rdata = 32'd0;
    endcase
  end

endmodule
