// ----------------------------------------------------------------------------
// prec_bench_pkg.sv    Codebook, arithmetic and records of the scoreboard
// ----------------------------------------------------------------------------

package prec_bench_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_PERM     = 16'h0008;
  localparam logic [15:0] ADDR_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_CAL_ROW  = 16'h0010;
  localparam logic [15:0] ADDR_CAL_ANT0 = 16'h0014;
  localparam logic [15:0] ADDR_CAL_ANT1 = 16'h0018;
  localparam logic [15:0] ADDR_CAL_ANT2 = 16'h001C;
  localparam logic [15:0] ADDR_CAL_ANT3 = 16'h0020;
  localparam logic [15:0] ADDR_SYMBOLS  = 16'h0024;
  localparam logic [15:0] ADDR_BURSTS   = 16'h0028;
  localparam logic [15:0] ADDR_LAST     = ADDR_BURSTS;

  localparam logic [31:0] ID_VALUE      = 32'h5052_0100;
  localparam logic [7:0]  PERM_RESET    = 8'hE4;

  // STATUS bits
  localparam int STATUS_TPMI   = 0;
  localparam int STATUS_BINS   = 1;
  localparam int STATUS_SOP    = 2;
  localparam int STATUS_ORPHAN = 3;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_ABORTED = 2;

  function automatic bit register_supported(logic [15:0] address, logic [2:0] size);
    return (size == HSIZE_WORD) && (address[1:0] == 2'b00) && (address <= ADDR_LAST);
  endfunction

  // ==========================================================================
  // Codebook, 3GPP TS 38.211 clause 6.3.1.5, transform precoding disabled
  // ==========================================================================

  // Rows of W for ports 0 to 3, separated by spaces, one character per
  // layer: 0, + (1), - (-1), j (j) and J (-j)
  function automatic string codebook_rows(int layers, int tpmi);
    case (layers)

      // Table 6.3.1.5-3
      1: case (tpmi)
        0:  return "+ 0 0 0";
        1:  return "0 + 0 0";
        2:  return "0 0 + 0";
        3:  return "0 0 0 +";
        4:  return "+ 0 + 0";
        5:  return "+ 0 - 0";
        6:  return "+ 0 j 0";
        7:  return "+ 0 J 0";
        8:  return "0 + 0 +";
        9:  return "0 + 0 -";
        10: return "0 + 0 j";
        11: return "0 + 0 J";
        12: return "+ + + +";
        13: return "+ + j j";
        14: return "+ + - -";
        15: return "+ + J J";
        16: return "+ j + j";
        17: return "+ j j -";
        18: return "+ j - J";
        19: return "+ j J +";
        20: return "+ - + -";
        21: return "+ - j J";
        22: return "+ - - +";
        23: return "+ - J j";
        24: return "+ J + J";
        25: return "+ J j +";
        26: return "+ J - j";
        27: return "+ J J -";
        default: return "";
      endcase

      // Table 6.3.1.5-5
      2: case (tpmi)
        0:  return "+0 0+ 00 00";
        1:  return "+0 00 0+ 00";
        2:  return "+0 00 00 0+";
        3:  return "00 +0 0+ 00";
        4:  return "00 +0 00 0+";
        5:  return "00 00 +0 0+";
        6:  return "+0 0+ +0 0J";
        7:  return "+0 0+ +0 0j";
        8:  return "+0 0+ J0 0+";
        9:  return "+0 0+ J0 0-";
        10: return "+0 0+ -0 0J";
        11: return "+0 0+ -0 0j";
        12: return "+0 0+ j0 0+";
        13: return "+0 0+ j0 0-";
        14: return "++ ++ +- +-";
        15: return "++ ++ jJ jJ";
        16: return "++ jj +- jJ";
        17: return "++ jj jJ -+";
        18: return "++ -- +- -+";
        19: return "++ -- jJ Jj";
        20: return "++ JJ +- Jj";
        21: return "++ JJ jJ +-";
        default: return "";
      endcase

      // Table 6.3.1.5-6
      3: case (tpmi)
        0:  return "+00 0+0 00+ 000";
        1:  return "+00 0+0 +00 00+";
        2:  return "+00 0+0 -00 00+";
        3:  return "+++ +-+ ++- +--";
        4:  return "+++ +-+ jjJ jJJ";
        5:  return "+++ -+- ++- -++";
        6:  return "+++ -+- jjJ Jjj";
        default: return "";
      endcase

      // Table 6.3.1.5-7
      4: case (tpmi)
        0:  return "+000 0+00 00+0 000+";
        1:  return "++00 00++ +-00 00+-";
        2:  return "++00 00++ jJ00 00jJ";
        3:  return "++++ +-+- ++-- +--+";
        4:  return "++++ +-+- jjJJ jJJj";
        default: return "";
      endcase

      default: return "";
    endcase
  endfunction

  // Highest TPMI of each codebook subset, 3GPP TS 38.214 clause 6.1.1.1
  function automatic int subset_limit(int subset, int layers);
    case (subset)
      0: case (layers)
        1:       return 27;
        2:       return 21;
        3:       return 6;
        default: return 4;
      endcase
      1: case (layers)
        1:       return 11;
        2:       return 13;
        default: return 2;
      endcase
      default: case (layers)
        1:       return 3;
        2:       return 5;
        default: return 0;
      endcase
    endcase
  endfunction

  function automatic bit tpmi_allowed(int subset, int layers, int tpmi);
    return tpmi <= subset_limit(subset, layers);
  endfunction

  function automatic int norm_code(int layers, int tpmi);
    case (layers)
      1:       return 0;
      2:       return (tpmi <= 13) ? 0 : 1;
      3:       return (tpmi <= 2) ? 0 : 2;
      default: return (tpmi == 0) ? 0 : ((tpmi <= 2) ? 1 : 3);
    endcase
  endfunction

  function automatic int norm_constant(int code);
    case (code)
      0:       return 16384;
      1:       return 11585;
      2:       return 9459;
      default: return 8192;
    endcase
  endfunction

  // Entry code: bit 2 nonzero, bits 1:0 quarter turns
  function automatic logic [2:0] entry_code(byte character);
    case (character)
      "+":     return 3'b100;
      "j":     return 3'b101;
      "-":     return 3'b110;
      "J":     return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  // Entry (p, l) at bits 3*(4*p+l), all zero for a disallowed TPMI
  function automatic logic [47:0] decode_matrix(int subset, int layers, int tpmi);
    logic [47:0] matrix;
    string       rows;

    matrix = '0;
    if (!tpmi_allowed(subset, layers, tpmi)) begin
      return matrix;
    end

    rows = codebook_rows(layers, tpmi);
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < layers; l++) begin
        matrix[3*(4*p+l) +: 3] = entry_code(rows.getc(p*(layers+1) + l));
      end
    end
    return matrix;
  endfunction

  // ==========================================================================
  // Sample arithmetic
  // ==========================================================================

  function automatic int saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int sample_i(logic [31:0] sample);
    return int'($signed(sample[31:16]));
  endfunction

  function automatic int sample_q(logic [31:0] sample);
    return int'($signed(sample[15:0]));
  endfunction

  function automatic logic [31:0] pack_sample(int i, int q);
    logic [31:0] sample;
    sample[31:16] = i[15:0];
    sample[15:0]  = q[15:0];
    return sample;
  endfunction

  // Port value z_p from the layer symbols (layer l at bits 32*l)
  function automatic logic [31:0] precode_port(logic [47:0] matrix, int norm, int layers,
                                               logic [127:0] layer_samples, int port);
    longint     sum_i;
    longint     sum_q;
    longint     k;
    int         xi;
    int         xq;
    logic [2:0] code;

    sum_i = 0;
    sum_q = 0;
    for (int l = 0; l < layers; l++) begin
      code = matrix[3*(4*port+l) +: 3];
      xi   = sample_i(layer_samples[32*l +: 32]);
      xq   = sample_q(layer_samples[32*l +: 32]);
      if (code[2]) begin
        case (code[1:0])
          2'd0: begin sum_i += xi; sum_q += xq; end
          2'd1: begin sum_i -= xq; sum_q += xi; end
          2'd2: begin sum_i -= xi; sum_q -= xq; end
          2'd3: begin sum_i += xq; sum_q -= xi; end
        endcase
      end
    end

    k = norm_constant(norm);
    return pack_sample(saturate16((sum_i * k + 16384) >>> 15),
                       saturate16((sum_q * k + 16384) >>> 15));
  endfunction

  // Calibration weight I at bits 23:12, Q at bits 11:0, value w / 1024
  function automatic logic [31:0] calibrate(logic [31:0] sample, logic [23:0] weight);
    longint ui;
    longint uq;
    longint ci;
    longint cq;

    ui = sample_i(sample);
    uq = sample_q(sample);
    ci = longint'($signed(weight[23:12]));
    cq = longint'($signed(weight[11:0]));
    return pack_sample(saturate16((ui * ci - uq * cq + 512) >>> 10),
                       saturate16((ui * cq + uq * ci + 512) >>> 10));
  endfunction

  function automatic logic [23:0] weight_from_register(logic [31:0] word);
    return {word[27:16], word[11:0]};
  endfunction

  function automatic logic [31:0] register_from_weight(logic [23:0] weight);
    return {4'h0, weight[23:12], 4'h0, weight[11:0]};
  endfunction

  // ==========================================================================
  // Bench transactions
  // ==========================================================================

  typedef struct {
    bit           sop;
    logic [1:0]   layers;
    logic [4:0]   tpmi;
    logic [11:0]  start_bin;
    logic [12:0]  bin_count;
    logic [255:0] data;
    int           gap;
  } beat_t;

  typedef struct {
    int           antenna;
    int           start_bin;
    longint       launch;
  } request_t;

  typedef struct {
    int           id;
    bit           select;
    logic [1:0]   trans;
    logic [15:0]  address;
    bit           write;
    logic [2:0]   size;
    logic [2:0]   burst;
    logic [31:0]  wdata;
    int           other_waits;
  } ahb_request_t;

  typedef struct {
    bit           done;
    int           response;
    logic [31:0]  rdata;
    longint       data_cycle;
    longint       data_fabric;
    longint       end_cycle;
    longint       end_fabric;
    int           waits;
  } ahb_result_t;

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  // One symbol as opened at the input, with the settings it may have sampled
  class symbol_record;
    int          index;
    int          layers;
    int          tpmi;
    int          start_bin;
    int          bin_count;
    int          total;
    int          received;
    logic [31:0] samples[];
    longint      open_cycle;
    longint      complete_cycle;
    bit          complete;
    int          beats;
    bit          input_quiet;
    bit          finish_seen;
    bit          finish_exact;

    // Candidate PERM and CTRL.SUBSET pairs, narrowed as lanes match
    int          option_count;
    logic [7:0]  option_perm[8];
    logic [1:0]  option_subset[8];
    logic [47:0] option_matrix[8];
    int          option_norm[8];
    int          option_alive;

    // Calibration table when the symbol opened, and rows committed later
    logic [23:0] weights[1024];
    bit          row_known[256];
    int          late_rows[$];
    logic [95:0] late_weights[$];
    bit          late_fixed;

    int          antenna_mask;
    int          bursts;
    longint      first_request_cycle;
    bit          moved_on;
    longint      release_edge;

    function new(int index, int layers, int tpmi, int start_bin, int bin_count);
      this.index       = index;
      this.layers      = layers;
      this.tpmi        = tpmi;
      this.start_bin   = start_bin;
      this.bin_count        = bin_count;
      this.total       = bin_count * layers;
      this.received    = 0;
      this.samples     = new[bin_count * layers];
      this.complete    = 0;
      this.beats       = 0;
      this.input_quiet = 0;
      this.finish_seen = 0;
      this.finish_exact = 0;
      this.option_count = 0;
      this.option_alive = 0;
      this.late_fixed  = 0;
      this.antenna_mask = 0;
      this.bursts      = 0;
      this.first_request_cycle = -1;
      this.moved_on    = 0;
      this.release_edge = 0;
    endfunction

    function bit add_option(logic [7:0] perm, logic [1:0] subset);
      for (int i = 0; i < option_count; i++) begin
        if (option_perm[i] == perm && option_subset[i] == subset) begin
          return 1;
        end
      end
      if (option_count == 8) begin
        return 0;
      end
      option_perm[option_count]   = perm;
      option_subset[option_count] = subset;
      option_matrix[option_count] = decode_matrix(int'(subset), layers, tpmi);
      option_norm[option_count]   = norm_code(layers, tpmi);
      option_alive |= 1 << option_count;
      option_count++;
      return 1;
    endfunction
  endclass

  // One accepted IFFT request and the beats it is due to return
  class burst_record;
    symbol_record symbol;
    int           antenna;
    int           start_bin;
    longint       accept_cycle;
    longint       first_beat_cycle;
    int           request_index;

    function new(symbol_record symbol, int antenna, int start_bin, longint accept_cycle,
                 longint first_beat_cycle, int request_index);
      this.symbol           = symbol;
      this.antenna          = antenna;
      this.start_bin        = start_bin;
      this.accept_cycle     = accept_cycle;
      this.first_beat_cycle = first_beat_cycle;
      this.request_index    = request_index;
    endfunction
  endclass

endpackage
