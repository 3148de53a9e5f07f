// ----------------------------------------------------------------------------
// prec_top_fifo.sv    Dispatch FIFO, up to four writes a cycle
// ----------------------------------------------------------------------------

module prec_top_fifo #(
  parameter int WIDTH = 35
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  checks_enabled,
  input  logic [2:0]            write_count,
  input  logic [3:0][WIDTH-1:0] write_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [3:0]            level
);

  logic [3:0][WIDTH-1:0] bank_head;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [4:0]            level_next;

  // Storage in four banks of two, so each entry needs only one rotation
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0][WIDTH-1:0] slots;
    logic [1:0]            index;
    logic                  row;

    assign index = 2'(b) - write_pointer[1:0];
    assign row   = write_pointer[2] ^ (({1'b0, write_pointer[1:0]} + {1'b0, index}) >= 3'd4);

    always_ff @(posedge clk) begin
      if ({1'b0, index} < write_count) begin
        slots[row] <= write_data[index];
      end
    end

    assign bank_head[b] = slots[read_pointer[2]];
  end

  assign head = bank_head[read_pointer[1:0]];

  // Pointers and level
  assign level_next = {1'b0, level} + {2'b00, write_count} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      level         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + write_count;
      read_pointer  <= read_pointer + {2'b00, pop};
      level         <= level_next[3:0];
    end
  end

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (checks_enabled) begin
      assert (level_next <= 5'd8);
      assert (!(pop && level == 4'd0));
    end
  end

endmodule
