// ----------------------------------------------------------------------------
// prec_slice_table.sv    Calibration table, row staging and row register
// ----------------------------------------------------------------------------

module prec_slice_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tbl_valid,
  input  logic [7:0]  tbl_row,
  input  logic [1:0]  tbl_antenna,
  input  logic [23:0] tbl_data,
  output logic        tbl_done,

  input  logic        row_read,
  input  logic [7:0]  row,
  output logic [95:0] weights
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        word_valid;
  logic [7:0]  word_row;
  logic [1:0]  word_antenna;
  logic [23:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_row     <= tbl_row;
    word_antenna <= tbl_antenna;
    word_data    <= tbl_data;
  end

  // ==========================================================================
  // Row staging
  // ==========================================================================

  logic [7:0]   staged_row;
  logic [127:0] staged_word;

  for (genvar a = 0; a < 4; a++) begin : g_stage
    logic gated_clk;

    prec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_valid & (word_antenna == 2'(a))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [23:0] weight;

    always_ff @(posedge gated_clk) begin
      weight <= word_data;
    end

    assign staged_word[32*a +: 32] = {8'd0, weight};
  end

  // Antenna 3 commits the row
  logic commit;
  logic pending;
  logic write;

  assign commit = word_valid & (word_antenna == 2'd3);
  assign write  = pending & ~row_read;

  always_ff @(posedge clk) begin
    if (commit) begin
      staged_row <= word_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      pending  <= commit | (pending & ~write);
      tbl_done <= write;
    end
  end

  // ==========================================================================
  // Table SRAM
  // ==========================================================================

  logic [127:0] read_data;

  prec_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (row_read | write),
    .we    (write),
    .addr  (row_read ? row : staged_row),
    .wdata (staged_word),
    .rdata (read_data)
  );

  // ==========================================================================
  // Row register
  // ==========================================================================

  logic row_fresh;
  logic row_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_fresh <= 1'b0;
    end else begin
      row_fresh <= row_read;
    end
  end

  prec_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_fresh | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_gated_clk)
  );

  always_ff @(posedge row_gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      weights[24*a +: 24] <= read_data[32*a +: 24];
    end
  end

endmodule
