// ----------------------------------------------------------------------------
// prec_slice_input.sv    Dispatch input, descriptor queue and layer collection
// ----------------------------------------------------------------------------

module prec_slice_input #(
  parameter int CAL_MULTIPLIERS = prec_pkg::CAL_MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  input  logic         disp_valid,
  input  logic         disp_sos,
  input  logic         disp_eos,
  input  logic         disp_empty,
  input  logic [31:0]  disp_data,

  input  logic         desc_valid,
  input  logic [47:0]  desc_matrix,
  input  logic [1:0]   desc_norm,
  input  logic [1:0]   desc_layers,
  input  logic [11:0]  desc_start_bin,
  input  logic         desc_half,
  input  logic [7:0]   desc_perm,

  output logic         subcarrier_valid,
  output logic         subcarrier_phase,
  output logic [127:0] subcarrier_layers,
  output logic [47:0]  subcarrier_matrix,
  output logic [1:0]   subcarrier_norm,
  output logic         subcarrier_half,
  output logic [8:0]   subcarrier_position,
  output logic [7:0]   subcarrier_row,
  output logic         subcarrier_row_read,
  output logic         subcarrier_last,

  output logic         symbol_end,
  output logic         symbol_end_half,
  output logic         symbol_end_empty
);

  // Descriptor queue entry: antenna matrix, norm, layers, half, first index
  localparam int ENTRY_BITS = 62;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        entry_valid;
  logic        entry_sos;
  logic        entry_eos;
  logic        entry_empty;
  logic [31:0] entry_data;

  logic        descriptor_valid;
  logic [47:0] descriptor_matrix;
  logic [1:0]  descriptor_norm;
  logic [1:0]  descriptor_layers;
  logic [11:0] descriptor_start_bin;
  logic        descriptor_half;
  logic [7:0]  descriptor_perm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid      <= 1'b0;
      descriptor_valid <= 1'b0;
    end else begin
      entry_valid      <= disp_valid;
      descriptor_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_sos            <= disp_sos;
    entry_eos            <= disp_eos;
    entry_empty          <= disp_empty;
    entry_data           <= disp_data;
    descriptor_matrix    <= desc_matrix;
    descriptor_norm      <= desc_norm;
    descriptor_layers    <= desc_layers;
    descriptor_start_bin <= desc_start_bin;
    descriptor_half      <= desc_half;
    descriptor_perm      <= desc_perm;
  end

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // Antenna a takes the matrix row of port perm[a]
  logic [47:0] antenna_matrix;

  for (genvar a = 0; a < 4; a++) begin : g_permute
    logic [1:0] port;
    assign port = descriptor_perm[2*a +: 2];
    assign antenna_matrix[12*a +: 12] = descriptor_matrix[12*port +: 12];
  end

  // First local index of the symbol in this slice
  logic       start_late;
  logic [8:0] first_index;

  assign start_late  = descriptor_start_bin[2:0] > slice_id;
  assign first_index = descriptor_start_bin[11:3] + {8'd0, start_late};

  logic [ENTRY_BITS-1:0] push_entry;

  assign push_entry = {antenna_matrix, descriptor_norm, descriptor_layers, descriptor_half, first_index};

  logic [1:0]            queue_count;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [ENTRY_BITS-1:0] queue_tail;
  logic                  queue_push;
  logic                  queue_pop;

  assign queue_push = descriptor_valid;
  assign queue_pop  = entry_valid & entry_sos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  logic head_load;
  logic head_shift;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load  = queue_push & (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop));
  assign head_shift = queue_pop & (queue_count == 2'd2);
  assign tail_load  = queue_push & (queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop));

  prec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | head_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  prec_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    queue_head <= head_shift ? queue_tail : push_entry;
  end

  always_ff @(posedge tail_clk) begin
    queue_tail <= push_entry;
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
      assert (!(queue_push && queue_count == 2'd2 && !queue_pop));
      assert (!(queue_pop && queue_count == 2'd0));
      // The second entry never fills (coverage exclusion)
      assert (queue_count != 2'd2);
    end
  end

  logic [47:0] head_matrix;
  logic [1:0]  head_norm;
  logic [1:0]  head_layers;
  logic        head_half;
  logic [8:0]  head_first_index;

  assign head_matrix      = queue_head[61:14];
  assign head_norm        = queue_head[13:12];
  assign head_layers      = queue_head[11:10];
  assign head_half        = queue_head[9];
  assign head_first_index = queue_head[8:0];

  // ==========================================================================
  // Layer collection
  // ==========================================================================

  logic [47:0] current_matrix;
  logic [1:0]  current_norm;
  logic [1:0]  current_layers;
  logic        current_half;
  logic [1:0]  layer_count;
  logic [8:0]  position;
  logic [8:0]  local_index;

  logic current_clk;

  prec_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (queue_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_matrix <= head_matrix;
    current_norm   <= head_norm;
    current_layers <= head_layers;
    current_half   <= head_half;
  end

  // The sos entry uses the queue head directly
  logic        starting;
  logic [47:0] symbol_matrix;
  logic [1:0]  symbol_norm;
  logic [1:0]  symbol_layers;
  logic        symbol_half;
  logic [1:0]  entry_layer;
  logic [8:0]  entry_position;
  logic [8:0]  entry_index;

  assign starting       = entry_valid & entry_sos;
  assign symbol_matrix  = starting ? head_matrix : current_matrix;
  assign symbol_norm    = starting ? head_norm : current_norm;
  assign symbol_layers  = starting ? head_layers : current_layers;
  assign symbol_half    = starting ? head_half : current_half;
  assign entry_layer    = starting ? 2'd0 : layer_count;
  assign entry_position = starting ? 9'd0 : position;
  assign entry_index    = starting ? head_first_index : local_index;

  logic sample;
  logic complete;

  assign sample   = entry_valid & ~entry_empty;
  assign complete = sample & (entry_layer == symbol_layers);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_count <= 2'd0;
      position    <= 9'd0;
      local_index <= 9'd0;
    end else if (complete) begin
      layer_count <= 2'd0;
      position    <= entry_position + 9'd1;
      local_index <= entry_index + 9'd1;
    end else if (sample) begin
      layer_count <= entry_layer + 2'd1;
      position    <= entry_position;
      local_index <= entry_index;
    end
  end

  // Layers 0 to 2 wait here, the last layer joins them on completion
  logic [31:0]  held_layer [3];
  logic [127:0] collected;

  for (genvar l = 0; l < 3; l++) begin : g_hold
    logic this_layer;

    assign this_layer = entry_layer == 2'(l);
    assign collected[32*l +: 32] = this_layer ? entry_data : held_layer[l];

    logic        layer_clk;
    logic [31:0] layer;

    prec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((sample & this_layer) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      layer <= entry_data;
    end

    assign held_layer[l] = layer;
  end

  assign collected[127:96] = entry_data;

  // ==========================================================================
  // Subcarrier register
  // ==========================================================================

  logic         assembled_valid;
  logic [127:0] assembled_layers;
  logic [47:0]  assembled_matrix;
  logic [1:0]   assembled_norm;
  logic         assembled_half;
  logic [8:0]   assembled_position;
  logic [7:0]   assembled_row;
  logic         assembled_row_read;
  logic         assembled_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembled_valid <= 1'b0;
    end else begin
      assembled_valid <= complete;
    end
  end

  logic assembled_clk;

  prec_clock_gate u_assembled_gate (
    .clk         (clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembled_clk)
  );

  always_ff @(posedge assembled_clk) begin
    assembled_layers   <= collected;
    assembled_matrix   <= symbol_matrix;
    assembled_norm     <= symbol_norm;
    assembled_half     <= symbol_half;
    assembled_position <= entry_position;
    assembled_row      <= entry_index[8:1];
    assembled_row_read <= (entry_position == 9'd0) | ~entry_index[0];
    assembled_last     <= entry_eos;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  if (CAL_MULTIPLIERS == 4) begin : g_direct
    assign subcarrier_valid    = assembled_valid;
    assign subcarrier_phase    = 1'b0;
    assign subcarrier_layers   = assembled_layers;
    assign subcarrier_matrix   = assembled_matrix;
    assign subcarrier_norm     = assembled_norm;
    assign subcarrier_half     = assembled_half;
    assign subcarrier_position = assembled_position;
    assign subcarrier_row      = assembled_row;
    assign subcarrier_row_read = assembled_row_read;
    assign subcarrier_last     = assembled_last;
  end else begin : g_queued
    localparam int ITEM_BITS = 198;

    logic [ITEM_BITS-1:0] push_item;
    logic [ITEM_BITS-1:0] issue_item;
    logic                 item_row_read;

    assign push_item = {assembled_layers, assembled_matrix, assembled_norm, assembled_half,
                        assembled_position, assembled_row, assembled_row_read, assembled_last};

    prec_slice_issue #(
      .WIDTH (ITEM_BITS)
    ) u_issue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (assembled_valid),
      .push_item   (push_item),
      .issue_valid (subcarrier_valid),
      .issue_phase (subcarrier_phase),
      .issue_item  (issue_item)
    );

    assign subcarrier_layers   = issue_item[197:70];
    assign subcarrier_matrix   = issue_item[69:22];
    assign subcarrier_norm     = issue_item[21:20];
    assign subcarrier_half     = issue_item[19];
    assign subcarrier_position = issue_item[18:10];
    assign subcarrier_row      = issue_item[9:2];
    assign item_row_read       = issue_item[1];
    assign subcarrier_last     = issue_item[0];

    // The row is read once, in the first phase
    assign subcarrier_row_read = item_row_read & ~subcarrier_phase;
  end

  // ==========================================================================
  // Symbol end
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_end <= 1'b0;
    end else begin
      symbol_end <= entry_valid & entry_eos;
    end
  end

  always_ff @(posedge clk) begin
    symbol_end_half  <= symbol_half;
    symbol_end_empty <= entry_empty;
  end

endmodule
