// ----------------------------------------------------------------------------
// prec_top_table.sv    Calibration row loader and table bus
// ----------------------------------------------------------------------------

module prec_top_table (
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic                         table_commit,
  input  logic [7:0]                   cal_row,
  input  logic [3:0][23:0]             cal_weight,
  output logic                         table_busy,

  output logic                         tbl_valid,
  output logic [7:0]                   tbl_row,
  output logic [1:0]                   tbl_antenna,
  output logic [23:0]                  tbl_data,
  input  logic [prec_pkg::SLICES-1:0]  tbl_done
);

  // Repeater stages on the spine in each direction, the same for every slice.
  // A table word passes the loader register, the repeaters and the slice
  // input register, and tbl_done passes the same count back.
  localparam int SPINE_STAGES = 1;

  localparam logic [prec_pkg::SLICES-1:0] ALL_SLICES = '1;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT
  } state_t;

  state_t                                      state;
  logic [1:0]                                  antenna;
  logic [prec_pkg::SLICES-1:0]                 done_seen;
  logic [SPINE_STAGES:0]                       valid_stage;
  logic [SPINE_STAGES:0][33:0]                 word_stage;
  logic [SPINE_STAGES:0][prec_pkg::SLICES-1:0] done_stage;

  assign table_busy = (state != IDLE);

  // Row sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      antenna <= 2'd0;
    end else begin
      case (state)
        SEND: begin
          antenna <= antenna + 2'd1;
          if (antenna == 2'd3) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (done_seen == ALL_SLICES) begin
            state <= IDLE;
          end
        end

        default: begin
          antenna <= 2'd0;
          if (table_commit) begin
            state <= SEND;
          end
        end
      endcase
    end
  end

  // Loader register and repeaters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[SPINE_STAGES-1:0], state == SEND};
    end
  end

  always_ff @(posedge core_clk) begin
    word_stage[SPINE_STAGES:1] <= word_stage[SPINE_STAGES-1:0];
    if (state == SEND) begin
      word_stage[0] <= {cal_row, antenna, cal_weight[antenna]};
    end
  end

  assign tbl_valid   = valid_stage[SPINE_STAGES];
  assign tbl_row     = word_stage[SPINE_STAGES][33:26];
  assign tbl_antenna = word_stage[SPINE_STAGES][25:24];
  assign tbl_data    = word_stage[SPINE_STAGES][23:0];

  // Repeaters and return register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_stage <= '0;
    end else begin
      done_stage <= {tbl_done, done_stage[SPINE_STAGES:1]};
    end
  end

  // Done collection
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else if (table_commit) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | done_stage[0];
    end
  end

endmodule
