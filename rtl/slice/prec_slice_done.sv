// ----------------------------------------------------------------------------
// prec_slice_done.sv    Symbol done reporting in symbol order
// ----------------------------------------------------------------------------

module prec_slice_done (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       symbol_end,
  input  logic       symbol_end_half,
  input  logic       symbol_end_empty,
  input  logic [3:0] last_written,

  output logic       ret_done,
  output logic       ret_done_half
);

  // ==========================================================================
  // Symbol queue
  // ==========================================================================

  // Only two symbols can be unread at once, one per buffer half.
  logic [1:0] count;
  logic [1:0] head;
  logic [1:0] tail;
  logic       head_half;
  logic       head_empty;
  logic       release_head;

  assign head_half  = head[1];
  assign head_empty = head[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, symbol_end} - {1'b0, release_head};
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end && (count == 2'd0 || (count == 2'd1 && release_head))) begin
      head <= {symbol_end_half, symbol_end_empty};
    end else if (release_head) begin
      head <= tail;
    end
    if (symbol_end && (count == 2'd2 || (count == 2'd1 && !release_head))) begin
      tail <= {symbol_end_half, symbol_end_empty};
    end
  end

  // Assertions hold from the first reset on. The registered reset is random
  // at power-up, so the flag takes its start value from the declaration.
  // It feeds only assertions, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(symbol_end && count == 2'd2 && !release_head));
    end
  end

  // ==========================================================================
  // Last words written per antenna
  // ==========================================================================

  logic [1:0] written [4];
  logic [3:0] antenna_ready;
  logic       written_release;

  assign written_release = release_head & ~head_empty;

  for (genvar a = 0; a < 4; a++) begin : g_written
    assign antenna_ready[a] = written[a] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[a] <= 2'd0;
      end else begin
        written[a] <= written[a] + {1'b0, last_written[a]} - {1'b0, written_release};
      end
    end
  end

  assign release_head = (count != 2'd0) & (head_empty | (&antenna_ready));

  // ==========================================================================
  // Done register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_done      <= 1'b0;
      ret_done_half <= 1'b0;
    end else begin
      ret_done <= release_head;
      if (release_head) begin
        ret_done_half <= head_half;
      end
    end
  end

endmodule
