// ----------------------------------------------------------------------------
// prec_top_mapper_symbol.sv    Symbol tracking and beat classification
// ----------------------------------------------------------------------------

module prec_top_mapper_symbol (
  input  logic         clk,
  input  logic         rst_n,

  // Beat from the pin registers
  input  logic         pin_valid,
  input  logic         pin_sop,
  input  logic [1:0]   pin_layers,
  input  logic [4:0]   pin_tpmi,
  input  logic [11:0]  pin_start_bin,
  input  logic [12:0]  pin_bins,
  input  logic [255:0] pin_data,

  // Settings sampled when a symbol opens
  input  logic [1:0]   cfg_subset,
  input  logic [7:0]   cfg_perm,
  input  logic         write_half,

  // Position of the next beat
  output logic         symbol_active,
  output logic [1:0]   symbol_layers,
  output logic [1:0]   symbol_phase,
  output logic [2:0]   symbol_rotation,
  output logic [12:0]  symbol_remaining,

  // Classified beat
  output logic         track_valid,
  output logic         track_first,
  output logic         track_short,
  output logic [1:0]   track_layers,
  output logic [1:0]   track_phase,
  output logic [2:0]   track_rotation,
  output logic [3:0]   track_count,
  output logic [12:0]  track_remaining,
  output logic [3:0]   track_started,
  output logic [255:0] track_data,

  // Symbol descriptor
  output logic         symbol_open,
  output logic [11:0]  open_start_bin,
  output logic [12:0]  open_bins,
  output logic [1:0]   open_layers,
  output logic [4:0]   open_tpmi,
  output logic [1:0]   open_subset,
  output logic [7:0]   open_perm,
  output logic         open_half,

  // Status pulses
  output logic         err_sop,
  output logic         err_orphan,
  output logic         err_bins
);

  logic        dropping;
  logic [3:0]  symbol_started;
  logic        bins_legal;
  logic        opening;
  logic        kept;
  logic [1:0]  layers;
  logic [1:0]  phase;
  logic [2:0]  rotation;
  logic [12:0] remaining;
  logic [3:0]  started;
  logic [3:0]  full_count;
  logic        last;
  logic [3:0]  count;
  logic [4:0]  started_sum;

  // Beat classification
  assign bins_legal = (pin_bins[1:0] == 2'd0) && (pin_bins != 13'd0) && (!pin_bins[12] || (pin_bins[11:0] == 12'd0));
  assign opening    = pin_valid && !symbol_active && pin_sop && bins_legal;
  assign kept       = pin_valid && (symbol_active || opening);

  assign layers    = opening ? pin_layers : symbol_layers;
  assign phase     = opening ? 2'd0 : symbol_phase;
  assign rotation  = opening ? pin_start_bin[2:0] : symbol_rotation;
  assign remaining = opening ? pin_bins : symbol_remaining;
  assign started   = opening ? 4'd0 : symbol_started;

  // Subcarriers completed by a full beat
  always_comb begin
    case (layers)
      2'd0:    full_count = 4'd8;
      2'd1:    full_count = 4'd4;
      2'd2:    full_count = (phase == 2'd0) ? 4'd2 : 4'd3;
      default: full_count = 4'd2;
    endcase
  end

  assign last        = (remaining <= {9'd0, full_count});
  assign count       = last ? remaining[3:0] : full_count;
  assign started_sum = {1'b0, started} + {1'b0, count};

  // Symbol state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_active    <= 1'b0;
      dropping         <= 1'b0;
      symbol_layers    <= 2'd0;
      symbol_phase     <= 2'd0;
      symbol_rotation  <= 3'd0;
      symbol_remaining <= 13'd0;
      symbol_started   <= 4'd0;
    end else if (pin_valid) begin
      symbol_active <= kept && !last;
      if (!symbol_active && pin_sop) begin
        dropping <= !bins_legal;
      end
      if (kept) begin
        symbol_layers    <= layers;
        symbol_phase     <= (layers == 2'd2 && phase != 2'd2) ? phase + 2'd1 : 2'd0;
        symbol_rotation  <= rotation + count[2:0];
        symbol_remaining <= remaining - {9'd0, full_count};
        symbol_started   <= (started_sum >= 5'd8) ? 4'd8 : started_sum[3:0];
      end
    end
  end

  // Classified beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= kept;
    end
  end

  always_ff @(posedge clk) begin
    if (kept) begin
      track_first     <= opening;
      track_short     <= (pin_bins == 13'd4);
      track_layers    <= layers;
      track_phase     <= phase;
      track_rotation  <= rotation;
      track_count     <= count;
      track_remaining <= remaining;
      track_started   <= started;
      track_data      <= pin_data;
    end
  end

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
    end else begin
      symbol_open <= opening;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      open_start_bin <= pin_start_bin;
      open_bins      <= pin_bins;
      open_layers    <= pin_layers;
      open_tpmi      <= pin_tpmi;
      open_subset    <= cfg_subset;
      open_perm      <= cfg_perm;
      open_half      <= write_half;
    end
  end

  // Input errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_sop    <= 1'b0;
      err_orphan <= 1'b0;
      err_bins   <= 1'b0;
    end else begin
      err_sop    <= pin_valid && symbol_active && pin_sop;
      err_orphan <= pin_valid && !symbol_active && !pin_sop && !dropping;
      err_bins   <= pin_valid && !symbol_active && pin_sop && !bins_legal;
    end
  end

endmodule
