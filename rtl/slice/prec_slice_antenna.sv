// ----------------------------------------------------------------------------
// prec_slice_antenna.sv    Antenna buffer with write combining and queue
// ----------------------------------------------------------------------------

module prec_slice_antenna (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sample_valid,
  input  logic [31:0]  sample,
  input  logic [8:0]   sample_position,
  input  logic         sample_half,
  input  logic         sample_last,

  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  output logic         last_written
);

  localparam int ENTRY_BITS = 137;

  // ==========================================================================
  // Write combining
  // ==========================================================================

  logic [1:0]  lane;
  logic [31:0] combined [3];
  logic        flush;

  assign lane  = sample_position[1:0];
  assign flush = sample_valid & (lane == 2'd3 || sample_last);

  for (genvar k = 0; k < 3; k++) begin : g_combine
    logic enable;
    logic gated_clk;

    assign enable = (sample_valid & (lane == 2'(k))) | ~rst_n;

    prec_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] held;

    always_ff @(posedge gated_clk) begin
      held <= sample;
    end

    assign combined[k] = held;
  end

  // Lanes past the last sample of a symbol keep stale data, which the read side masks.
  logic [127:0]          flush_word;
  logic [ENTRY_BITS-1:0] push_entry;

  assign flush_word[127:96] = sample;
  assign flush_word[95:64]  = (lane == 2'd2) ? sample : combined[2];
  assign flush_word[63:32]  = (lane == 2'd1) ? sample : combined[1];
  assign flush_word[31:0]   = (lane == 2'd0) ? sample : combined[0];
  assign push_entry         = {sample_last, sample_half, sample_position[8:2], flush_word};

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [1:0]            count;
  logic                  write;
  logic                  load_head;
  logic                  shift_head;
  logic                  load_tail;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;

  assign write      = (count != 2'd0) & ~read_request;
  assign load_head  = flush & (count == 2'd0 || (count == 2'd1 && write));
  assign shift_head = write & (count == 2'd2);
  assign load_tail  = flush & (count == 2'd2 || (count == 2'd1 && !write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, flush} - {1'b0, write};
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
      assert (!(flush && count == 2'd2 && !write));
    end
  end

  logic head_gated_clk;
  logic tail_gated_clk;

  prec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head | shift_head | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  prec_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head <= shift_head ? tail : push_entry;
  end

  always_ff @(posedge tail_gated_clk) begin
    tail <= push_entry;
  end

  // ==========================================================================
  // Symbol buffer
  // ==========================================================================

  logic [7:0] address;

  assign address      = read_request ? read_address : head[135:128];
  assign last_written = write & head[136];

  prec_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (read_request | write),
    .we    (write),
    .addr  (address),
    .wdata (head[127:0]),
    .rdata (read_data)
  );

endmodule
