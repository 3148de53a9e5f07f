// ----------------------------------------------------------------------------
// prec_top_read_request.sv    IFFT request, accept and read command
// ----------------------------------------------------------------------------

module prec_top_read_request
  import prec_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        checks_enabled,

  input  logic        ifft_req_valid,
  output logic        ifft_req_ready,
  input  logic [1:0]  ifft_req_antenna,
  input  logic [11:0] ifft_req_start_bin,

  input  logic        symbol_ready,
  input  logic        read_half,
  input  logic [11:0] read_first_bin,
  input  logic [12:0] read_bins,

  output logic        request_valid,
  output logic [1:0]  request_antenna,

  output logic        command_valid,
  output logic        burst_active,
  output logic [11:0] command_start_bin,
  output logic [11:0] command_first_bin,
  output logic [12:0] command_bins,

  output logic        rd_valid,
  output logic [1:0]  rd_antenna,
  output logic [11:0] rd_start_bin,
  output logic        rd_half,
  output logic [11:0] rd_first_bin
);

  // Ready opens while the beat counter reads BURST_BEATS - 3, so that the
  // earliest request it admits becomes a command exactly one burst after the
  // running one and the two bursts leave back to back.
  localparam int WINDOW_OPEN = BURST_BEATS - 3;

  logic        accept;
  logic        window;
  logic        ready_next;
  logic [8:0]  beat_count;
  logic [11:0] request_start_bin;
  logic [1:0]  command_antenna;
  logic        command_half;

  // ==========================================================================
  // Request register at the pins
  // ==========================================================================

  assign accept = ifft_req_valid & ifft_req_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    request_antenna   <= ifft_req_antenna;
    request_start_bin <= ifft_req_start_bin;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  assign window = !burst_active || (beat_count >= 9'(WINDOW_OPEN));

  // The pin term drops ready in the cycle after an accepting edge, before the
  // request register has been seen by the rest of the logic.
  assign ready_next = symbol_ready & window & !request_valid & !accept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ifft_req_ready <= 1'b0;
    end else begin
      ifft_req_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Command register and burst counter
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      burst_active  <= 1'b0;
      beat_count    <= '0;
    end else begin
      command_valid <= request_valid;
      if (request_valid) begin
        burst_active <= 1'b1;
        beat_count   <= '0;
      end else if (burst_active) begin
        beat_count <= beat_count + 9'd1;
        if (beat_count == 9'(BURST_BEATS - 1)) begin
          burst_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_valid) begin
      command_antenna   <= request_antenna;
      command_start_bin <= request_start_bin;
      command_half      <= read_half;
      command_first_bin <= read_first_bin;
      command_bins      <= read_bins;
    end
  end

  // Accept checks
  always_ff @(posedge core_clk) begin
    if (checks_enabled) begin
      assert (!request_valid || !burst_active || beat_count == 9'(BURST_BEATS - 1))
        else $error("read request accepted into a running burst");
      assert (!request_valid || symbol_ready)
        else $error("read request accepted with no finished symbol");
    end
  end

  // ==========================================================================
  // Command repeater on the spine
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= command_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_antenna   <= command_antenna;
    rd_start_bin <= command_start_bin;
    rd_half      <= command_half;
    rd_first_bin <= command_first_bin;
  end

endmodule
