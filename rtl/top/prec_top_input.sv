// ----------------------------------------------------------------------------
// prec_top_input.sv    Symbol input, layer mapper and dispatch
// ----------------------------------------------------------------------------

module prec_top_input (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           checks_enabled,

  // Symbol input
  input  logic           in_valid,
  output logic           in_ready,
  input  logic           in_sop,
  input  logic [255:0]   in_data,
  input  logic [1:0]     in_layers,
  input  logic [4:0]     in_tpmi,
  input  logic [11:0]    in_start_bin,
  input  logic [12:0]    in_bins,

  // Register file
  input  logic [1:0]     cfg_subset,
  input  logic [7:0]     cfg_perm,
  output logic           err_tpmi,
  output logic           err_bins,
  output logic           err_sop,
  output logic           err_orphan,

  // Read side
  output logic           symbol_open,
  output logic [11:0]    symbol_start_bin,
  output logic [12:0]    symbol_bins,
  input  logic           write_half,
  input  logic           write_half_free,

  // Descriptor broadcast to the slices
  output logic           desc_valid,
  output logic [47:0]    desc_matrix,
  output logic [1:0]     desc_norm,
  output logic [1:0]     desc_layers,
  output logic [11:0]    desc_start_bin,
  output logic           desc_half,
  output logic [7:0]     desc_perm,

  // Dispatch to the slices, slice s in field s
  output logic [7:0]     disp_valid,
  output logic [7:0]     disp_sos,
  output logic [7:0]     disp_eos,
  output logic [7:0]     disp_empty,
  output logic [255:0]   disp_data
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Pops that a slice FIFO is sure to make between the in_ready decision and
  // the write of the beat it admits, one cycle short of the pipeline
  localparam int POP_CREDIT = 4 / prec_pkg::SUBCARRIER_INTERVAL - 1;

  // A slice pops its descriptor queue at most two cycles after the sos entry
  // reaches its pin register, so a broadcast is released that late
  localparam int RELEASE_DELAY = 4;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic         pin_valid;
  logic         pin_sop;
  logic [255:0] pin_data;
  logic [1:0]   pin_layers;
  logic [4:0]   pin_tpmi;
  logic [11:0]  pin_start_bin;
  logic [12:0]  pin_bins;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_sop       <= in_sop;
    pin_data      <= in_data;
    pin_layers    <= in_layers;
    pin_tpmi      <= in_tpmi;
    pin_start_bin <= in_start_bin;
    pin_bins      <= in_bins;
  end

  // ==========================================================================
  // Layer mapper
  // ==========================================================================

  logic         symbol_active;
  logic [1:0]   symbol_layers;
  logic [1:0]   symbol_phase;
  logic [2:0]   symbol_rotation;
  logic [12:0]  symbol_remaining;
  logic         track_valid;
  logic         track_first;
  logic         track_short;
  logic [1:0]   track_layers;
  logic [1:0]   track_phase;
  logic [2:0]   track_rotation;
  logic [3:0]   track_count;
  logic [12:0]  track_remaining;
  logic [3:0]   track_started;
  logic [255:0] track_data;
  logic [1:0]   open_layers;
  logic [4:0]   open_tpmi;
  logic [1:0]   open_subset;
  logic [7:0]   open_perm;
  logic         open_half;

  prec_top_mapper_symbol u_symbol (
    .clk              (core_clk),
    .rst_n            (rst_n),

    .pin_valid        (pin_valid),
    .pin_sop          (pin_sop),
    .pin_layers       (pin_layers),
    .pin_tpmi         (pin_tpmi),
    .pin_start_bin    (pin_start_bin),
    .pin_bins         (pin_bins),
    .pin_data         (pin_data),
    .cfg_subset       (cfg_subset),
    .cfg_perm         (cfg_perm),
    .write_half       (write_half),
    .symbol_active    (symbol_active),
    .symbol_layers    (symbol_layers),
    .symbol_phase     (symbol_phase),
    .symbol_rotation  (symbol_rotation),
    .symbol_remaining (symbol_remaining),
    .track_valid      (track_valid),
    .track_first      (track_first),
    .track_short      (track_short),
    .track_layers     (track_layers),
    .track_phase      (track_phase),
    .track_rotation   (track_rotation),
    .track_count      (track_count),
    .track_remaining  (track_remaining),
    .track_started    (track_started),
    .track_data       (track_data),
    .symbol_open      (symbol_open),
    .open_start_bin   (symbol_start_bin),
    .open_bins        (symbol_bins),
    .open_layers      (open_layers),
    .open_tpmi        (open_tpmi),
    .open_subset      (open_subset),
    .open_perm        (open_perm),
    .open_half        (open_half),
    .err_sop          (err_sop),
    .err_orphan       (err_orphan),
    .err_bins         (err_bins)
  );

  logic [8:0][31:0]     arranged_data;
  logic [1:0]           arranged_layers;
  logic [7:0][2:0]      select_count;
  logic [7:0][1:0]      select_group;
  logic [7:0]           select_sos;
  logic [7:0][3:0]      select_eos;
  logic [7:0]           select_empty;

  prec_top_mapper_select u_select (
    .clk             (core_clk),
    .rst_n           (rst_n),

    .track_valid     (track_valid),
    .track_first     (track_first),
    .track_short     (track_short),
    .track_layers    (track_layers),
    .track_phase     (track_phase),
    .track_rotation  (track_rotation),
    .track_count     (track_count),
    .track_remaining (track_remaining),
    .track_started   (track_started),
    .track_data      (track_data),
    .arranged_data   (arranged_data),
    .arranged_layers (arranged_layers),
    .select_count    (select_count),
    .select_group    (select_group),
    .select_sos      (select_sos),
    .select_eos      (select_eos),
    .select_empty    (select_empty)
  );

  // ==========================================================================
  // Codebook and descriptor broadcast
  // ==========================================================================

  logic        spine_desc_valid;
  logic [47:0] spine_desc_matrix;
  logic [1:0]  spine_desc_norm;
  logic [1:0]  spine_desc_layers;
  logic [11:0] spine_desc_start_bin;
  logic        spine_desc_half;
  logic [7:0]  spine_desc_perm;

  prec_top_codebook u_codebook (
    .clk            (core_clk),
    .rst_n          (rst_n),

    .symbol_open    (symbol_open),
    .open_start_bin (symbol_start_bin),
    .open_layers    (open_layers),
    .open_tpmi      (open_tpmi),
    .open_subset    (open_subset),
    .open_perm      (open_perm),
    .open_half      (open_half),
    .desc_valid     (spine_desc_valid),
    .desc_matrix    (spine_desc_matrix),
    .desc_norm      (spine_desc_norm),
    .desc_layers    (spine_desc_layers),
    .desc_start_bin (spine_desc_start_bin),
    .desc_half      (spine_desc_half),
    .desc_perm      (spine_desc_perm),
    .err_tpmi       (err_tpmi)
  );

  // Spine repeater, one copy for all slices
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= spine_desc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_matrix    <= spine_desc_matrix;
    desc_norm      <= spine_desc_norm;
    desc_layers    <= spine_desc_layers;
    desc_start_bin <= spine_desc_start_bin;
    desc_half      <= spine_desc_half;
    desc_perm      <= spine_desc_perm;
  end

  // ==========================================================================
  // Slice lanes
  // ==========================================================================

  // Both buses leave a top register, pass one spine repeater and enter the
  // slice pin register, the same depth for every slice
  logic [7:0][3:0] fifo_level;
  logic [7:0]      sos_sent;
  logic [7:0]      room_steady;
  logic [7:0]      room_boundary;
  logic [7:0]      queue_free;
  logic [2:0]      window_rotation;
  logic [1:0]      window_phase;
  logic [3:0]      window_extra;
  logic [3:0]      last_beat_bound;

  for (genvar s = 0; s < 8; s++) begin : g_slice

    // Crossbar, FIFO and spine stage
    prec_top_dispatch #(
      .SLICE (s)
    ) u_dispatch (
      .clk             (core_clk),
      .rst_n           (rst_n),

      .checks_enabled  (checks_enabled),
      .arranged_data   (arranged_data),
      .arranged_layers (arranged_layers),
      .entry_count     (select_count[s]),
      .entry_group     (select_group[s]),
      .entry_sos       (select_sos[s]),
      .entry_eos       (select_eos[s]),
      .entry_empty     (select_empty[s]),
      .fifo_level      (fifo_level[s]),
      .sos_sent        (sos_sent[s]),
      .disp_valid      (disp_valid[s]),
      .disp_sos        (disp_sos[s]),
      .disp_eos        (disp_eos[s]),
      .disp_empty      (disp_empty[s]),
      .disp_data       (disp_data[32*s +: 32])
    );

    // Descriptors held in the slice queue
    logic [RELEASE_DELAY-1:0] release_pipe;
    logic [1:0]               queued;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        release_pipe <= '0;
        queued       <= 2'd0;
      end else begin
        release_pipe <= {release_pipe[RELEASE_DELAY-2:0], sos_sent[s]};
        queued       <= queued + {1'b0, symbol_open} - {1'b0, release_pipe[RELEASE_DELAY-1]};
      end
    end

    always_ff @(posedge core_clk) begin
      if (checks_enabled) begin
        assert (queued <= 2'd2);
      end
    end

    assign queue_free[s] = (queued < 2'd2);

    // FIFO room for the beats up to the one being admitted
    logic [3:0] backlog;
    logic [2:0] offset;
    logic [3:0] window;
    logic [4:0] steady_need;
    logic [4:0] boundary_need;

    assign backlog = (fifo_level[s] > 4'(POP_CREDIT)) ? fifo_level[s] - 4'(POP_CREDIT) : 4'd0;
    assign offset  = 3'(s) - window_rotation;
    assign window  = ({1'b0, offset} < window_extra) ? 4'd6 : ((symbol_layers == 2'd2) ? 4'd3 : 4'd4);

    assign steady_need   = {1'b0, backlog} + {2'b00, select_count[s]} + {1'b0, window};
    assign boundary_need = {1'b0, backlog} + {2'b00, select_count[s]} + {1'b0, last_beat_bound} + 5'd4;

    assign room_steady[s]   = (steady_need <= 5'd8);
    assign room_boundary[s] = (boundary_need <= 5'd8);
  end

  // ==========================================================================
  // in_ready
  // ==========================================================================

  logic [1:0]  beats_ahead;
  logic [12:0] one_beat;
  logic [12:0] two_beats;
  logic        certain;
  logic        claim_settled;
  logic        open_previous;
  logic        boundary_ok;

  // Four beats from the oldest one not yet counted per slice: in three
  // layers two slices (three from phase 1 or 2) get a second subcarrier
  assign window_rotation = track_valid ? track_rotation : symbol_rotation;
  assign window_phase    = track_valid ? track_phase : symbol_phase;
  assign window_extra    = (symbol_layers != 2'd2) ? 4'd0 : ((window_phase == 2'd0) ? 4'd2 : 4'd3);
  assign last_beat_bound = track_valid ? {2'b00, track_layers} + 4'd1 : 4'd0;

  // Subcarriers in the next one and two beats of the open symbol
  always_comb begin
    case ({symbol_layers, symbol_phase})
      4'b00_00: one_beat = 13'd8;
      4'b01_00: one_beat = 13'd4;
      4'b10_00: one_beat = 13'd2;
      4'b10_01: one_beat = 13'd3;
      4'b10_10: one_beat = 13'd3;
      default:  one_beat = 13'd2;
    endcase
  end

  always_comb begin
    case ({symbol_layers, symbol_phase})
      4'b00_00: two_beats = 13'd16;
      4'b01_00: two_beats = 13'd8;
      4'b10_00: two_beats = 13'd5;
      4'b10_01: two_beats = 13'd6;
      4'b10_10: two_beats = 13'd5;
      default:  two_beats = 13'd4;
    endcase
  end

  // Beat admitted two cycles on is certainly data of the open symbol
  assign beats_ahead = {1'b0, pin_valid} + {1'b0, in_ready};

  always_comb begin
    case (beats_ahead)
      2'd0:    certain = symbol_active;
      2'd1:    certain = symbol_active && (symbol_remaining > one_beat);
      default: certain = symbol_active && (symbol_remaining > two_beats);
    endcase
  end

  // The half claim of a new symbol shows in write_half_free two cycles later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open_previous <= 1'b0;
    end else begin
      open_previous <= symbol_open;
    end
  end

  assign claim_settled = !symbol_open && !open_previous;

  // Admit a possible new symbol only with nothing ahead of it
  assign boundary_ok = !pin_valid && !in_ready && claim_settled && write_half_free && (&queue_free) && (&room_boundary);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= certain ? (&room_steady) : boundary_ok;
    end
  end

endmodule
