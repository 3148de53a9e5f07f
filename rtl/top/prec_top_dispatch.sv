// ----------------------------------------------------------------------------
// prec_top_dispatch.sv    Dispatch crossbar, FIFO and spine stage of one slice
// ----------------------------------------------------------------------------

module prec_top_dispatch #(
  parameter int SLICE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 checks_enabled,

  // Arranged beat and this slice's entries
  input  logic [8:0][31:0]     arranged_data,
  input  logic [1:0]           arranged_layers,
  input  logic [2:0]           entry_count,
  input  logic [1:0]           entry_group,
  input  logic                 entry_sos,
  input  logic [3:0]           entry_eos,
  input  logic                 entry_empty,

  // Flow control
  output logic [3:0]           fifo_level,
  output logic                 sos_sent,

  // Slice pins
  output logic                 disp_valid,
  output logic                 disp_sos,
  output logic                 disp_eos,
  output logic                 disp_empty,
  output logic [31:0]          disp_data
);

  // A paced FIFO entry carries one more bit that marks the first layer of a subcarrier
  localparam int INTERVAL    = prec_pkg::SUBCARRIER_INTERVAL;
  localparam int PACED       = (INTERVAL > 1) ? 1 : 0;
  localparam int ENTRY_WIDTH = 35 + PACED;
  localparam int PAIR        = (2 * SLICE) % 8;
  localparam int QUAD        = (4 * SLICE) % 8;

  logic [3:0][ENTRY_WIDTH-1:0] entries;
  logic [ENTRY_WIDTH-1:0]      head;
  logic                        pace_ok;
  logic                        pop;
  logic                        out_valid;
  logic                        out_sos;
  logic                        out_eos;
  logic                        out_empty;
  logic [31:0]                 out_data;
  logic [3:0][31:0]            picked;

  // Slice picks: lane L*s mod 8 onwards, or lane 3k onwards for three layers
  always_comb begin
    case ({arranged_layers, entry_group})
      4'b00_00, 4'b00_01, 4'b00_10, 4'b00_11: picked[0] = arranged_data[SLICE];
      4'b01_00, 4'b01_01, 4'b01_10, 4'b01_11: picked[0] = arranged_data[PAIR];
      4'b10_00:                               picked[0] = arranged_data[0];
      4'b10_01:                               picked[0] = arranged_data[3];
      4'b10_10:                               picked[0] = arranged_data[6];
      default:                                picked[0] = arranged_data[QUAD];
    endcase
  end

  always_comb begin
    case ({arranged_layers, entry_group})
      4'b01_00, 4'b01_01, 4'b01_10, 4'b01_11: picked[1] = arranged_data[PAIR + 1];
      4'b10_00:                               picked[1] = arranged_data[1];
      4'b10_01:                               picked[1] = arranged_data[4];
      4'b10_10:                               picked[1] = arranged_data[7];
      default:                                picked[1] = arranged_data[QUAD + 1];
    endcase
  end

  always_comb begin
    case ({arranged_layers, entry_group})
      4'b10_00:                               picked[2] = arranged_data[2];
      4'b10_01:                               picked[2] = arranged_data[5];
      4'b10_10:                               picked[2] = arranged_data[8];
      default:                                picked[2] = arranged_data[QUAD + 2];
    endcase
  end

  assign picked[3] = arranged_data[QUAD + 3];

  // Entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic sos;
    logic empty;

    assign sos   = (e == 0) ? entry_sos : 1'b0;
    assign empty = (e == 0) ? entry_empty : 1'b0;

    if (PACED == 1) begin : g_lead
      logic lead;

      assign lead       = (e == 0) ? !entry_empty : 1'b0;
      assign entries[e] = {lead, sos, entry_eos[e], empty, picked[e]};
    end else begin : g_plain
      assign entries[e] = {sos, entry_eos[e], empty, picked[e]};
    end
  end

  // FIFO
  prec_top_fifo #(
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),

    .checks_enabled (checks_enabled),
    .write_count (entry_count),
    .write_data  (entries),
    .pop         (pop),
    .head        (head),
    .level       (fifo_level)
  );

  // Subcarrier pacing
  if (PACED == 1) begin : g_pace
    logic [1:0] pace_wait;

    assign pace_ok = !head[35] || (pace_wait == 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pace_wait <= 2'd0;
      end else if (pop && head[35]) begin
        pace_wait <= 2'(INTERVAL - 1);
      end else if (pace_wait != 2'd0) begin
        pace_wait <= pace_wait - 2'd1;
      end
    end
  end else begin : g_free
    assign pace_ok = 1'b1;
  end

  assign pop = (fifo_level != 4'd0) && pace_ok;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sos   <= 1'b0;
      out_eos   <= 1'b0;
      out_empty <= 1'b0;
    end else begin
      out_valid <= pop;
      if (pop) begin
        out_sos   <= head[34];
        out_eos   <= head[33];
        out_empty <= head[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head[31:0];
    end
  end

  assign sos_sent = out_valid && out_sos;

  // Spine repeater
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_sos   <= 1'b0;
      disp_eos   <= 1'b0;
      disp_empty <= 1'b0;
    end else begin
      disp_valid <= out_valid;
      disp_sos   <= out_sos;
      disp_eos   <= out_eos;
      disp_empty <= out_empty;
    end
  end

  always_ff @(posedge clk) begin
    disp_data <= out_data;
  end

endmodule
