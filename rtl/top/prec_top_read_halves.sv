// ----------------------------------------------------------------------------
// prec_top_read_halves.sv    Buffer half manager and done collection
// ----------------------------------------------------------------------------

module prec_top_read_halves
  import prec_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        checks_enabled,

  input  logic        symbol_open,
  input  logic [11:0] symbol_start_bin,
  input  logic [12:0] symbol_bins,
  output logic        write_half,
  output logic        write_half_free,

  input  logic [7:0]  ret_done,
  input  logic [7:0]  ret_done_half,

  input  logic        request_valid,
  input  logic [1:0]  request_antenna,

  output logic        symbol_ready,
  output logic        read_half,
  output logic [11:0] read_first_bin,
  output logic [12:0] read_bins
);

  // Release the half when the last sample of its last burst leaves the slice
  // output registers, RELEASE_CYCLES after that burst's command. Its last SRAM
  // read is over in every slice by then because all slices have one latency.
  localparam int COMMAND_REPEATERS = 1;
  localparam int RELEASE_CYCLES    = COMMAND_REPEATERS + SLICE_READ_LATENCY + BURST_BEATS - 1;

  logic [1:0]  claimed;
  logic [1:0]  finished;
  logic [7:0]  done_seen_0;
  logic [7:0]  done_seen_1;
  logic [11:0] first_bin_0;
  logic [11:0] first_bin_1;
  logic [12:0] bins_0;
  logic [12:0] bins_1;
  logic [3:0]  antennas_read;
  logic [3:0]  antennas_next;
  logic        last_antenna;
  logic        release_pending;
  logic        release_half;
  logic [9:0]  release_count;
  logic        release_now;
  logic [1:0]  claimed_next;
  logic        write_half_next;
  logic [7:0]  done_repeated;
  logic [7:0]  done_half_repeated;
  logic [7:0]  done_to_0;
  logic [7:0]  done_to_1;

  // ==========================================================================
  // Done return repeaters
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_repeated <= '0;
    end else begin
      done_repeated <= ret_done;
    end
  end

  always_ff @(posedge core_clk) begin
    done_half_repeated <= ret_done_half;
  end

  assign done_to_0 = done_repeated & ~done_half_repeated;
  assign done_to_1 = done_repeated & done_half_repeated;

  // ==========================================================================
  // Done collection
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_seen_0 <= '0;
      done_seen_1 <= '0;
      finished    <= '0;
    end else begin
      if (&done_seen_0) begin
        done_seen_0 <= '0;
      end else begin
        done_seen_0 <= done_seen_0 | done_to_0;
      end

      if (&done_seen_1) begin
        done_seen_1 <= '0;
      end else begin
        done_seen_1 <= done_seen_1 | done_to_1;
      end

      if (&done_seen_0) begin
        finished[0] <= 1'b1;
      end else if (last_antenna && !read_half) begin
        finished[0] <= 1'b0;
      end

      if (&done_seen_1) begin
        finished[1] <= 1'b1;
      end else if (last_antenna && read_half) begin
        finished[1] <= 1'b0;
      end
    end
  end

  // Done ordering checks
  always_ff @(posedge core_clk) begin
    if (checks_enabled) begin
      assert ((done_to_0 == '0) || (claimed[0] && !finished[0] && !(&done_seen_0)))
        else $error("slice done for half 0 while it is not being written");
      assert ((done_to_1 == '0) || (claimed[1] && !finished[1] && !(&done_seen_1)))
        else $error("slice done for half 1 while it is not being written");
      assert ((done_to_0 & done_seen_0) == '0)
        else $error("second slice done for one symbol in half 0");
      assert ((done_to_1 & done_seen_1) == '0)
        else $error("second slice done for one symbol in half 1");
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign release_now     = release_pending && (release_count == '0);
  assign write_half_next = write_half ^ symbol_open;

  always_comb begin
    claimed_next = claimed;
    if (release_now) begin
      claimed_next[release_half] = 1'b0;
    end
    if (symbol_open) begin
      claimed_next[write_half] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      claimed         <= '0;
      write_half      <= 1'b0;
      write_half_free <= 1'b0;
    end else begin
      claimed         <= claimed_next;
      write_half      <= write_half_next;
      write_half_free <= !claimed_next[write_half_next];
    end
  end

  always_ff @(posedge core_clk) begin
    if (symbol_open && !write_half) begin
      first_bin_0 <= symbol_start_bin;
      bins_0      <= symbol_bins;
    end
    if (symbol_open && write_half) begin
      first_bin_1 <= symbol_start_bin;
      bins_1      <= symbol_bins;
    end
  end

  // Claim check
  always_ff @(posedge core_clk) begin
    if (checks_enabled) begin
      assert (!symbol_open || write_half_free)
        else $error("symbol opened on a half that is not free");
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  assign antennas_next = antennas_read | (4'b0001 << request_antenna);
  assign last_antenna  = request_valid && (&antennas_next);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_half     <= 1'b0;
      antennas_read <= '0;
    end else if (request_valid) begin
      if (last_antenna) begin
        read_half     <= !read_half;
        antennas_read <= '0;
      end else begin
        antennas_read <= antennas_next;
      end
    end
  end

  assign symbol_ready   = read_half ? finished[1] : finished[0];
  assign read_first_bin = read_half ? first_bin_1 : first_bin_0;
  assign read_bins      = read_half ? bins_1 : bins_0;

  // ==========================================================================
  // Half release after the last burst
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_half    <= 1'b0;
      release_count   <= '0;
    end else if (last_antenna) begin
      release_pending <= 1'b1;
      release_half    <= read_half;
      release_count   <= 10'(RELEASE_CYCLES - 1);
    end else if (release_pending) begin
      release_count <= release_count - 10'd1;
      if (release_count == '0) begin
        release_pending <= 1'b0;
      end
    end
  end

  // Release check
  always_ff @(posedge core_clk) begin
    if (checks_enabled) begin
      assert (!last_antenna || !release_pending)
        else $error("half release requested while another is pending");
    end
  end

endmodule
