// ----------------------------------------------------------------------------
// prec_top_ahb.sv    AHB-Lite slave, fabric side of the crossing
// ----------------------------------------------------------------------------

module prec_top_ahb (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and each pair is
  // answered alike.
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_rst_n_sync,
  output logic        fabric_rst_n,

  output logic        req,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [23:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [3:0] LAST_INDEX = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;
  logic        ack_seen;
  logic        core_running;
  logic        sample;
  logic        supported;
  logic        launch;
  logic        complete;

  // Crossing synchronisers
  prec_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (ahb_hresetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // Left without reset so that the view of the core reset is already true in
  // the first cycle after a fabric reset.
  prec_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n_sync),
    .q     (core_running)
  );

  // Fabric reset towards the core
  // The core's synchroniser takes this register rather than the pin, so its
  // first stage sees a single fabric flop and the pin keeps its AHB budget.
  always_ff @(posedge fabric_clk) begin
    fabric_rst_n <= ahb_hresetn;
  end

  // Address phase
  assign sample = ahb_hsel & ahb_htrans[1] & ahb_hready & ((state == IDLE) | (state == ERROR_SECOND));

  always_ff @(posedge fabric_clk) begin
    if (sample) begin
      address <= ahb_haddr;
      write   <= ahb_hwrite;
      size    <= ahb_hsize;
    end
  end

  // Decode
  assign supported = (size == 3'b010) & (address[15:6] == '0) & (address[5:2] <= LAST_INDEX) & (address[1:0] == 2'b00);
  assign launch    = (state == DECODE) & supported & core_running & !ack_seen;
  assign complete  = (state == WAIT) & ack_seen;

  // Data phase
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      req           <= 1'b0;
    end else begin
      case (state)
        DECODE: begin
          if (!supported || !core_running) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
            req   <= 1'b1;
          end
        end

        WAIT: begin
          if (complete) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            req           <= 1'b0;
          end else if (!core_running) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            req       <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (sample) begin
            state         <= DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // Crossing registers
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      req_index <= address[5:2];
      req_write <= write;
    end
  end

  // No register holds bits 31:28 or 15:12, so only the other 24 bits of the
  // write data cross. Bits 11:0 keep their place.
  always_ff @(posedge fabric_clk) begin
    if (launch && write) begin
      req_wdata <= {ahb_hwdata[27:16], ahb_hwdata[11:0]};
    end
  end

  // Read data
  always_ff @(posedge fabric_clk) begin
    if (complete && !write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
