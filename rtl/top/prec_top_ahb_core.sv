// ----------------------------------------------------------------------------
// prec_top_ahb_core.sv    Core side of the register crossing
// ----------------------------------------------------------------------------

module prec_top_ahb_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  input  logic        req,
  input  logic [3:0]  req_index,
  input  logic        req_write,
  input  logic [23:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [23:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        table_commit,
  input  logic        table_busy
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE,
    ANSWER
  } state_t;

  state_t state;
  logic   req_seen;
  logic   fabric_running;
  logic   write;
  logic   capture;

  // Crossing synchronisers
  prec_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  prec_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_running)
  );

  // The request fields are held still while req is high, so they are taken
  // without synchronisers once req_seen is high.
  assign capture = (state == IDLE) & req_seen & !table_busy;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_index <= req_index;
      write        <= req_write;
      access_wdata <= req_wdata;
    end
  end

  assign access_write = (state == ACCESS) & write;

  // Answer
  always_ff @(posedge core_clk) begin
    if ((state == ACCESS) && !write) begin
      ack_rdata <= access_rdata;
    end
  end

  // A request that falls before its answer was abandoned by a fabric reset,
  // and a row commit then finishes in the loader alone. The fabric reset must
  // outlast the four core cycles that ack can take to fall.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !fabric_running) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (table_commit) begin
            state <= TABLE;
          end else begin
            state <= ANSWER;
            ack   <= 1'b1;
          end
        end

        TABLE: begin
          if (!req_seen) begin
            state <= IDLE;
          end else if (!table_busy) begin
            state <= ANSWER;
            ack   <= 1'b1;
          end
        end

        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
