// ----------------------------------------------------------------------------
// prec_slice_read.sv    Read burst sequencer and return register
// ----------------------------------------------------------------------------

module prec_slice_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  input  logic         rd_valid,
  input  logic [1:0]   rd_antenna,
  input  logic [11:0]  rd_start_bin,
  input  logic         rd_half,
  input  logic [11:0]  rd_first_bin,

  output logic [3:0]   read_request,
  output logic [7:0]   read_address,
  input  logic [511:0] read_data,

  output logic [31:0]  ret_data
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        request_valid;
  logic [1:0]  request_antenna;
  logic [11:0] request_start_bin;
  logic        request_half;
  logic [11:0] request_first_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_antenna   <= rd_antenna;
    request_start_bin <= rd_start_bin;
    request_half      <= rd_half;
    request_first_bin <= rd_first_bin;
  end

  // ==========================================================================
  // Start position
  // ==========================================================================

  // The first address of a burst goes to the SRAM straight from the pin
  // registers, because a three-cycle slice read latency leaves no cycle for an
  // address register. Position and position + 1 are formed side by side to
  // keep the path short.
  logic       start_late;
  logic       first_late;
  logic [8:0] start_position;
  logic [8:0] next_position;

  assign start_late = request_start_bin[2:0] > slice_id;
  assign first_late = request_first_bin[2:0] > slice_id;

  assign start_position = request_start_bin[11:3] - request_first_bin[11:3] + {8'd0, start_late} - {8'd0, first_late};
  assign next_position  = request_start_bin[11:3] - request_first_bin[11:3] + {7'd0, start_late, ~start_late} - {8'd0, first_late};

  // ==========================================================================
  // Burst sequencer
  // ==========================================================================

  logic [8:0] samples_left;
  logic [1:0] burst_antenna;
  logic       burst_half;
  logic [6:0] burst_word;
  logic [1:0] burst_lane;

  logic       continuing;
  logic       issue;
  logic       fetch;
  logic [1:0] issue_antenna;
  logic [1:0] issue_lane;

  assign continuing    = samples_left != 9'd0;
  assign issue         = request_valid | continuing;
  assign fetch         = request_valid | (continuing & (burst_lane == 2'd0));
  assign issue_antenna = request_valid ? request_antenna : burst_antenna;
  assign issue_lane    = request_valid ? start_position[1:0] : burst_lane;
  assign read_address  = request_valid ? {request_half, start_position[8:2]} : {burst_half, burst_word};

  for (genvar a = 0; a < 4; a++) begin : g_request
    assign read_request[a] = fetch & (issue_antenna == 2'(a));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_left <= 9'd0;
    end else if (request_valid) begin
      samples_left <= 9'd511;
    end else if (continuing) begin
      samples_left <= samples_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      burst_antenna <= request_antenna;
      burst_half    <= request_half;
      burst_word    <= next_position[8:2];
      burst_lane    <= next_position[1:0];
    end else if (continuing) begin
      burst_word    <= burst_word + {6'd0, burst_lane == 2'd3};
      burst_lane    <= burst_lane + 2'd1;
    end
  end

  // ==========================================================================
  // Word register and lane select
  // ==========================================================================

  logic       sample_valid;
  logic       sample_fresh;
  logic [1:0] sample_antenna;
  logic [1:0] sample_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_fresh <= 1'b0;
    end else begin
      sample_valid <= issue;
      sample_fresh <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    sample_antenna <= issue_antenna;
    sample_lane    <= issue_lane;
  end

  // The kit SRAM model drives X on rd_out except in the cycle after a read,
  // so the word is captured only then.
  logic [127:0] fresh_word;
  logic [127:0] word;
  logic [127:0] source_word;
  logic         word_gated_clk;

  assign fresh_word = read_data[128*sample_antenna +: 128];

  prec_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (sample_fresh | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    word <= fresh_word;
  end

  assign source_word = sample_fresh ? fresh_word : word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_data <= 32'd0;
    end else if (sample_valid) begin
      ret_data <= source_word[32*sample_lane +: 32];
    end else begin
      ret_data <= 32'd0;
    end
  end

endmodule
