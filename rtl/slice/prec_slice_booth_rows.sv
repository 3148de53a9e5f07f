// ----------------------------------------------------------------------------
// prec_slice_booth_rows.sv    Radix-4 Booth partial product rows
// ----------------------------------------------------------------------------

module prec_slice_booth_rows (
  input  logic [15:0]    sample,
  input  logic [5:0]     one,
  input  logic [5:0]     two,
  input  logic [5:0]     negative,
  output logic [173:0]   rows,
  output logic           last_negative
);

  // Row k holds digit k times the sample at bit 2k, with its top bit inverted
  // for sign extension. The one that completes a negated row is carried in the
  // free bit 2k of the next row.
  for (genvar k = 0; k < 6; k++) begin : g_row
    logic [16:0] magnitude;
    logic [16:0] signed_row;
    logic [28:0] row;

    assign magnitude  = one[k] ? {sample[15], sample} : (two[k] ? {sample, 1'b0} : 17'd0);
    assign signed_row = magnitude ^ {17{negative[k]}};

    if (k == 0) begin : g_first
      assign row = {12'd0, ~signed_row[16], signed_row[15:0]};
    end else begin : g_next
      assign row = 29'({~signed_row[16], signed_row[15:0], 1'b0, negative[k-1]}) << (2 * k - 2);
    end

    assign rows[29*k +: 29] = row;
  end

  assign last_negative = negative[5];

endmodule
