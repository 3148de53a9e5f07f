// ----------------------------------------------------------------------------
// prec_slice_issue.sv    Two-phase subcarrier issue queue
// ----------------------------------------------------------------------------

module prec_slice_issue #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_item,

  output logic             issue_valid,
  output logic             issue_phase,
  output logic [WIDTH-1:0] issue_item
);

  // A one-layer subcarrier can complete one cycle after a multi-layer one,
  // so one subcarrier may wait behind the one being issued.
  logic [1:0]       count;
  logic [WIDTH-1:0] waiting_item;
  logic             pop;

  assign issue_valid = count != 2'd0;
  assign pop         = issue_valid & issue_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      issue_phase <= 1'b0;
    end else begin
      count       <= count + {1'b0, push} - {1'b0, pop};
      issue_phase <= issue_valid & ~issue_phase;
    end
  end

  logic issue_load;
  logic issue_shift;
  logic waiting_load;
  logic issue_clk;
  logic waiting_clk;

  assign issue_load   = push & (count == 2'd0 || (count == 2'd1 && pop));
  assign issue_shift  = pop & (count == 2'd2);
  assign waiting_load = push & (count == 2'd2 || (count == 2'd1 && !pop));

  prec_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load | issue_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  prec_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_item <= issue_shift ? waiting_item : push_item;
  end

  always_ff @(posedge waiting_clk) begin
    waiting_item <= push_item;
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
      assert (!(push && count == 2'd2 && !pop));
    end
  end

endmodule
