// ----------------------------------------------------------------------------
// prec_top_mapper_select.sv    Per-slice entry selects of the dispatch crossbar
// ----------------------------------------------------------------------------

module prec_top_mapper_select (
  input  logic                 clk,
  input  logic                 rst_n,

  // Classified beat
  input  logic                 track_valid,
  input  logic                 track_first,
  input  logic                 track_short,
  input  logic [1:0]           track_layers,
  input  logic [1:0]           track_phase,
  input  logic [2:0]           track_rotation,
  input  logic [3:0]           track_count,
  input  logic [12:0]          track_remaining,
  input  logic [3:0]           track_started,
  input  logic [255:0]         track_data,

  // Beat arranged for the slice picks
  output logic [8:0][31:0]     arranged_data,
  output logic [1:0]           arranged_layers,

  // Entries of each slice
  output logic [7:0][2:0]      select_count,
  output logic [7:0][1:0]      select_group,
  output logic [7:0]           select_sos,
  output logic [7:0][3:0]      select_eos,
  output logic [7:0]           select_empty
);

  logic [63:0]      held;
  logic [9:0][31:0] sources;
  logic [3:0]       eos_from;
  logic [1:0]       held_count;
  logic [2:0]       amount;
  logic [7:0][31:0] rotated;
  logic [8:0][31:0] aligned;

  // Beat-wide terms
  assign eos_from = (track_remaining <= 13'd8) ? 4'd0 : ((track_remaining >= 13'd16) ? 4'd8 : {1'b0, track_remaining[2:0]});

  always_comb begin
    case ({track_layers, track_phase})
      4'b10_01: held_count = 2'd2;
      4'b10_10: held_count = 2'd1;
      default:  held_count = 2'd0;
    endcase
  end

  // Layers of the previous beat that complete a subcarrier in this one
  always_ff @(posedge clk) begin
    if (track_valid) begin
      held <= track_data[255:192];
    end
  end

  assign sources = {track_data, held};

  // One, two and four layers: rotate by L subcarrier slots, so slice s
  // finds its layers at lanes L*s mod 8 onwards
  always_comb begin
    case (track_layers)
      2'd0:    amount = track_rotation;
      2'd1:    amount = {track_rotation[1:0], 1'b0};
      default: amount = {track_rotation[0], 2'b00};
    endcase
  end

  for (genvar j = 0; j < 8; j++) begin : g_rotate
    logic [2:0] lane;

    assign lane       = 3'(j) - amount;
    assign rotated[j] = track_data[32*lane +: 32];
  end

  // Three layers: drop the unused held layers, so subcarrier k starts at 3k
  for (genvar j = 0; j < 8; j++) begin : g_align
    always_comb begin
      case (held_count)
        2'd2:    aligned[j] = sources[j];
        2'd1:    aligned[j] = sources[j + 1];
        default: aligned[j] = sources[j + 2];
      endcase
    end
  end

  assign aligned[8] = (held_count == 2'd2) ? sources[8] : sources[9];

  always_ff @(posedge clk) begin
    if (track_valid) begin
      arranged_data[7:0] <= (track_layers == 2'd2) ? aligned[7:0] : rotated;
      arranged_data[8]   <= aligned[8];
      arranged_layers    <= track_layers;
    end
  end

  // Per-slice selects
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [2:0] offset;
    logic       owned;
    logic       empty;
    logic       opening;
    logic       closing;
    logic [4:0] started_sum;

    assign offset      = 3'(s) - track_rotation;
    assign owned       = track_valid && ({1'b0, offset} < track_count);
    assign empty       = track_valid && track_first && track_short && offset[2];
    assign started_sum = {1'b0, track_started} + {2'b00, offset};
    assign opening     = (started_sum < 5'd8);
    assign closing     = ({1'b0, offset} >= eos_from);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_count[s] <= 3'd0;
      end else if (owned) begin
        select_count[s] <= {1'b0, track_layers} + 3'd1;
      end else begin
        select_count[s] <= {2'b00, empty};
      end
    end

    always_ff @(posedge clk) begin
      select_group[s] <= offset[1:0];
    end

    // Markers, eos on the last layer
    always_ff @(posedge clk) begin
      select_sos[s]    <= (owned && opening) || empty;
      select_eos[s][0] <= (owned && closing && track_layers == 2'd0) || empty;
      select_eos[s][1] <= owned && closing && track_layers == 2'd1;
      select_eos[s][2] <= owned && closing && track_layers == 2'd2;
      select_eos[s][3] <= owned && closing && track_layers == 2'd3;
      select_empty[s]  <= empty;
    end
  end

endmodule
