// ----------------------------------------------------------------------------
// prec_tb.sv    Self-checking top-level testbench of prec_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module prec_tb;

  import prec_bench_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int READ_LATENCY   = 9;
  localparam int LATENCY_LIMIT  = 10;
  localparam int READY_BEATS    = 9;
  localparam int BURST_BEATS    = 512;

  // A core reset takes effect by the second edge after the pin falls and
  // clears ifft_data two cycles later. After the pin rises, the ready outputs
  // stay low for seven edges and in_ready rises at the eighth or ninth.
  localparam int RESET_FALL     = 2;
  localparam int RESET_TAIL     = 7;
  localparam int DATA_CLEAR     = 2;
  localparam int READY_RISE     = 8;

  // A half returns to the write side 516 edges after the request for the
  // fourth distinct antenna is accepted, four edges before that burst's last
  // beat
  localparam int RELEASE_MARGIN = 4;

  // The port rules give no time from a free half to the opening of a symbol
  // that waits for it, so the bench allows two edges, one register stage for
  // the half and one for in_ready
  localparam int FREE_TO_OPEN   = 2;

  // A symbol is finished FINISH_BASE + L edges after its last beat, later
  // by at most FINISH_WAIT when its last entries queue in the dispatch FIFOs
  // or its last words wait behind SRAM reads. The wait is zero for a quiet
  // symbol (Interface Specification, section 4.3).
  localparam int FINISH_BASE    = 24;
  localparam int FINISH_WAIT    = 17;
  localparam int QUIET_INPUT    = 16;
  localparam int QUIET_READS    = 16;

  // Bounds the bench sets where the port rules give none, well above the
  // planned pipeline depths
  localparam int EVENT_LAG      = 32;
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam int ERROR_LIMIT    = 20;

  localparam int KIND_REGISTER  = 0;
  localparam int KIND_REFUSED   = 1;
  localparam int KIND_NO_WAIT   = 2;
  localparam int KIND_OTHER     = 3;

  // ==========================================================================
  // Run settings, clocks and random numbers
  // ==========================================================================

  string           test_name;
  int              seed;
  real             core_period;
  real             fabric_period;
  real             fabric_offset;
  longint unsigned random_state;

  logic            core_clk;
  logic            fabric_clk;
  logic            core_rst_n;
  logic            ahb_hresetn;

  longint          cycle;
  longint          fabric_cycle;
  int              error_count;
  bit              finished;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         in_valid;
  logic         in_ready;
  logic         in_sop;
  logic [255:0] in_data;
  logic [1:0]   in_layers;
  logic [4:0]   in_tpmi;
  logic [11:0]  in_start_bin;
  logic [12:0]  in_bins;

  logic         ifft_req_valid;
  logic         ifft_req_ready;
  logic [1:0]   ifft_req_antenna;
  logic [11:0]  ifft_req_start_bin;
  logic         ifft_valid;
  logic [255:0] ifft_data;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [19:0]  scan_out;

  prec_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_sop             (in_sop),
    .in_data            (in_data),
    .in_layers          (in_layers),
    .in_tpmi            (in_tpmi),
    .in_start_bin       (in_start_bin),
    .in_bins            (in_bins),
    .ifft_req_valid     (ifft_req_valid),
    .ifft_req_ready     (ifft_req_ready),
    .ifft_req_antenna   (ifft_req_antenna),
    .ifft_req_start_bin (ifft_req_start_bin),
    .ifft_valid         (ifft_valid),
    .ifft_data          (ifft_data),
    .fabric_clk         (fabric_clk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (20'h0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Driver and vector state
  // ==========================================================================

  beat_t    beat_queue[$];
  beat_t    presented_beat;
  bit       beat_presented;
  longint   presented_edge;
  longint   half_free_edge;
  int       beat_gap;
  bit       input_flush;
  int       beats_accepted;

  request_t request_queue[$];
  request_t presented_request;
  bit       request_presented;
  bit       request_flush;
  int       requests_accepted;
  int       bursts_completed;

  bit           vector_mode;
  int           vector_first_request;
  logic [255:0] vector_lookup[int];

  symbol_record symbol_by_index[int];
  longint       accept_cycles[$];
  longint       sweep_anchor;
  int           sweep_parity;
  bit           background_stop;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // First edge after the pin fell and first edge after it rose
  longint reset_assert_edge;
  longint reset_release_edge;
  bit     ready_rise_pending;
  int     core_resets;

  function automatic bit reset_window(longint edge_index);
    return edge_index >= reset_assert_edge && edge_index <= reset_release_edge + RESET_TAIL;
  endfunction

  function automatic bit reset_settled(longint edge_index);
    return edge_index >= reset_assert_edge + RESET_FALL &&
           edge_index <= reset_release_edge + RESET_TAIL;
  endfunction

  // Asserts between edges, a fraction of a period after the next edge (or
  // after now), and holds the pin low for exactly the given number of edges
  task automatic core_reset(int edges, real phase, bit align = 1);
    if (align) begin
      @(posedge core_clk);
    end
    #(core_period * phase);
    core_rst_n = 1'b0;
    core_reset_asserted();
    #(core_period * edges);
    core_rst_n = 1'b1;
    reset_release_edge = cycle;
    ready_rise_pending = 1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!in_ready && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!in_ready) begin
      fail("in_ready stays low after core reset");
    end
  endtask

  // ==========================================================================
  // Register and table model
  // ==========================================================================

  logic [1:0]  reg_subset;
  logic [7:0]  reg_perm;
  logic [7:0]  reg_cal_row;
  logic [23:0] reg_staged[4];
  logic [3:0]  status_expected;
  logic [3:0]  status_maybe;
  longint      status_event_cycle[4];

  logic [23:0] cal_weight[1024];
  bit          cal_known[256];

  // Row commits, end cycle -1 while in flight or undecided
  int          commit_row[$];
  logic [95:0] commit_weights[$];
  longint      commit_start[$];
  longint      commit_end[$];

  // PERM and CTRL writes in flight, either of whose values a symbol opened
  // during the data phase may take
  logic [15:0] setting_address[$];
  logic [7:0]  setting_value[$];

  // Writes cut by a fabric reset, settled by the next read
  logic [31:0] uncertain_value[logic [15:0]];

  longint      symbol_open_cycles[$];
  longint      burst_accept_cycles[$];

  function automatic void registers_to_reset();
    reg_subset  = 2'd0;
    reg_perm    = PERM_RESET;
    reg_cal_row = 8'd0;
    for (int a = 0; a < 4; a++) begin
      reg_staged[a] = '0;
    end
    status_expected = '0;
    status_maybe    = '0;
    for (int b = 0; b < 4; b++) begin
      status_event_cycle[b] = -1000;
    end
    setting_address.delete();
    setting_value.delete();
    uncertain_value.delete();
    symbol_open_cycles.delete();
    burst_accept_cycles.delete();
  endfunction

  function automatic void status_event(int bit_index, longint edge_index);
    status_expected[bit_index]    = 1'b1;
    status_maybe[bit_index]       = 1'b0;
    status_event_cycle[bit_index] = edge_index;
  endfunction

  function automatic int count_until(longint events[$], longint limit);
    int count;
    count = 0;
    foreach (events[i]) begin
      if (events[i] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Symbol and burst scoreboard
  // ==========================================================================

  symbol_record symbols[$];
  burst_record  bursts[$];
  int           symbol_index;
  int           request_index;
  bit           input_open;
  bit           input_dropping;
  symbol_record open_symbol;
  longint       first_burst_start[int];
  int           lanes_checked;
  int           latency_low;
  int           latency_high;

  longint       last_beat_edge;
  longint       last_burst_end;
  symbol_record watched_symbol;
  int           finish_low;
  int           finish_high;
  int           finish_count;
  int           finish_exact_count;

  function automatic symbol_record head_symbol();
    foreach (symbols[i]) begin
      if (!symbols[i].moved_on) begin
        return symbols[i];
      end
    end
    return null;
  endfunction

  function automatic void scoreboard_clear();
    symbols.delete();
    bursts.delete();
    input_open     = 0;
    input_dropping = 0;
    open_symbol    = null;
    half_free_edge = -1;
    watched_symbol = null;
  endfunction

  function automatic void core_reset_asserted();
    reset_assert_edge  = cycle;
    reset_release_edge = 64'h3fff_ffff_ffff_ffff;
    ready_rise_pending = 0;
    core_resets++;
    registers_to_reset();
    scoreboard_clear();
    input_flush   = 1;
    request_flush = 1;
  endfunction

  function automatic bit bins_valid(int bin_count);
    return bin_count >= 4 && bin_count <= 4096 && bin_count % 4 == 0;
  endfunction

  // Nothing queued in the dispatch FIFOs and no SRAM read near the last writes
  function automatic bit symbol_quiet(symbol_record symbol);
    return symbol.input_quiet && (symbol.layers > 1 || symbol.beats <= 2) &&
           last_burst_end + QUIET_READS < symbol.complete_cycle;
  endfunction

  function automatic longint finish_earliest(symbol_record symbol);
    return symbol.complete_cycle + FINISH_BASE + symbol.layers;
  endfunction

  function automatic longint finish_latest(symbol_record symbol);
    return finish_earliest(symbol) + (symbol_quiet(symbol) ? 0 : FINISH_WAIT);
  endfunction

  function automatic bit subset_allows(logic [1:0] subset, int layers, int tpmi);
    return tpmi_allowed(int'(subset), layers, tpmi);
  endfunction

  function automatic void open_new_symbol(beat_t beat, longint edge_index);
    symbol_record symbol;
    logic [7:0]   perms[$];
    logic [1:0]   subsets[$];
    int           allowed;
    int           held;

    symbol = new(symbol_index, int'(beat.layers) + 1, int'(beat.tpmi), int'(beat.start_bin),
                 int'(beat.bin_count));
    symbol_index++;
    symbol.open_cycle = edge_index;

    // Settings the descriptor may sample
    perms.push_back(reg_perm);
    subsets.push_back(reg_subset);
    foreach (setting_address[i]) begin
      if (setting_address[i] == ADDR_PERM) begin
        perms.push_back(setting_value[i]);
      end else begin
        subsets.push_back(setting_value[i][1:0]);
      end
    end
    foreach (perms[i]) begin
      foreach (subsets[j]) begin
        if (!symbol.add_option(perms[i], subsets[j])) begin
          fail("bench: too many settings in flight for one symbol");
        end
      end
    end

    allowed = 0;
    foreach (subsets[j]) begin
      allowed += subset_allows(subsets[j], symbol.layers, symbol.tpmi);
    end
    if (allowed == 0) begin
      status_event(STATUS_TPMI, edge_index);
    end else if (allowed < subsets.size()) begin
      status_maybe[STATUS_TPMI] = 1'b1;
    end

    for (int i = 0; i < 1024; i++) begin
      symbol.weights[i] = cal_weight[i];
    end
    for (int r = 0; r < 256; r++) begin
      symbol.row_known[r] = cal_known[r];
    end

    // Half of the symbol two back released
    held = 0;
    foreach (symbols[i]) begin
      if (!symbols[i].moved_on || edge_index < symbols[i].release_edge - RELEASE_MARGIN) begin
        held++;
      end
    end
    if (held >= 2) begin
      fail($sformatf("symbol %0d opened while both halves hold unread symbols", symbol.index));
    end

    symbols.push_back(symbol);
    symbol_by_index[symbol.index] = symbol;
    symbol_open_cycles.push_back(edge_index);
    open_symbol = symbol;
    input_open  = 1;
  endfunction

  function automatic void take_lanes(beat_t beat, longint edge_index);
    int lanes;
    lanes = open_symbol.total - open_symbol.received;
    if (lanes > 8) begin
      lanes = 8;
    end
    for (int k = 0; k < lanes; k++) begin
      open_symbol.samples[open_symbol.received] = beat.data[32*k +: 32];
      open_symbol.received++;
    end
    open_symbol.beats++;
    if (open_symbol.received == open_symbol.total) begin
      open_symbol.complete       = 1;
      open_symbol.complete_cycle = edge_index;
      input_open  = 0;
      open_symbol = null;
    end
  endfunction

  function automatic void accept_beat(beat_t beat, longint edge_index);
    bit quiet;

    beats_accepted++;
    quiet          = edge_index > last_beat_edge + QUIET_INPUT;
    last_beat_edge = edge_index;
    if (reset_window(edge_index)) begin
      return;
    end

    if (input_open) begin
      if (beat.sop) begin
        status_event(STATUS_SOP, edge_index);
      end
      take_lanes(beat, edge_index);
    end else if (beat.sop) begin
      if (!bins_valid(int'(beat.bin_count))) begin
        status_event(STATUS_BINS, edge_index);
        input_dropping = 1;
        return;
      end
      input_dropping = 0;
      open_new_symbol(beat, edge_index);
      open_symbol.input_quiet = quiet;
      take_lanes(beat, edge_index);
    end else if (!input_dropping) begin
      status_event(STATUS_ORPHAN, edge_index);
    end
  endfunction

  // Commits that may land inside a symbol end after it opens and start
  // before it is first read
  function automatic void fix_late_commits(symbol_record symbol, longint edge_index);
    foreach (commit_row[i]) begin
      if ((commit_end[i] < 0 || commit_end[i] >= symbol.open_cycle) &&
          commit_start[i] <= edge_index) begin
        symbol.late_rows.push_back(commit_row[i]);
        symbol.late_weights.push_back(commit_weights[i]);
      end
    end
    symbol.late_fixed = 1;
  endfunction

  function automatic void accept_request(request_t request, longint edge_index);
    symbol_record symbol;
    burst_record  burst;
    longint       last_beat;
    longint       first_beat;
    int           mask;

    requests_accepted++;
    if (reset_window(edge_index)) begin
      return;
    end
    burst_accept_cycles.push_back(edge_index);
    accept_cycles.push_back(edge_index);

    symbol = head_symbol();
    if (symbol == null || !symbol.complete) begin
      fail("request accepted with no finished symbol");
      return;
    end

    first_beat = edge_index + READ_LATENCY;
    if (bursts.size() > 0) begin
      last_beat = bursts[$].first_beat_cycle + BURST_BEATS - 1;
      if (last_beat + 1 > first_beat) begin
        first_beat = last_beat + 1;
      end
    end
    last_burst_end = first_beat + BURST_BEATS - 1;
    if (first_beat - edge_index > LATENCY_LIMIT) begin
      fail($sformatf("request accepted %0d cycles before its first beat can follow",
                     first_beat - edge_index));
    end

    if (!symbol.late_fixed) begin
      fix_late_commits(symbol, edge_index);
      symbol.first_request_cycle = edge_index;
      first_burst_start[symbol.index] = first_beat;
    end
    symbol.bursts++;

    mask = symbol.antenna_mask | (1 << request.antenna);
    if (mask == 15 && symbol.antenna_mask != 15) begin
      symbol.moved_on     = 1;
      symbol.release_edge = first_beat + BURST_BEATS - 1;
      half_free_edge      = symbol.release_edge - RELEASE_MARGIN;
    end
    symbol.antenna_mask = mask;

    burst = new(symbol, request.antenna, request.start_bin, edge_index, first_beat, request_index);
    request_index++;
    bursts.push_back(burst);
  endfunction

  // A lane outside the symbol is zero. Inside, it must match one of the
  // settings that the symbol may have sampled, the same for all its lanes.
  function automatic void check_lane(burst_record burst, int beat, int lane, logic [31:0] actual);
    symbol_record symbol;
    int           bin;
    int           offset;
    int           row;
    int           subcarrier;
    logic [127:0] layer_samples;
    logic [23:0]  candidates[$];
    logic [31:0]  port_value;
    logic [31:0]  expected;
    logic [31:0]  first_expected;
    bit           have_expected;
    int           matched;
    int           port;

    symbol = burst.symbol;
    bin    = (burst.start_bin + 8 * beat + lane) % 4096;
    offset = (bin - symbol.start_bin + 4096) % 4096;
    lanes_checked++;

    if (offset >= symbol.bin_count) begin
      if (actual != 32'h0) begin
        fail($sformatf("symbol %0d antenna %0d beat %0d lane %0d bin %0d outside the symbol: got %08h, expected 0",
                       symbol.index, burst.antenna, beat, lane, bin, actual));
      end
      return;
    end

    row = bin / 16;
    if (symbol.row_known[row]) begin
      candidates.push_back(symbol.weights[4 * row + burst.antenna]);
    end
    foreach (symbol.late_rows[i]) begin
      if (symbol.late_rows[i] == row) begin
        candidates.push_back(symbol.late_weights[i][24 * burst.antenna +: 24]);
      end
    end
    if (candidates.size() == 0) begin
      fail($sformatf("bench: calibration row %0d used by symbol %0d was never written", row, symbol.index));
      return;
    end

    subcarrier    = offset;
    layer_samples = '0;
    for (int l = 0; l < symbol.layers; l++) begin
      layer_samples[32*l +: 32] = symbol.samples[symbol.layers * subcarrier + l];
    end

    matched        = 0;
    first_expected = '0;
    have_expected  = 0;
    for (int o = 0; o < symbol.option_count; o++) begin
      if (symbol.option_alive[o]) begin
        port       = int'(symbol.option_perm[o][2 * burst.antenna +: 2]);
        port_value = precode_port(symbol.option_matrix[o], symbol.option_norm[o], symbol.layers,
                                  layer_samples, port);
        foreach (candidates[c]) begin
          expected = calibrate(port_value, candidates[c]);
          if (!have_expected) begin
            first_expected = expected;
            have_expected  = 1;
          end
          if (expected == actual) begin
            matched |= 1 << o;
          end
        end
      end
    end

    if (matched == 0) begin
      fail($sformatf("symbol %0d (L %0d TPMI %0d) antenna %0d r0 %0d beat %0d lane %0d bin %0d: got %08h, expected %08h",
                     symbol.index, symbol.layers, symbol.tpmi, burst.antenna, burst.start_bin,
                     beat, lane, bin, actual, first_expected));
    end else begin
      symbol.option_alive &= matched;
    end
  endfunction

  // ==========================================================================
  // Port rules at every core edge
  // ==========================================================================

  // The beat sampled at this edge counts as left: ifft_req_ready was set
  // before it was delivered
  function automatic void check_request_ready(longint edge_index);
    symbol_record symbol;
    bit           pending;
    bit           running;
    longint       beats_left;
    bit           allowed;
    bit           unread;
    bit           finished_for_sure;
    int           latency;

    symbol     = head_symbol();
    pending    = 0;
    running    = 0;
    beats_left = 0;
    foreach (bursts[i]) begin
      if (bursts[i].first_beat_cycle > edge_index) begin
        pending = 1;
      end else begin
        running    = 1;
        beats_left = bursts[i].first_beat_cycle + BURST_BEATS - edge_index;
      end
    end

    allowed = symbol != null && symbol.complete && symbol.complete_cycle < edge_index &&
              !pending && (!running || beats_left <= READY_BEATS);
    unread  = allowed && symbol.bursts == 0;
    finished_for_sure = allowed && (symbol.bursts > 0 || edge_index >= finish_latest(symbol));

    if (ifft_req_ready && !allowed) begin
      if (symbol == null || !symbol.complete) begin
        fail("ifft_req_ready high with no finished symbol");
      end else if (pending) begin
        fail("ifft_req_ready high while a request waits for its burst");
      end else begin
        fail($sformatf("ifft_req_ready high with %0d beats of the running burst left", beats_left));
      end
    end
    if (ifft_req_ready && unread && edge_index < finish_earliest(symbol)) begin
      fail($sformatf("symbol %0d (L %0d) readable %0d edges after its last beat, expected at least %0d",
                     symbol.index, symbol.layers, edge_index - symbol.complete_cycle,
                     finish_earliest(symbol) - symbol.complete_cycle));
    end
    if (!ifft_req_ready && finished_for_sure) begin
      if (symbol.bursts > 0) begin
        fail($sformatf("ifft_req_ready low while symbol %0d is finished and the engine can take a request",
                       symbol.index));
      end else begin
        fail($sformatf("symbol %0d (L %0d%0s) not readable %0d edges after its last beat, expected at most %0d",
                       symbol.index, symbol.layers, symbol_quiet(symbol) ? ", quiet" : "",
                       edge_index - symbol.complete_cycle, finish_latest(symbol) - symbol.complete_cycle));
      end
    end

    // The finish edge is seen exactly when ready rises while nothing else
    // holds it low
    if (unread && !symbol.finish_seen) begin
      if (ifft_req_ready) begin
        symbol.finish_seen = 1;
        if (watched_symbol == symbol) begin
          latency = int'(edge_index - symbol.complete_cycle);
          finish_low  = latency < finish_low ? latency : finish_low;
          finish_high = latency > finish_high ? latency : finish_high;
          finish_count++;
          if (symbol_quiet(symbol)) begin
            symbol.finish_exact = 1;
            finish_exact_count++;
          end
        end
      end
      watched_symbol = symbol;
    end else begin
      watched_symbol = null;
    end
  endfunction

  function automatic void check_ifft_beat(longint edge_index);
    burst_record burst;
    int          beat;

    if (bursts.size() == 0) begin
      if (ifft_valid) begin
        fail("ifft_valid with no burst requested");
      end
      return;
    end

    burst = bursts[0];
    if (edge_index < burst.first_beat_cycle) begin
      if (ifft_valid) begin
        fail($sformatf("first beat %0d cycles after the accepting edge, expected %0d",
                       edge_index - burst.accept_cycle, burst.first_beat_cycle - burst.accept_cycle));
        void'(bursts.pop_front());
      end
      return;
    end

    beat = int'(edge_index - burst.first_beat_cycle);
    if (beat == 0 && ifft_valid) begin
      if (edge_index - burst.accept_cycle < latency_low) begin
        latency_low = int'(edge_index - burst.accept_cycle);
      end
      if (edge_index - burst.accept_cycle > latency_high) begin
        latency_high = int'(edge_index - burst.accept_cycle);
      end
    end
    if (!ifft_valid) begin
      fail($sformatf("beat %0d of the burst for antenna %0d missing (accepted at cycle %0d)",
                     beat, burst.antenna, burst.accept_cycle));
      void'(bursts.pop_front());
      return;
    end

    for (int lane = 0; lane < 8; lane++) begin
      check_lane(burst, beat, lane, ifft_data[32*lane +: 32]);
    end
    if (vector_mode) begin
      check_vector_beat(burst.request_index - vector_first_request, beat);
    end
    if (beat == BURST_BEATS - 1) begin
      void'(bursts.pop_front());
      bursts_completed++;
    end
  endfunction

  function automatic void prune_symbols(longint edge_index);
    while (symbols.size() > 0 && symbols[0].moved_on && edge_index > symbols[0].release_edge) begin
      void'(symbols.pop_front());
    end
  endfunction

  // ==========================================================================
  // Symbol input and IFFT request drivers
  // ==========================================================================

  always @(posedge core_clk) begin
    longint edge_index;
    edge_index = cycle;

    if (ready_rise_pending && edge_index >= reset_release_edge) begin
      if (in_ready) begin
        if (edge_index - reset_release_edge < READY_RISE || edge_index - reset_release_edge > READY_RISE + 1) begin
          fail($sformatf("in_ready first high %0d edges after core_rst_n rose, expected %0d or %0d",
                         edge_index - reset_release_edge, READY_RISE, READY_RISE + 1));
        end
        ready_rise_pending = 0;
      end else if (edge_index - reset_release_edge > READY_RISE + 1) begin
        fail($sformatf("in_ready still low %0d edges after core_rst_n rose", edge_index - reset_release_edge));
        ready_rise_pending = 0;
      end
    end

    if (!ifft_valid && ifft_data != '0 &&
        !(edge_index >= reset_assert_edge && edge_index <= reset_assert_edge + RESET_FALL + DATA_CLEAR)) begin
      fail($sformatf("ifft_data %064h with ifft_valid low", ifft_data));
    end

    if (reset_settled(edge_index)) begin
      if (in_ready) begin
        fail("in_ready high during core reset");
      end
      if (ifft_req_ready) begin
        fail("ifft_req_ready high during core reset");
      end
      if (ifft_valid) begin
        fail("ifft_valid high during core reset");
      end
    end else if (!reset_window(edge_index)) begin
      check_request_ready(edge_index);
      check_ifft_beat(edge_index);
    end

    if (in_valid && in_ready) begin
      accept_beat(presented_beat, edge_index);
      beat_presented = 0;
    end
    if (ifft_req_valid && ifft_req_ready) begin
      accept_request(presented_request, edge_index);
      request_presented = 0;
    end

    // Symbol held back only by the halves
    if (beat_presented && presented_beat.sop && !input_open && presented_edge + 1 < half_free_edge &&
        edge_index == half_free_edge + FREE_TO_OPEN && !reset_window(edge_index) && symbols.size() > 0 &&
        symbols[$].complete && finish_latest(symbols[$]) <= half_free_edge) begin
      fail($sformatf("symbol waiting since cycle %0d not opened %0d cycles after a half was free at %0d",
                     presented_edge, FREE_TO_OPEN, half_free_edge));
    end
    prune_symbols(edge_index);

    // Next beat
    if (input_flush) begin
      beat_queue.delete();
      beat_presented = 0;
      beat_gap       = 0;
      input_flush    = 0;
    end
    if (!beat_presented && beat_queue.size() > 0) begin
      if (beat_gap < beat_queue[0].gap) begin
        beat_gap++;
      end else begin
        presented_beat = beat_queue.pop_front();
        beat_presented = 1;
        presented_edge = edge_index;
        beat_gap       = 0;
      end
    end
    in_valid <= beat_presented;
    if (beat_presented) begin
      in_sop       <= presented_beat.sop;
      in_layers    <= presented_beat.layers;
      in_tpmi      <= presented_beat.tpmi;
      in_start_bin <= presented_beat.start_bin;
      in_bins      <= presented_beat.bin_count;
      in_data      <= presented_beat.data;
    end else begin
      in_sop       <= random_word() % 2;
      in_layers    <= random_word();
      in_tpmi      <= random_word();
      in_start_bin <= random_word();
      in_bins      <= random_word();
      in_data      <= random_wide();
    end

    // Next request
    if (request_flush) begin
      request_queue.delete();
      request_presented = 0;
      request_flush     = 0;
    end
    if (!request_presented && request_queue.size() > 0 && edge_index >= request_queue[0].launch) begin
      presented_request = request_queue.pop_front();
      request_presented = 1;
    end
    ifft_req_valid <= request_presented;
    if (request_presented) begin
      ifft_req_antenna   <= presented_request.antenna[1:0];
      ifft_req_start_bin <= presented_request.start_bin[11:0];
    end else begin
      ifft_req_antenna   <= random_word();
      ifft_req_start_bin <= random_word();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  ahb_request_t ahb_queue[$];
  ahb_result_t  ahb_results[int];
  int           ahb_next_id;

  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           data_active;
  int           data_kind;
  int           data_waits;
  bit           data_error_first;

  bit           other_phase;
  bit           other_ready;
  int           other_waits_left;

  logic [31:0]  read_data_held;
  bit           read_data_known;

  int           fabric_reset_request;
  int           fabric_reset_count;
  bit           slave_reset_previous;
  int           fabric_resets;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  function automatic ahb_request_t idle_filler();
    ahb_request_t filler;
    filler.id          = -1;
    filler.select      = random_word() % 2;
    filler.trans       = HTRANS_IDLE;
    filler.address     = random_word();
    filler.write       = random_word() % 2;
    filler.size        = random_word();
    filler.burst       = random_word();
    filler.wdata       = random_word();
    filler.other_waits = 0;
    return filler;
  endfunction

  function automatic int transfer_kind(ahb_request_t request);
    if (!request.select) begin
      return KIND_OTHER;
    end
    if (request.trans == HTRANS_IDLE || request.trans == HTRANS_BUSY) begin
      return KIND_NO_WAIT;
    end
    if (register_supported(request.address, request.size)) begin
      return KIND_REGISTER;
    end
    return KIND_REFUSED;
  endfunction

  function automatic void finish_transfer(ahb_request_t request, int response, logic [31:0] rdata);
    ahb_result_t result;
    if (request.id < 0) begin
      return;
    end
    result            = ahb_results[request.id];
    result.done       = 1;
    result.response   = response;
    result.rdata      = rdata;
    result.end_cycle  = cycle;
    result.end_fabric = fabric_cycle;
    result.waits      = data_waits;
    ahb_results[request.id] = result;
    if (transfer_kind(request) == KIND_REGISTER && !request.write) begin
      read_data_known = response == RESPONSE_OKAY;
      read_data_held  = rdata;
    end
    if (transfer_kind(request) == KIND_REGISTER) begin
      if (response == RESPONSE_ERROR && !core_reset_overlaps(result.data_cycle, result.end_cycle)) begin
        fail($sformatf("%0s of %04h ended ERROR with no core reset", request.write ? "write" : "read",
                       request.address));
      end
      register_access_end(request, result);
    end
  endfunction

  function automatic void start_data_phase();
    ahb_result_t result;
    data_active       = 1;
    data_phase        = address_phase;
    data_kind         = transfer_kind(address_phase);
    data_waits        = 0;
    data_error_first  = 0;
    if (address_phase.id >= 0) begin
      result            = ahb_results[address_phase.id];
      result.data_cycle = cycle;
      result.data_fabric = fabric_cycle;
      ahb_results[address_phase.id] = result;
    end
    if (data_kind == KIND_REGISTER) begin
      register_access_start(address_phase);
    end
  endfunction

  // One data-phase cycle of a transfer to the design
  function automatic void check_response();
    case (data_kind)
      KIND_NO_WAIT: begin
        if (!(ahb_hreadyout && !ahb_hresp)) begin
          fail($sformatf("IDLE or BUSY transfer not given a zero-wait OKAY (HREADYOUT %0b HRESP %0b)",
                         ahb_hreadyout, ahb_hresp));
        end
        if (ahb_hreadyout) begin
          finish_transfer(data_phase, RESPONSE_OKAY, ahb_hrdata);
          data_active = 0;
        end
      end

      // One OKAY wait state, then the two-cycle ERROR
      KIND_REFUSED: begin
        if (!data_error_first) begin
          if (data_waits == 0 && !ahb_hresp) begin
            if (ahb_hreadyout) begin
              fail($sformatf("unsupported access to %04h size %0d answered OKAY", data_phase.address,
                             data_phase.size));
              finish_transfer(data_phase, RESPONSE_OKAY, ahb_hrdata);
              data_active = 0;
            end
            data_waits++;
          end else begin
            if (ahb_hreadyout || !ahb_hresp || data_waits != 1) begin
              fail($sformatf("unsupported access to %04h size %0d: HREADYOUT %0b HRESP %0b after %0d wait states, expected 0 1 after 1",
                             data_phase.address, data_phase.size, ahb_hreadyout, ahb_hresp, data_waits));
            end
            data_error_first = 1;
            if (ahb_hreadyout) begin
              finish_transfer(data_phase, ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY, ahb_hrdata);
              data_active = 0;
            end
          end
        end else begin
          if (!(ahb_hreadyout && ahb_hresp)) begin
            fail($sformatf("unsupported access to %04h: second cycle HREADYOUT %0b HRESP %0b, expected 1 1",
                           data_phase.address, ahb_hreadyout, ahb_hresp));
          end
          if (ahb_hreadyout) begin
            finish_transfer(data_phase, RESPONSE_ERROR, ahb_hrdata);
            data_active = 0;
          end
        end
      end

      default: begin
        if (data_error_first) begin
          if (!(ahb_hreadyout && ahb_hresp)) begin
            fail("ERROR response of a register access not completed in its second cycle");
          end
          if (ahb_hreadyout) begin
            finish_transfer(data_phase, RESPONSE_ERROR, ahb_hrdata);
            data_active = 0;
          end
        end else if (!ahb_hreadyout && ahb_hresp) begin
          data_error_first = 1;
        end else if (ahb_hreadyout && ahb_hresp) begin
          fail("ERROR response without its first cycle");
          finish_transfer(data_phase, RESPONSE_ERROR, ahb_hrdata);
          data_active = 0;
        end else if (ahb_hreadyout) begin
          if (data_waits == 0) begin
            fail($sformatf("register access to %04h answered with no wait state", data_phase.address));
          end
          finish_transfer(data_phase, RESPONSE_OKAY, ahb_hrdata);
          data_active = 0;
        end else begin
          data_waits++;
          if (data_waits == AHB_WAIT_LIMIT) begin
            fail($sformatf("register access to %04h not answered in %0d cycles",
                           data_phase.address, AHB_WAIT_LIMIT));
          end
        end
      end
    endcase
  endfunction

  always @(posedge fabric_clk) begin
    bit bus_ready;
    bit slave_reset;
    bit address_free;

    bus_ready    = ahb_hready;
    slave_reset  = !ahb_hresetn;
    address_free = 0;
    fabric_cycle <= fabric_cycle + 1;

    if (read_data_known && ahb_hrdata != read_data_held &&
        !(data_active && !data_phase.write && data_kind == KIND_REGISTER && ahb_hreadyout)) begin
      fail($sformatf("ahb_hrdata changed to %08h without a read, last read gave %08h", ahb_hrdata, read_data_held));
      read_data_held = ahb_hrdata;
    end

    if (slave_reset_previous && !(ahb_hreadyout && !ahb_hresp)) begin
      fail($sformatf("HREADYOUT %0b HRESP %0b after fabric reset, expected 1 0", ahb_hreadyout, ahb_hresp));
    end
    slave_reset_previous = slave_reset;

    if (slave_reset) begin
      if (data_active) begin
        finish_transfer(data_phase, RESPONSE_ABORTED, 'x);
      end
      finish_transfer(address_phase, RESPONSE_ABORTED, 'x);
      data_active  = 0;
      address_free = 1;
    end else begin
      if (data_active) begin
        if (data_kind == KIND_OTHER) begin
          if (bus_ready) begin
            finish_transfer(data_phase, RESPONSE_OKAY, 'x);
            data_active = 0;
          end
        end else begin
          check_response();
        end
      end
      if (bus_ready) begin
        start_data_phase();
        address_free = 1;
      end
    end

    // Other slave wait states
    if (bus_ready && !slave_reset) begin
      other_phase      <= data_kind == KIND_OTHER;
      other_ready      <= data_phase.other_waits == 0;
      other_waits_left  = data_phase.other_waits;
    end else if (other_waits_left > 0) begin
      other_waits_left--;
      other_ready <= other_waits_left == 0;
    end
    if (slave_reset) begin
      other_phase <= 0;
      other_ready <= 1;
    end

    // Fabric reset sequence
    if (fabric_reset_count > 0) begin
      fabric_reset_count--;
      ahb_hresetn <= fabric_reset_count == 0;
    end else if (fabric_reset_request > 0) begin
      fabric_reset_count   = fabric_reset_request;
      fabric_reset_request = 0;
      fabric_resets++;
      ahb_hresetn <= 1'b0;
      if (address_phase.id >= 0 && !address_free) begin
        finish_transfer(address_phase, RESPONSE_ABORTED, 'x);
      end
      address_phase = idle_filler();
      address_free  = 0;
    end

    // Next address phase, replacing an IDLE filler at any edge
    if (address_free || (address_phase.id < 0 && fabric_reset_count == 0)) begin
      if (fabric_reset_count == 0 && ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
      end else if (address_free) begin
        address_phase = idle_filler();
      end
    end
    if (fabric_reset_count > 0) begin
      address_phase = idle_filler();
    end

    ahb_hsel   <= address_phase.select;
    ahb_htrans <= address_phase.trans;
    ahb_haddr  <= address_phase.address;
    ahb_hwrite <= address_phase.write;
    ahb_hsize  <= address_phase.size;
    ahb_hburst <= address_phase.burst;
    ahb_hprot  <= {address_phase.burst, address_phase.write};
    if (bus_ready && !slave_reset && data_active && data_phase.write) begin
      ahb_hwdata <= data_phase.wdata;
    end else if (!data_active || !data_phase.write) begin
      ahb_hwdata <= random_word();
    end
  end

  function automatic int ahb_post(ahb_request_t request);
    ahb_result_t result;
    request.id   = ahb_next_id;
    ahb_next_id++;
    result.done       = 0;
    result.response   = -1;
    result.rdata      = '0;
    result.data_cycle = -1;
    result.data_fabric = -1;
    result.end_cycle  = -1;
    result.end_fabric = -1;
    result.waits      = 0;
    ahb_results[request.id] = result;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic ahb_request_t ahb_make(logic [15:0] address, bit write, logic [31:0] data);
    ahb_request_t request;
    request.id          = -1;
    request.select      = 1;
    request.trans       = HTRANS_NONSEQ;
    request.address     = address;
    request.write       = write;
    request.size        = HSIZE_WORD;
    request.burst       = random_word();
    request.wdata       = data;
    request.other_waits = 0;
    return request;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    while (!ahb_results[id].done) begin
      @(posedge fabric_clk);
    end
    result = ahb_results[id];
  endtask

  task automatic ahb_transfer(ahb_request_t request, output ahb_result_t result);
    int id;
    id = ahb_post(request);
    ahb_wait(id, result);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(ahb_make(address, 1, data), result);
    if (result.response != RESPONSE_OKAY) begin
      fail($sformatf("write of %08h to %04h ended with response %0d", data, address, result.response));
    end
  endtask

  // ==========================================================================
  // Register model updates from the bus
  // ==========================================================================

  // An access taken up to five fabric cycles after core_rst_n rises may
  // still meet the reset
  function automatic bit core_reset_overlaps(longint start_cycle, longint end_cycle);
    return reset_assert_edge <= end_cycle + 1 &&
           reset_release_edge + longint'($ceil(5.0 * fabric_period / core_period)) + 1 >= start_cycle;
  endfunction

  function automatic void register_access_start(ahb_request_t request);
    logic [95:0] weights;
    if (!request.write) begin
      return;
    end
    case (request.address)
      ADDR_PERM, ADDR_CTRL: begin
        setting_address.push_back(request.address);
        setting_value.push_back(request.address == ADDR_PERM ? request.wdata[7:0] : {6'd0, request.wdata[1:0]});
      end
      ADDR_CAL_ANT3: begin
        weights = {weight_from_register(request.wdata), reg_staged[2], reg_staged[1], reg_staged[0]};
        commit_row.push_back(int'(reg_cal_row));
        commit_weights.push_back(weights);
        commit_start.push_back(cycle);
        commit_end.push_back(-1);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void drop_setting(logic [15:0] address);
    foreach (setting_address[i]) begin
      if (setting_address[i] == address) begin
        setting_address.delete(i);
        setting_value.delete(i);
        return;
      end
    end
  endfunction

  function automatic void register_access_end(ahb_request_t request, ahb_result_t result);
    int     antenna;
    int     index;
    int     row;
    bit     overlapped;
    longint access_start;

    if (!request.write) begin
      return;
    end
    access_start = result.data_cycle;
    overlapped   = core_reset_overlaps(access_start, result.end_cycle);

    if (request.address == ADDR_CAL_ANT3) begin
      index = -1;
      for (int i = commit_row.size() - 1; i >= 0; i--) begin
        if (commit_start[i] == access_start && commit_end[i] < 0) begin
          index = i;
          break;
        end
      end
      if (index >= 0) begin
        row = commit_row[index];
        if (result.response == RESPONSE_OKAY) begin
          commit_end[index] = result.end_cycle;

          // Earlier undecided commits of the row are overwritten by this one
          for (int i = 0; i < index; i++) begin
            if (commit_row[i] == row && commit_end[i] < 0) begin
              commit_end[i] = commit_start[index];
            end
          end
          for (int a = 0; a < 4; a++) begin
            cal_weight[4 * row + a] = commit_weights[index][24 * a +: 24];
          end
          cal_known[row] = 1;
        end else begin
          // Row left partly written: undecided until rewritten
          cal_known[row] = 0;
        end
      end
    end

    if (result.response == RESPONSE_ERROR) begin
      return;
    end

    if (result.response == RESPONSE_ABORTED) begin
      case (request.address)
        ADDR_CTRL, ADDR_PERM, ADDR_CAL_ROW, ADDR_CAL_ANT0, ADDR_CAL_ANT1, ADDR_CAL_ANT2, ADDR_CAL_ANT3: begin
          uncertain_value[request.address] = request.wdata;
        end
        ADDR_STATUS: begin
          status_maybe |= request.wdata[3:0] & status_expected;
        end
        default: begin
        end
      endcase
      return;
    end

    // A reset that fell during the access has already cleared the registers
    if (overlapped && reset_assert_edge >= access_start) begin
      drop_setting(request.address);
      return;
    end

    case (request.address)
      ADDR_CTRL: begin
        reg_subset = request.wdata[1:0];
        drop_setting(ADDR_CTRL);
      end
      ADDR_PERM: begin
        reg_perm = request.wdata[7:0];
        drop_setting(ADDR_PERM);
      end
      ADDR_STATUS: begin
        for (int b = 0; b < 4; b++) begin
          if (request.wdata[b]) begin
            if (status_event_cycle[b] >= access_start - EVENT_LAG) begin
              status_maybe[b] = 1'b1;
            end else begin
              status_expected[b] = 1'b0;
              status_maybe[b]    = 1'b0;
            end
          end
        end
      end
      ADDR_CAL_ROW: begin
        reg_cal_row = request.wdata[7:0];
      end
      ADDR_CAL_ANT0, ADDR_CAL_ANT1, ADDR_CAL_ANT2, ADDR_CAL_ANT3: begin
        antenna = (int'(request.address) - int'(ADDR_CAL_ANT0)) / 4;
        reg_staged[antenna] = weight_from_register(request.wdata);
      end
      default: begin
      end
    endcase
  endfunction

  // Expected read value and the bits that are certain
  function automatic void expected_register(logic [15:0] address, output logic [31:0] value,
                                            output logic [31:0] care);
    care  = 32'hffff_ffff;
    value = '0;
    case (address)
      ADDR_ID:       value = ID_VALUE;
      ADDR_CTRL:     value = {30'd0, reg_subset};
      ADDR_PERM:     value = {24'd0, reg_perm};
      ADDR_STATUS: begin
        value = {28'd0, status_expected};
        care  = ~{28'd0, status_maybe};
      end
      ADDR_CAL_ROW:  value = {24'd0, reg_cal_row};
      ADDR_CAL_ANT0: value = register_from_weight(reg_staged[0]);
      ADDR_CAL_ANT1: value = register_from_weight(reg_staged[1]);
      ADDR_CAL_ANT2: value = register_from_weight(reg_staged[2]);
      ADDR_CAL_ANT3: value = register_from_weight(reg_staged[3]);
      default: begin
      end
    endcase
  endfunction

  function automatic bit counter_in_range(logic [31:0] value, int low, int high);
    int span;
    int offset;
    if (value[31:16] != 16'd0) begin
      return 0;
    end
    span   = high - low;
    offset = (int'(value[15:0]) - (low % 65536) + 65536) % 65536;
    return offset <= span;
  endfunction

  // Counters and STATUS allow for events still on their way to the
  // register file
  task automatic read_check(logic [15:0] address);
    ahb_result_t result;
    logic [31:0] value;
    logic [31:0] care;
    logic [31:0] status_care;
    int          low;
    int          high;

    ahb_transfer(ahb_make(address, 0, 32'h0), result);
    if (result.response != RESPONSE_OKAY) begin
      fail($sformatf("read of %04h ended with response %0d", address, result.response));
      return;
    end

    if (uncertain_value.exists(address)) begin
      expected_register(address, value, care);
      if (result.rdata != value) begin
        if (address >= ADDR_CAL_ANT0 && address <= ADDR_CAL_ANT3) begin
          reg_staged[(int'(address) - int'(ADDR_CAL_ANT0)) / 4] = weight_from_register(uncertain_value[address]);
        end else if (address == ADDR_PERM) begin
          reg_perm = uncertain_value[address][7:0];
        end else if (address == ADDR_CTRL) begin
          reg_subset = uncertain_value[address][1:0];
        end else if (address == ADDR_CAL_ROW) begin
          reg_cal_row = uncertain_value[address][7:0];
        end
      end
      uncertain_value.delete(address);
      drop_setting(address);
    end

    case (address)
      ADDR_SYMBOLS, ADDR_BURSTS: begin
        if (address == ADDR_SYMBOLS) begin
          low  = count_until(symbol_open_cycles, result.data_cycle - EVENT_LAG);
          high = symbol_open_cycles.size();
        end else begin
          low  = count_until(burst_accept_cycles, result.data_cycle - EVENT_LAG);
          high = burst_accept_cycles.size();
        end
        if (!counter_in_range(result.rdata, low, high)) begin
          fail($sformatf("%0s read %0d, expected %0d to %0d", address == ADDR_SYMBOLS ? "SYMBOLS" : "BURSTS",
                         result.rdata, low % 65536, high % 65536));
        end
      end
      default: begin
        expected_register(address, value, care);
        if (address == ADDR_STATUS) begin
          status_care = care;
          for (int b = 0; b < 4; b++) begin
            if (status_event_cycle[b] >= result.data_cycle - EVENT_LAG) begin
              status_care[b] = 1'b0;
            end
          end
          care = status_care;
        end
        if (register_supported(address, HSIZE_WORD) && ((result.rdata ^ value) & care) != 0) begin
          fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", address, result.rdata, value, care));
        end
        if (!register_supported(address, HSIZE_WORD)) begin
          fail($sformatf("bench: read_check of unmapped address %04h", address));
        end
      end
    endcase
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] value);
    ahb_result_t result;
    ahb_transfer(ahb_make(address, 0, 32'h0), result);
    if (result.response != RESPONSE_OKAY) begin
      fail($sformatf("read of %04h ended with response %0d", address, result.response));
    end
    value = result.rdata;
  endtask

  task automatic check_all_registers();
    for (int a = 0; a <= int'(ADDR_LAST); a += 4) begin
      read_check(a[15:0]);
    end
  endtask

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic logic [15:0] random_component(int amplitude);
    int value;
    if (amplitude >= 32768) begin
      case (random_word() % 4)
        0:       value = 32767;
        1:       value = -32768;
        2:       value = -32767;
        default: value = int'(random_word() % 65536) - 32768;
      endcase
    end else begin
      value = int'(random_word() % (2 * amplitude)) - amplitude;
    end
    return value[15:0];
  endfunction

  function automatic logic [23:0] random_weight(bit full_scale);
    logic [11:0] weight_i;
    logic [11:0] weight_q;
    int          value_i;
    int          value_q;
    if (full_scale) begin
      weight_i = (random_word() % 2) ? 12'h7ff : 12'h800;
      weight_q = (random_word() % 2) ? 12'h7ff : 12'h800;
    end else begin
      value_i  = random_range(-1400, 1400);
      value_q  = random_range(-700, 700);
      weight_i = value_i[11:0];
      weight_q = value_q[11:0];
    end
    return {weight_i, weight_q};
  endfunction

  // Descriptor fields of later beats and the unused lanes of a half-full
  // last beat carry noise, which the design must ignore
  task automatic send_symbol(int layers, int tpmi, int start_bin, int bin_count, int amplitude, int gap = 0,
                             int beat_gap_percent = 0);
    beat_t beat;
    int    total;
    int    count;
    int    index;

    total = bin_count * layers;
    count = (total + 7) / 8;
    if (total == 0) begin
      count = 1;
    end
    index = 0;
    for (int b = 0; b < count; b++) begin
      beat.sop       = b == 0;
      beat.layers    = (b == 0) ? layers - 1 : random_word();
      beat.tpmi      = (b == 0) ? tpmi[4:0] : random_word();
      beat.start_bin = (b == 0) ? start_bin[11:0] : random_word();
      beat.bin_count      = (b == 0) ? bin_count[12:0] : random_word();
      beat.data      = random_wide();
      for (int k = 0; k < 8; k++) begin
        if (index < total) begin
          beat.data[32*k +: 32] = {random_component(amplitude), random_component(amplitude)};
          index++;
        end
      end
      beat.gap = (b == 0) ? gap : ((random_range(1, 100) <= beat_gap_percent) ? random_range(1, 3) : 0);
      beat_queue.push_back(beat);
    end
  endtask

  task automatic send_beat(bit sop, int layers, int tpmi, int start_bin, int bin_count, int gap = 0);
    beat_t beat;
    beat.sop       = sop;
    beat.layers    = layers - 1;
    beat.tpmi      = tpmi[4:0];
    beat.start_bin = start_bin[11:0];
    beat.bin_count      = bin_count[12:0];
    beat.data      = random_wide();
    beat.gap       = gap;
    beat_queue.push_back(beat);
  endtask

  task automatic send_request(int antenna, int start_bin, longint launch = 0);
    request_t request;
    request.antenna   = antenna;
    request.start_bin = start_bin;
    request.launch    = launch;
    request_queue.push_back(request);
  endtask

  // Four requests, one per antenna in random order
  task automatic request_symbol(int start_bin = -1);
    int order[4];
    int swap;
    int other;
    for (int a = 0; a < 4; a++) begin
      order[a] = a;
    end
    for (int a = 3; a > 0; a--) begin
      other        = random_range(0, a);
      swap         = order[a];
      order[a]     = order[other];
      order[other] = swap;
    end
    for (int a = 0; a < 4; a++) begin
      send_request(order[a], start_bin < 0 ? random_range(0, 4095) : start_bin);
    end
  endtask

  task automatic wait_input_idle(int limit = 200000);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || beat_presented) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("input beats not taken");
    end
  endtask

  task automatic wait_bursts_done(int limit = 400000);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || request_presented || bursts.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("requested bursts not delivered");
    end
  endtask

  task automatic wait_quiet(int extra = 40);
    wait_input_idle();
    wait_bursts_done();
    repeat (extra) @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Each row is written with CAL_ROW, one rotating staged weight and the
  // commit, or with all four weights when full is set
  task automatic load_table(int first_row, int count, bit full, int full_scale_period = 0);
    int          last_id;
    logic [23:0] weight;
    int          row;
    bit          full_scale_row;
    ahb_result_t result;

    last_id = -1;
    for (int i = 0; i < count; i++) begin
      row    = (first_row + i) % 256;
      full_scale_row = full_scale_period > 0 && row % full_scale_period == 5;
      last_id = ahb_post(ahb_make(ADDR_CAL_ROW, 1, row));
      for (int a = 0; a < 3; a++) begin
        if (full || a == row % 3 || full_scale_row) begin
          weight  = random_weight(full_scale_row);
          last_id = ahb_post(ahb_make(ADDR_CAL_ANT0 + 16'(4 * a), 1, register_from_weight(weight) |
                                      (random_word() & 32'hf000_f000)));
        end
      end
      weight  = random_weight(full_scale_row);
      last_id = ahb_post(ahb_make(ADDR_CAL_ANT3, 1, register_from_weight(weight)));
      if (ahb_queue.size() > 32) begin
        ahb_wait(last_id, result);
      end
    end
    ahb_wait(last_id, result);
    for (int i = 0; i < count; i++) begin
      if (!cal_known[(first_row + i) % 256]) begin
        fail($sformatf("calibration row %0d not committed", (first_row + i) % 256));
      end
    end
  endtask

  // ==========================================================================
  // Vector files from the reference model
  // ==========================================================================

  function automatic void check_vector_beat(int request, int beat);
    logic [255:0] expected;
    int           key;
    key      = request * 512 + beat;
    // Read only a listed beat, an unlisted key would take the array's default
    expected = '0;
    if (vector_lookup.exists(key)) begin
      expected = vector_lookup[key];
    end
    if (ifft_data != expected) begin
      fail($sformatf("vector request %0d beat %0d: got %064h, expected %064h", request, beat, ifft_data, expected));
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic int test_budget(string name);
    case (name)
      "workload":     return 80000;
      "codebook":     return 700000;
      "wrap":         return 120000;
      "dispatch":     return 200000;
      "release":      return 200000;
      "tables":       return 150000;
      "registers":    return 150000;
      "reset_core":   return 250000;
      "reset_fabric": return 150000;
      "reset_random": return 200000;
      "vectors":      return 250000;
      default:        return 100000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "codebook":     test_codebook();
      "wrap":         test_wrap();
      "dispatch":     test_dispatch();
      "release":      test_release();
      "tables":       test_tables();
      "registers":    test_registers();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_random": test_reset_random();
      "vectors":      test_vectors();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic final_checks();
    wait_quiet();
    read_check(ADDR_STATUS);
    read_check(ADDR_SYMBOLS);
    read_check(ADDR_BURSTS);
  endtask

  function automatic int allowed_tpmi(int layers);
    return random_range(0, subset_limit(int'(reg_subset == 2'd3 ? 2'd2 : reg_subset), layers));
  endfunction

  function automatic int random_bins(int low, int high);
    return 4 * random_range((low + 3) / 4, high / 4);
  endfunction

  // ==========================================================================
  // Sustained four-layer workload
  // ==========================================================================

  task automatic test_workload();
    int  first;
    int  count;
    real per_symbol;

    write_register(ADDR_PERM, 32'h93);
    load_table(0, 256, 0);

    first = symbol_index;
    count = 6;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int s = 0; s < count; s++) begin
      send_symbol(4, s % 5, random_range(0, 4095), 4096, 12000);
      request_symbol();
    end
    wait_quiet();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // Steady state from the second symbol on
    for (int s = 1; s < count; s++) begin
      $display("symbol %0d first burst at cycle %0d, %0d after the previous", s,
               first_burst_start[first + s], first_burst_start[first + s] - first_burst_start[first + s - 1]);
    end
    per_symbol = real'(first_burst_start[first + count - 1] - first_burst_start[first + 1]) / real'(count - 2);
    $display("FIGURE cycles_per_symbol %0d", int'($ceil(per_symbol)));
    final_checks();
  endtask

  // ==========================================================================
  // Every layer count and TPMI under each subset
  // ==========================================================================

  task automatic codebook_group(int layers, int tpmis[$], bit expect_error);
    int          bin_count;
    logic [31:0] value;

    foreach (tpmis[i]) begin
      bin_count = random_bins(4, 128);
      send_symbol(layers, tpmis[i], random_range(0, 1024 - bin_count), bin_count, (i % 3 == 2) ? 32768 : 20000);
      request_symbol();
    end
    wait_input_idle();
    wait_cycles(EVENT_LAG + 8);
    read_value(ADDR_STATUS, value);
    if (value[STATUS_TPMI] != expect_error) begin
      fail($sformatf("subset %0d L %0d: STATUS.TPMI_ERR %0b, expected %0b", reg_subset, layers,
                     value[STATUS_TPMI], expect_error));
    end
    read_check(ADDR_STATUS);
    write_register(ADDR_STATUS, 32'h1);
  endtask

  task automatic test_codebook();
    logic [7:0] perms[4];
    int         high_tpmis[4];
    int         tpmis[$];
    int         limit;

    perms      = '{8'h93, 8'h1B, 8'h4E, 8'hD8};
    high_tpmis = '{8, 16, 24, 31};
    load_table(0, 64, 1);

    for (int subset = 0; subset < 4; subset++) begin
      wait_input_idle();
      write_register(ADDR_CTRL, subset);
      write_register(ADDR_PERM, perms[subset]);
      for (int layers = 1; layers <= 4; layers++) begin
        limit = subset_limit(subset, layers);

        // Allowed
        tpmis.delete();
        if (subset == 0) begin
          for (int t = 0; t <= limit; t++) begin
            tpmis.push_back(t);
          end
        end else begin
          tpmis.push_back(limit);
        end
        codebook_group(layers, tpmis, 0);

        // Not allowed, including values above the table. Subset 0 takes the
        // two values above its limit and some higher ones, not every value,
        // because a TPMI that is not allowed reads as zeros whatever it is.
        tpmis.delete();
        tpmis.push_back(limit + 1);
        if (subset == 0) begin
          tpmis.push_back(limit + 2);
          foreach (high_tpmis[i]) begin
            if (high_tpmis[i] > limit + 2) begin
              tpmis.push_back(high_tpmis[i]);
            end
          end
        end
        codebook_group(layers, tpmis, 1);
      end
    end
    final_checks();
  endtask

  // ==========================================================================
  // Wrapped symbols and read start bins (R1, R12, R8)
  // ==========================================================================

  // A one-beat symbol is written while the fourth burst of the symbol before
  // it reads antenna 2. That symbol starts on slice k and the bursts on slice
  // k + 1, so slice k reads its buffer a cycle apart from the other seven, and
  // at one offset of the last beat slice k alone meets a read. Moving every
  // first bin and start bin by one slice must leave ifft_req_ready rising at
  // the same edge (Interface Specification, section 4.3).
  task automatic rotation_sweep(int scan_offsets[$]);
    int     want_rotation[$];
    int     want_offset[$];
    int     base;
    int     scan_rotation;
    int     rotation;
    int     next_rotation;
    int     target;
    int     picked;
    int     first_request;
    int     steps;
    int     offset;
    bit     scanned;
    bit     last_step;
    longint first_edge;
    longint fourth_edge;
    longint rise[int][8];
    bit     seen[int][8];
    int     met[$];
    int     previous_offset;
    int     previous_rotation;
    longint previous_fourth;

    wait_quiet(4);
    base          = 8 * random_range(0, 510);
    scan_rotation = random_range(0, 7);
    foreach (scan_offsets[i]) begin
      want_rotation.push_back(scan_rotation);
      want_offset.push_back(scan_offsets[i]);
    end
    rotation = scan_rotation;
    send_symbol(1, allowed_tpmi(1), base + rotation, 8, 16000);
    first_request   = accept_cycles.size() + request_queue.size() + int'(request_presented);
    sweep_anchor    = -1;
    previous_offset = -1;
    scanned         = 0;
    last_step       = 0;
    steps           = 0;

    while (1) begin

      // Offset of this step, and the first slice of the symbol it writes
      picked = -1;
      foreach (want_rotation[i]) begin
        if (picked < 0 && want_rotation[i] == rotation) begin
          picked = i;
        end
      end
      target = scan_offsets[0];
      if (picked >= 0) begin
        target = want_offset[picked];
        want_rotation.delete(picked);
        want_offset.delete(picked);
      end
      next_rotation = (want_rotation.size() > 0) ? want_rotation[0] : rotation;

      if (last_step) begin
        sweep_end(base + rotation + 1, first_request, first_edge);
      end else begin
        sweep_step(2, base + rotation + 1, target, base + next_rotation, first_request, first_edge, offset,
                   fourth_edge);
        steps++;
        if (picked >= 0 && offset != target) begin
          want_rotation.push_back(rotation);
          want_offset.push_back(target);
        end
      end

      // Result of the step before
      if (previous_offset >= 0) begin
        rise[previous_offset][previous_rotation] = first_edge - previous_fourth;
        seen[previous_offset][previous_rotation] = 1;
      end
      if (last_step) begin
        break;
      end

      // Offsets where the scan met a read, for every other slice
      if (!scanned && !(scan_rotation inside {want_rotation}) &&
          !(picked >= 0 && rotation == scan_rotation && offset == target)) begin
        scanned = 1;
        foreach (scan_offsets[i]) begin
          if (seen[scan_offsets[i]][scan_rotation] &&
              rise[scan_offsets[i]][scan_rotation] > scan_offsets[i] + FINISH_BASE + 1 &&
              rise[scan_offsets[i]][scan_rotation] > BURST_BEATS) begin
            met.push_back(scan_offsets[i]);
          end
        end
        for (int r = 1; r < 8; r++) begin
          foreach (met[i]) begin
            want_rotation.push_back((scan_rotation + r) % 8);
            want_offset.push_back(met[i]);
          end
        end
      end

      previous_offset   = offset;
      previous_rotation = rotation;
      previous_fourth   = fourth_edge;
      rotation          = next_rotation;
      last_step         = (scanned && want_rotation.size() == 0) || steps == 48;
    end

    if (met.size() == 0) begin
      fail("bench: no offset of the rotation sweep met a read");
    end
    if (want_rotation.size() > 0) begin
      fail($sformatf("bench: rotation sweep left %0d offsets unreached after %0d steps", want_rotation.size(), steps));
    end
    foreach (met[i]) begin
      for (int r = 0; r < 8; r++) begin
        if (!seen[met[i]][r]) begin
          fail($sformatf("bench: rotation sweep reached offset %0d without slice %0d", met[i], r));
        end else if (rise[met[i]][r] != rise[met[i]][scan_rotation]) begin
          fail($sformatf("last beat %0d edges after a fourth burst: readable at +%0d from slice %0d, +%0d from slice %0d",
                         met[i], rise[met[i]][scan_rotation], scan_rotation, rise[met[i]][r], r));
        end
      end
    end
    $display("rotation sweep: %0d steps, reads met at %0d offsets", steps, met.size());
  endtask

  task automatic test_wrap();
    int starts[4];
    int read_starts[$];
    int sweep_offsets[$];
    int layers;
    int bin_count;

    starts      = '{1, 8, 31, 4095};
    read_starts = '{4089, 4090, 4091, 4092, 4093, 4094, 4095, 0, 1, 8, 31, 4088, 7, 4095, 4089, 4093};
    write_register(ADDR_PERM, 32'h39);
    load_table(0, 256, 0);

    // Each half is written four times with different data
    for (int i = 0; i < 8; i++) begin
      layers = ((i + i / 4) % 4) + 1;
      bin_count   = (i < 4) ? 4096 : 4092;
      send_symbol(layers, allowed_tpmi(layers), starts[i % 4], bin_count, 16000);
      for (int a = 0; a < 4; a++) begin
        send_request((a + i) % 4, read_starts.size() > 0 ? read_starts.pop_front() : random_range(4089, 4095));
      end
    end

    // Every slice timed against the others
    sweep_offsets = '{486, 487, 488, 489};
    rotation_sweep(sweep_offsets);
    final_checks();
  endtask

  // ==========================================================================
  // Short symbols, mixed layer counts and back-to-back symbols
  // ==========================================================================

  task automatic send_and_request(int layers, int start_bin, int bin_count, int amplitude = 16000);
    send_symbol(layers, allowed_tpmi(layers), start_bin, bin_count, amplitude);
    request_symbol();
  endtask

  task automatic test_dispatch();
    int sequence_layers[6];

    write_register(ADDR_PERM, 32'h6C);
    load_table(0, 256, 0);

    // 4-bin symbols at every first bin mod 8 among full-band symbols (R2)
    for (int m = 0; m < 8; m++) begin
      if (m % 2 == 0) begin
        send_and_request(random_range(1, 4), random_range(0, 4095), 4096);
      end
      send_and_request(random_range(1, 4), 8 * random_range(0, 511) + m, 4);
    end

    // Full-band four-layer pairs, the second from bin 5 or 6 (R4)
    for (int second = 5; second <= 6; second++) begin
      wait_quiet(4);
      send_and_request(4, 0, 4096);
      send_and_request(4, second, 4096);
    end

    // Back-to-back pairs with mixed L and random first bins (R4, R10)
    for (int p = 0; p < 2; p++) begin
      wait_quiet(4);
      send_and_request(random_range(1, 4), random_range(0, 4095), random_bins(4, 2048));
      send_and_request(random_range(1, 4), random_range(0, 4095), random_bins(4, 2048));
    end

    // Runs of 4-bin symbols of every L, two at a time as there are two halves (R4)
    for (int layers = 1; layers <= 4; layers++) begin
      wait_quiet(4);
      send_and_request(layers, random_range(0, 4095), 4);
      send_and_request(layers, random_range(0, 4095), 4);
    end

    // Four layers then one, then L changing on every symbol (R5)
    wait_quiet(4);
    send_and_request(4, random_range(0, 4095), 256);
    send_and_request(1, random_range(0, 4095), 256);
    sequence_layers = '{3, 2, 1, 4, 2, 3};
    foreach (sequence_layers[i]) begin
      send_and_request(sequence_layers[i], random_range(0, 4095), random_bins(4, 512));
    end

    // Quiet symbols, timed exactly. A three-layer 4-bin symbol ends in the
    // slice of its fourth bin two cycles after the slice of its third, so
    // every slice is the last to finish once.
    send_quiet(1, random_range(0, 4095), 12);
    send_quiet(2, random_range(0, 4095), 8);
    send_quiet(4, random_range(0, 4095), 4);
    for (int last = 0; last < 8; last++) begin
      send_quiet(3, 8 * random_range(0, 511) + (last + 5) % 8, 4);
    end
    final_checks();
  endtask

  task automatic send_quiet(int layers, int start_bin, int bin_count);
    int index;
    wait_quiet(QUIET_INPUT + QUIET_READS);
    index = symbol_index;
    send_and_request(layers, start_bin, bin_count);
    wait_quiet(4);
    if (!(symbol_by_index.exists(index) && symbol_by_index[index].finish_exact)) begin
      fail($sformatf("bench: quiet symbol %0d was not timed", index));
    end
  endtask

  // ==========================================================================
  // Half release and request timing (R3)
  // ==========================================================================

  task automatic wait_moved_on(int index);
    int waited;
    waited = 0;
    while (!(symbol_by_index.exists(index) && symbol_by_index[index].moved_on) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("symbol %0d never read by four antennas", index));
    end
  endtask

  task automatic wait_accepted(int count);
    int waited;
    waited = 0;
    while (accept_cycles.size() < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Every step writes a one-layer 40-bin symbol. Each slice flushes its first
  // word into every antenna's write queue about 24 cycles after the in_sop
  // beat, and its fifth sample two cycles later. Two back-to-back bursts of the
  // symbol before it, the first starting on lane 1 and the second on lane 3,
  // read one antenna in three cycles in a row from 3 cycles after the second
  // is accepted. The symbol opens 21 to 23 cycles before that acceptance, so
  // that both flushes meet the reads on every antenna.
  task automatic burst_start_sweep();
    int     older_bin;
    int     newer_bin;
    int     index;
    int     antenna;
    int     first_request;
    longint chain_edge;
    longint second_edge;
    int     offset;
    bit     reached[4][int];

    wait_quiet(4);
    older_bin = 8 * random_range(0, 511);
    send_symbol(1, allowed_tpmi(1), older_bin, 40, 16000);
    while (!ifft_req_ready) begin
      @(posedge core_clk);
    end
    chain_edge = cycle + 2;

    for (int k = 0; k < 16; k++) begin
      antenna     = k / 4;
      second_edge = chain_edge + BURST_BEATS;

      // Five bursts of the older symbol, back to back
      first_request = accept_cycles.size() + request_queue.size() + int'(request_presented);
      send_request(antenna, (older_bin + 8) % 4096, chain_edge - 1);
      send_request(antenna, (older_bin + 24) % 4096);
      for (int a = 1; a < 4; a++) begin
        send_request((antenna + a) % 4, random_range(0, 4095));
      end

      // Newer symbol
      index     = symbol_index;
      newer_bin = 8 * random_range(0, 511);
      while (cycle < second_edge - 24 + k % 2) begin
        @(posedge core_clk);
      end
      send_symbol(1, allowed_tpmi(1), newer_bin, 40, 16000);
      while (!symbol_by_index.exists(index)) begin
        @(posedge core_clk);
      end
      offset = int'(second_edge - symbol_by_index[index].open_cycle);
      reached[antenna][offset] = 1;

      wait_accepted(first_request + 2);
      if (accept_cycles[first_request] != chain_edge || accept_cycles[first_request + 1] != second_edge) begin
        fail($sformatf("bench: bursts timed for cycles %0d and %0d accepted at %0d and %0d", chain_edge,
                       second_edge, accept_cycles[first_request], accept_cycles[first_request + 1]));
      end

      chain_edge += 5 * BURST_BEATS + (k / 2) % 2;
      older_bin   = newer_bin;
    end
    request_symbol();
    wait_quiet(4);

    // Both alignments reached on every antenna
    for (int a = 0; a < 4; a++) begin
      for (int offset_needed = 22; offset_needed <= 23; offset_needed++) begin
        if (!reached[a].exists(offset_needed)) begin
          fail($sformatf("bench: no symbol opened %0d cycles before the lane-3 burst of antenna %0d",
                         offset_needed, a));
        end
      end
    end
  endtask

  // One step of the read sweeps. The symbol written last is read by four
  // bursts, the fourth on the given antenna, and a one-beat symbol follows
  // whose last beat is accepted target edges after that burst's request.
  // While the input is idle, in_ready toggles in step with the last half
  // release, so the second burst is held back an edge when the beat would
  // otherwise land an edge late.
  task automatic sweep_step(int antenna, int read_start, int target, int start_bin, inout int first_request,
                            output longint first_edge, output int offset, output longint fourth_edge);
    int delay;
    int index;

    send_request((antenna + 1) % 4, read_start);
    wait_accepted(first_request + 1);
    first_edge = accept_cycles[first_request];
    delay      = 0;
    if (sweep_anchor >= 0) begin
      delay = int'((sweep_anchor + sweep_parity - first_edge - 3 * BURST_BEATS - target) & 1);
    end
    send_request((antenna + 2) % 4, read_start, first_edge + BURST_BEATS - 1 + delay);
    send_request((antenna + 3) % 4, read_start);
    send_request(antenna, read_start);

    wait_accepted(first_request + 4);
    fourth_edge = accept_cycles[first_request + 3];
    index       = symbol_index;
    while (cycle < fourth_edge + target - 2) begin
      @(posedge core_clk);
    end
    send_symbol(1, allowed_tpmi(1), start_bin, 8, 16000);
    while (!(symbol_by_index.exists(index) && symbol_by_index[index].complete)) begin
      @(posedge core_clk);
    end
    offset = int'(symbol_by_index[index].complete_cycle - fourth_edge);
    if (sweep_anchor >= 0) begin
      sweep_parity = int'((symbol_by_index[index].complete_cycle - sweep_anchor) & 1);
    end
    sweep_anchor   = fourth_edge;
    first_request += 4;
  endtask

  // The last symbol of a sweep is read in full
  task automatic sweep_end(int read_start, inout int first_request, output longint first_edge);
    request_symbol(read_start);
    wait_accepted(first_request + 1);
    first_edge = accept_cycles[first_request];
    wait_quiet(4);
  endtask

  // A one-beat symbol is written while the fourth burst of the symbol before
  // it reads antenna 2, and again with that burst on antenna 3, with its last
  // beat at the same offset. ifft_req_ready must rise at the same edge for
  // both (Interface Specification, section 4.3).
  task automatic antenna_sweep(int offsets[$]);
    int     start_bin;
    int     read_start;
    int     first_request;
    int     antenna;
    int     target;
    int     next_offset;
    int     tries;
    int     offset;
    longint first_edge;
    longint fourth_edge;
    longint rise[int][4];
    bit     seen[int][4];
    int     previous_offset;
    int     previous_antenna;
    longint previous_fourth;
    int     compared;
    bit     met_read;

    wait_quiet(4);
    start_bin  = random_range(0, 4095);
    read_start = random_range(0, 4095);
    send_symbol(1, allowed_tpmi(1), start_bin, 8, 16000);
    first_request   = accept_cycles.size() + request_queue.size() + int'(request_presented);
    sweep_anchor    = -1;
    previous_offset = -1;
    antenna         = 2;
    target          = offsets[0];
    next_offset     = 1;
    tries           = 0;

    while (1) begin
      if (antenna < 0) begin
        sweep_end(read_start, first_request, first_edge);
      end else begin
        sweep_step(antenna, read_start, target, start_bin, first_request, first_edge, offset, fourth_edge);
      end
      if (previous_offset >= 0) begin
        rise[previous_offset][previous_antenna] = first_edge - previous_fourth;
        seen[previous_offset][previous_antenna] = 1;
      end
      if (antenna < 0) begin
        break;
      end
      previous_offset  = offset;
      previous_antenna = antenna;
      previous_fourth  = fourth_edge;

      // Antenna 3 at the offset that antenna 2 reached, tried again if missed
      if (antenna == 2) begin
        antenna = 3;
        target  = offset;
        tries   = 0;
      end else if (offset != target && tries < 2) begin
        tries++;
      end else if (next_offset < offsets.size()) begin
        antenna = 2;
        target  = offsets[next_offset];
        next_offset++;
      end else begin
        antenna = -1;
      end
    end

    compared = 0;
    met_read = 0;
    foreach (rise[o]) begin
      if (seen[o][2] && seen[o][3]) begin
        compared++;
        if (rise[o][2] != rise[o][3]) begin
          fail($sformatf("last beat %0d edges after a fourth burst: readable at +%0d on antenna 2, +%0d on antenna 3",
                         o, rise[o][2], rise[o][3]));
        end
        if (rise[o][2] > o + FINISH_BASE + 1 && rise[o][2] > BURST_BEATS) begin
          met_read = 1;
        end
      end
    end
    $display("antenna sweep: %0d offsets compared", compared);
    if (!met_read) begin
      fail("bench: no offset of the antenna sweep met a read");
    end
  endtask

  task automatic test_release();
    int     first;
    int     accepted_before;
    longint end_edge;
    int     antennas[$];
    int     sweep_offsets[$];

    write_register(ADDR_PERM, 32'hB1);
    load_table(0, 256, 0);

    // A request with no finished symbol waits
    accepted_before = accept_cycles.size();
    send_request(2, 77);
    wait_cycles(300);
    if (accept_cycles.size() != accepted_before) begin
      fail("request accepted with no symbol written");
    end
    send_symbol(3, 4, 600, 40, 16000);
    send_request(0, 600);
    send_request(3, 4095);
    send_request(1, 1);

    // An antenna requested twice returns the same data
    send_symbol(2, 9, 300, 64, 16000);
    antennas = '{1, 1, 3, 0, 2};
    foreach (antennas[i]) begin
      send_request(antennas[i], 296);
    end
    wait_quiet(4);

    // Next symbol finished, the one after it waiting for the half
    first = symbol_index;
    for (int i = 0; i <= 10; i++) begin
      send_symbol(1, allowed_tpmi(1), random_range(0, 4095), 4096, 16000);
    end
    request_symbol();
    for (int k = 0; k < 10; k++) begin
      wait_moved_on(first + k);
      end_edge = symbol_by_index[first + k].release_edge;
      accepted_before   = accept_cycles.size();
      send_request(k % 4, random_range(0, 4095), end_edge - k - 1);
      for (int a = 1; a < 4; a++) begin
        send_request((k + a) % 4, random_range(0, 4095));
      end
      wait_accepted(accepted_before + 1);
      if (accept_cycles[accepted_before] != end_edge - (k < READY_BEATS ? k : READY_BEATS - 1)) begin
        fail($sformatf("request presented %0d cycles before the end of a fourth burst accepted at %0d, expected %0d",
                       k, accept_cycles[accepted_before], end_edge - (k < READY_BEATS ? k : READY_BEATS - 1)));
      end
    end
    wait_quiet(4);

    // Next symbol still being written, each one the fourth-burst symbol of
    // the next step
    first = symbol_index;
    send_symbol(1, allowed_tpmi(1), random_range(0, 4095), 4096, 16000);
    request_symbol();
    for (int k = 0; k < 10; k++) begin
      wait_moved_on(first + k);
      end_edge = symbol_by_index[first + k].release_edge;
      while (cycle < end_edge - k - 4) begin
        @(posedge core_clk);
      end
      send_symbol(4, allowed_tpmi(4), random_range(0, 4095), 8, 16000);
      send_request(k % 4, random_range(0, 4095), end_edge - k - 1);
      for (int a = 1; a < 4; a++) begin
        send_request((k + a) % 4, random_range(0, 4095));
      end
    end

    // Burst starts against the write queues
    burst_start_sweep();

    // Last buffer writes against the reads of antennas 2 and 3
    sweep_offsets = '{488, 489, 490, 491};
    antenna_sweep(sweep_offsets);
    final_checks();
  endtask

  // ==========================================================================
  // Settings and calibration rows written during traffic
  // ==========================================================================

  task automatic write_row(int row, bit full_scale = 0);
    write_register(ADDR_CAL_ROW, row);
    for (int a = 0; a < 4; a++) begin
      write_register(ADDR_CAL_ANT0 + 16'(4 * a), register_from_weight(random_weight(full_scale)));
    end
  endtask

  task automatic test_tables();
    bit traffic_done;
    int row;
    int first;

    load_table(0, 256, 0);

    // Random PERM, CTRL and rows while symbols stream
    traffic_done = 0;
    fork
      begin
        for (int s = 0; s < 8; s++) begin
          send_and_request(random_range(1, 4), random_range(0, 4095), random_bins(256, 4096));
        end
        wait_quiet();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          case (random_range(0, 4))
            0:       write_register(ADDR_PERM, random_word());
            1:       write_register(ADDR_CTRL, random_range(0, 3));
            2:       write_row(random_range(0, 255));
            3:       read_check(ADDR_PERM);
            default: read_check(ADDR_CTRL);
          endcase
          wait_cycles(random_range(20, 400));
        end
      end
    join
    write_register(ADDR_CTRL, 0);

    // Row committed during a symbol and used by the next. From the third
    // pass on the input is idle at the commit, so the next symbol opens
    // within a few cycles of the OKAY and reaches every slice in that row.
    for (int i = 0; i < 6; i++) begin
      row   = random_range(0, 255);
      first = symbol_index;
      send_and_request(2, 16 * row - 8 * random_range(0, 200), 3200);
      while (!symbol_by_index.exists(first)) begin
        @(posedge core_clk);
      end
      if (i >= 2) begin
        wait_input_idle();
      end
      write_row(row, i == 3);
      send_and_request(1, 16 * row, 16);
    end
    final_checks();
  endtask

  // ==========================================================================
  // Registers, bus responses and input errors
  // ==========================================================================

  function automatic ahb_request_t ahb_custom(bit select, logic [1:0] trans, logic [15:0] address, bit write,
                                             logic [2:0] size, logic [31:0] data, int other_waits = 0);
    ahb_request_t request;
    request             = ahb_make(address, write, data);
    request.select      = select;
    request.trans       = trans;
    request.size        = size;
    request.other_waits = other_waits;
    return request;
  endfunction

  task automatic expect_response(ahb_request_t request, int response);
    ahb_result_t result;
    ahb_transfer(request, result);
    if (result.response != response) begin
      fail($sformatf("transfer to %04h (trans %0d size %0d select %0b) ended with %0d, expected %0d",
                     request.address, request.trans, request.size, request.select, result.response, response));
    end
  endtask

  task automatic check_status(logic [3:0] expected);
    logic [31:0] value;
    wait_cycles(EVENT_LAG + 8);
    read_value(ADDR_STATUS, value);
    if (value != {28'd0, expected}) begin
      fail($sformatf("STATUS %08h, expected %08h", value, expected));
    end
    read_check(ADDR_STATUS);
  endtask

  task automatic test_registers();
    int          ids[$];
    ahb_result_t result;
    logic [31:0] value;
    logic [15:0] address;
    int          sizes[$];
    int          addresses[$];
    int          count;

    // Reset values
    check_all_registers();

    // Read and write with reserved bits set
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_CTRL, random_word());
      write_register(ADDR_PERM, random_word());
      write_register(ADDR_CAL_ROW, random_word());
      for (int a = 0; a < 4; a++) begin
        write_register(ADDR_CAL_ANT0 + 16'(4 * a), random_word());
      end
      check_all_registers();
    end

    // Writes to read-only registers change nothing
    write_register(ADDR_ID, random_word());
    write_register(ADDR_SYMBOLS, random_word());
    write_register(ADDR_BURSTS, random_word());
    write_register(ADDR_STATUS, 32'hffff_ffff);
    check_all_registers();

    // A write followed at once by a read of the same register
    value = random_word();
    ids.delete();
    ids.push_back(ahb_post(ahb_make(ADDR_PERM, 1, value)));
    ids.push_back(ahb_post(ahb_make(ADDR_PERM, 0, 0)));
    ids.push_back(ahb_post(ahb_make(ADDR_CAL_ANT1, 1, ~value)));
    ids.push_back(ahb_post(ahb_make(ADDR_CAL_ANT1, 0, 0)));
    ahb_wait(ids[3], result);
    if (ahb_results[ids[1]].rdata != {24'd0, value[7:0]}) begin
      fail($sformatf("PERM read after a back-to-back write gave %08h", ahb_results[ids[1]].rdata));
    end
    if (ahb_results[ids[3]].rdata != register_from_weight(weight_from_register(~value))) begin
      fail($sformatf("CAL_ANT1 read after a back-to-back write gave %08h", ahb_results[ids[3]].rdata));
    end

    // SEQ transfers of an incrementing burst are ordinary accesses
    ids.delete();
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_NONSEQ, ADDR_CTRL, 1, HSIZE_WORD, 32'h2)));
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_SEQ, ADDR_PERM, 1, HSIZE_WORD, 32'h4B)));
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_BUSY, ADDR_STATUS, 1, HSIZE_WORD, 32'hf)));
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_SEQ, ADDR_STATUS, 1, HSIZE_WORD, 32'h0)));
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_SEQ, ADDR_CAL_ROW, 1, HSIZE_WORD, 32'h5A)));
    ahb_wait(ids[4], result);
    check_all_registers();

    // Unsupported sizes, misaligned and unmapped addresses
    sizes = '{0, 1, 3, 4, 5, 6, 7};
    foreach (sizes[i]) begin
      expect_response(ahb_custom(1, HTRANS_NONSEQ, ADDR_CTRL, 1, sizes[i], 32'h3), RESPONSE_ERROR);
      expect_response(ahb_custom(1, HTRANS_NONSEQ, ADDR_PERM, 0, sizes[i], 0), RESPONSE_ERROR);
    end
    addresses = '{'h01, 'h02, 'h03, 'h05, 'h06, 'h0B, 'h22, 'h27, 'h2A,
                  'h2C, 'h30, 'h40, 'h100, 'h1000, 'h8004, 'hFFF0, 'hFFFC};
    foreach (addresses[i]) begin
      expect_response(ahb_custom(1, HTRANS_NONSEQ, addresses[i], 1, HSIZE_WORD, 32'h1), RESPONSE_ERROR);
      expect_response(ahb_custom(1, HTRANS_NONSEQ, addresses[i], 0, HSIZE_WORD, 0), RESPONSE_ERROR);
    end

    // Back-to-back refused and supported transfers
    ids.delete();
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_NONSEQ, 16'h0031, 1, HSIZE_WORD, 32'h1)));
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_NONSEQ, ADDR_CTRL, 1, 3'd1, 32'h1)));
    ids.push_back(ahb_post(ahb_make(ADDR_CTRL, 0, 0)));
    ids.push_back(ahb_post(ahb_custom(1, HTRANS_NONSEQ, 16'h002C, 0, HSIZE_WORD, 32'h0)));
    ahb_wait(ids[3], result);
    for (int i = 0; i < 4; i++) begin
      if ((ahb_results[ids[i]].response == RESPONSE_OKAY) != (i == 2)) begin
        fail($sformatf("back-to-back transfer %0d ended with %0d", i, ahb_results[ids[i]].response));
      end
    end
    if (ahb_results[ids[2]].rdata != 32'h2) begin
      fail($sformatf("CTRL read between refused transfers gave %08h", ahb_results[ids[2]].rdata));
    end

    // IDLE and BUSY with HSEL high
    expect_response(ahb_custom(1, HTRANS_IDLE, ADDR_CTRL, 1, HSIZE_WORD, 32'h1), RESPONSE_OKAY);
    expect_response(ahb_custom(1, HTRANS_BUSY, ADDR_PERM, 1, HSIZE_WORD, 32'h0), RESPONSE_OKAY);
    expect_response(ahb_custom(1, HTRANS_IDLE, 16'h0003, 0, 3'd0, 32'h0), RESPONSE_OKAY);
    expect_response(ahb_custom(1, HTRANS_BUSY, 16'h8000, 0, 3'd7, 32'h0), RESPONSE_OKAY);

    // Another slave's transfer with wait states holds the next address phase
    ids.delete();
    ids.push_back(ahb_post(ahb_custom(0, HTRANS_NONSEQ, ADDR_CTRL, 1, HSIZE_WORD, 32'h1, 6)));
    ids.push_back(ahb_post(ahb_make(ADDR_CAL_ROW, 1, 32'hC3)));
    ids.push_back(ahb_post(ahb_custom(0, HTRANS_NONSEQ, ADDR_PERM, 1, HSIZE_WORD, 32'h0, 3)));
    ids.push_back(ahb_post(ahb_make(ADDR_CAL_ROW, 0, 0)));
    ahb_wait(ids[3], result);
    if (result.rdata != 32'hC3) begin
      fail($sformatf("CAL_ROW read after another slave's transfer gave %08h", result.rdata));
    end
    check_all_registers();

    // Input errors, their STATUS bits and what happens to the data
    write_register(ADDR_STATUS, 32'hf);
    load_table(0, 32, 1);

    // Orphan beat
    send_beat(0, 2, 1, 40, 64);
    send_and_request(2, 40, 64);
    wait_input_idle();
    check_status(4'b1000);
    write_register(ADDR_STATUS, 32'h8);
    check_status(4'b0000);

    // Invalid bin counts drop the in_sop beat and every beat up to the next
    send_beat(1, 2, 1, 10, 0);
    send_beat(0, 2, 1, 10, 64);
    send_beat(0, 2, 1, 10, 64);
    send_beat(1, 1, 0, 20, 6);
    send_beat(0, 1, 0, 20, 6);
    send_beat(1, 4, 0, 20, 4100);
    send_beat(1, 3, 0, 20, 4098);
    send_beat(0, 3, 0, 20, 4098);
    send_beat(1, 1, 0, 20, 8188);
    send_and_request(3, 200, 32);
    wait_input_idle();
    check_status(4'b0010);
    write_register(ADDR_STATUS, 32'h2);

    // in_sop inside a symbol is data of that symbol
    count = beat_queue.size();
    send_symbol(1, 2, 100, 64, 16000);
    beat_queue[count + 3].sop = 1;
    beat_queue[count + 7].sop = 1;
    request_symbol();
    wait_input_idle();
    check_status(4'b0100);

    // TPMI not allowed
    send_and_request(1, 100, 32);
    send_symbol(3, 9, 120, 24, 16000);
    request_symbol();
    wait_input_idle();
    check_status(4'b0101);

    // Every bit at once, cleared two at a time
    send_beat(0, 1, 0, 0, 4);
    send_beat(1, 1, 0, 0, 2);
    wait_input_idle();
    check_status(4'b1111);
    write_register(ADDR_STATUS, 32'h5);
    check_status(4'b1010);
    write_register(ADDR_STATUS, 32'hffff_fff0);
    check_status(4'b1010);
    write_register(ADDR_STATUS, 32'ha);
    check_status(4'b0000);
    final_checks();
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic wait_data_phase(int id);
    while (ahb_results[id].data_cycle < 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic test_reset_core();
    ahb_result_t result;
    int          id;
    int          duration;
    logic [31:0] value;
    string       pattern;
    int          row;
    int          rows[$];

    write_register(ADDR_CTRL, 1);
    write_register(ADDR_PERM, 32'h1B);
    load_table(0, 256, 0);

    // Reset in mid-traffic, table kept
    for (int s = 0; s < 4; s++) begin
      send_and_request(random_range(1, 4), random_range(0, 4095), random_bins(1024, 4096));
    end
    wait_cycles(random_range(3000, 4000));
    if (bursts.size() == 0) begin
      fail("bench: no burst running when the core reset falls");
    end
    core_reset(40, 0.37);
    wait_core_ready();
    check_all_registers();
    for (int s = 0; s < 2; s++) begin
      send_and_request(random_range(1, 4), random_range(0, 4095), 4096);
    end
    wait_quiet();

    // Beats, requests and an access waiting at the ports as the reset ends
    fork
      core_reset(40, 0.61);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(8);
        send_and_request(2, random_range(0, 4095), 64);
        @(posedge core_rst_n);
        id = ahb_post(ahb_make(ADDR_CTRL, 1, 32'h2));
        ahb_wait(id, result);
        $display("write issued as the core reset ended: response %0d", result.response);
      end
    join
    read_check(ADDR_CTRL);
    wait_quiet();

    // Access during a core reset ends with ERROR
    fork
      core_reset(300, 0.5);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(20);
        for (int write = 0; write < 2; write++) begin
          ahb_transfer(ahb_make(write ? ADDR_CTRL : ADDR_PERM, write, 32'h3), result);
          if (result.response != RESPONSE_ERROR || result.waits != 1) begin
            fail($sformatf("access during a core reset ended with %0d after %0d wait states, expected ERROR after 1",
                           result.response, result.waits));
          end
        end
      end
    join
    wait_core_ready();
    check_all_registers();

    // Reset in each cycle of a read and of a write (R14)
    write_register(ADDR_PERM, 32'h2D);
    ahb_transfer(ahb_make(ADDR_PERM, 0, 0), result);
    duration = int'(result.end_cycle - result.data_cycle);
    $display("register read takes %0d core cycles", duration);
    for (int write = 0; write < 2; write++) begin
      pattern = "";
      for (int offset = 0; offset <= duration + 2; offset++) begin
        value = random_range(0, 255);
        if (value == 32'hE4) begin
          value = 32'h1E;
        end
        write_register(ADDR_PERM, value);
        id = ahb_post(ahb_make(ADDR_PERM, write, 32'h99));
        wait_data_phase(id);
        repeat (offset) @(posedge core_clk);
        core_reset(32, 0.3, 0);
        ahb_wait(id, result);
        pattern = {pattern, result.response == RESPONSE_OKAY ? "O" : (result.response == RESPONSE_ERROR ? "E" : "?")};
        if (offset <= 1 && result.response != RESPONSE_ERROR) begin
          fail($sformatf("access met by a core reset %0d cycles into its data phase ended with %0d", offset,
                         result.response));
        end
        if (result.response == RESPONSE_OKAY && !write && result.rdata != value) begin
          fail($sformatf("read answered before a core reset gave %08h, expected %08h", result.rdata, value));
        end
        wait_core_ready();
        read_check(ADDR_PERM);
      end
      $display("core reset at data-phase offsets 0 to %0d of a %0s: %0s", duration + 2, write ? "write" : "read",
               pattern);
    end

    // Reset during a row commit
    write_row(90);
    id = ahb_post(ahb_make(ADDR_CAL_ANT3, 1, register_from_weight(random_weight(0))));
    ahb_wait(id, result);
    duration = int'(result.end_cycle - result.data_cycle);
    $display("row commit takes %0d core cycles", duration);
    pattern = "";
    for (int offset = 0; offset <= duration + 1; offset++) begin
      row = 100 + offset;
      rows.push_back(row);
      write_register(ADDR_CAL_ROW, row);
      for (int a = 0; a < 3; a++) begin
        write_register(ADDR_CAL_ANT0 + 16'(4 * a), register_from_weight(random_weight(0)));
      end
      id = ahb_post(ahb_make(ADDR_CAL_ANT3, 1, register_from_weight(random_weight(0))));
      wait_data_phase(id);
      repeat (offset) @(posedge core_clk);
      core_reset(32, 0.7, 0);
      ahb_wait(id, result);
      pattern = {pattern, result.response == RESPONSE_OKAY ? "O" : (result.response == RESPONSE_ERROR ? "E" : "?")};
      if (offset <= 1 && result.response != RESPONSE_ERROR) begin
        fail($sformatf("row commit met by a core reset %0d cycles into its data phase ended with %0d", offset,
                       result.response));
      end
      wait_core_ready();
      write_row(row);
    end
    $display("core reset at data-phase offsets 0 to %0d of a row commit: %s", duration + 1, pattern);
    send_and_request(1, 16 * rows[0], 16 * rows.size());
    send_and_request(3, 16 * rows[0] + 4, 16 * rows.size() - 8);
    final_checks();
  endtask

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  task automatic request_fabric_reset(int edges);
    @(posedge fabric_clk);
    #(0.2);
    fabric_reset_request = edges;
  endtask

  task automatic wait_fabric_reset();
    @(posedge fabric_clk);
    while (fabric_reset_count > 0 || fabric_reset_request > 0) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic test_reset_fabric();
    ahb_result_t result;
    int          id;
    int          duration;
    logic [31:0] value;
    string       pattern;
    int          rows[$];

    write_register(ADDR_CTRL, 1);
    write_register(ADDR_PERM, 32'h4E);
    load_table(0, 256, 0);

    // Reset in mid-traffic, core undisturbed
    for (int s = 0; s < 3; s++) begin
      send_and_request(random_range(1, 4), random_range(0, 4095), 4096);
    end
    wait_cycles(2500);
    id = ahb_post(ahb_make(ADDR_CAL_ROW, 0, 0));
    wait_data_phase(id);
    request_fabric_reset(6);
    wait_fabric_reset();
    ahb_wait(id, result);
    check_all_registers();
    wait_quiet();

    // Reset in each cycle of a write, read in the first cycle after it
    ahb_transfer(ahb_make(ADDR_PERM, 0, 0), result);
    duration = int'(result.end_fabric - result.data_fabric) + 2;
    $display("register read takes %0d fabric cycles", duration - 2);
    pattern  = "";
    for (int offset = 0; offset <= duration; offset++) begin
      value = random_range(0, 255);
      write_register(ADDR_PERM, value);
      id = ahb_post(ahb_make(ADDR_PERM, 1, ~value));
      while (ahb_results[id].data_fabric < 0) begin
        @(posedge fabric_clk);
      end
      repeat (offset) @(posedge fabric_clk);
      #(0.2);
      fabric_reset_request = 4;
      read_check(ADDR_PERM);
      result  = ahb_results[id];
      pattern = {pattern, result.response == RESPONSE_OKAY ? "O" : (result.response == RESPONSE_ABORTED ? "A" : "?")};
    end
    $display("fabric reset at data-phase offsets 0 to %0d of a write: %s", duration, pattern);

    // A read cut by the reset must not answer the read after it
    for (int offset = 0; offset <= duration; offset++) begin
      write_register(ADDR_CAL_ROW, random_range(0, 255));
      write_register(ADDR_PERM, random_range(0, 255));
      id = ahb_post(ahb_make(ADDR_PERM, 0, 0));
      while (ahb_results[id].data_fabric < 0) begin
        @(posedge fabric_clk);
      end
      repeat (offset) @(posedge fabric_clk);
      #(0.2);
      fabric_reset_request = 4;
      read_check(ADDR_CAL_ROW);
    end

    // Reset in each cycle of a row commit, rows rewritten and used below
    write_row(199);
    ahb_transfer(ahb_make(ADDR_CAL_ANT3, 1, register_from_weight(random_weight(0))), result);
    duration = int'(result.end_fabric - result.data_fabric) + 2;
    pattern  = "";
    rows.delete();
    for (int offset = 0; offset <= duration; offset++) begin
      rows.push_back(200 + offset);
      write_register(ADDR_CAL_ROW, 200 + offset);
      for (int a = 0; a < 3; a++) begin
        write_register(ADDR_CAL_ANT0 + 16'(4 * a), register_from_weight(random_weight(0)));
      end
      id = ahb_post(ahb_make(ADDR_CAL_ANT3, 1, register_from_weight(random_weight(0))));
      while (ahb_results[id].data_fabric < 0) begin
        @(posedge fabric_clk);
      end
      repeat (offset) @(posedge fabric_clk);
      #(0.2);
      fabric_reset_request = 4;
      read_check(ADDR_CAL_ROW);
      result  = ahb_results[id];
      pattern = {pattern, result.response == RESPONSE_OKAY ? "O" : (result.response == RESPONSE_ABORTED ? "A" : "?")};
      write_row(200 + offset);
    end
    $display("fabric reset at data-phase offsets 0 to %0d of a row commit: %s", duration, pattern);
    send_and_request(3, 16 * rows[0], 16 * rows.size());

    // NONSEQ read and write in the first and second cycles after release (R6)
    for (int order = 0; order < 4; order++) begin
      ahb_request_t idle;
      value = random_range(0, 3);
      request_fabric_reset(4);
      if (order >= 2) begin
        idle = ahb_custom(1, HTRANS_IDLE, ADDR_CTRL, 1, HSIZE_WORD, 0);
        void'(ahb_post(idle));
      end
      if (order % 2 == 0) begin
        void'(ahb_post(ahb_make(ADDR_CTRL, 1, value)));
        read_check(ADDR_CTRL);
      end else begin
        read_check(ADDR_PERM);
        write_register(ADDR_PERM, value);
        read_check(ADDR_PERM);
      end
    end
    check_all_registers();
    final_checks();
  endtask

  // ==========================================================================
  // Resets at their minimum length from a random state
  // ==========================================================================

  task automatic background_accesses();
    ahb_result_t result;
    while (!background_stop) begin
      case (random_range(0, 7))
        0: ahb_transfer(ahb_make(ADDR_PERM, 1, random_word()), result);
        1: ahb_transfer(ahb_make(ADDR_CTRL, 1, random_word()), result);
        2: ahb_transfer(ahb_make(ADDR_STATUS, 1, random_word()), result);
        3: ahb_transfer(ahb_make(ADDR_CAL_ANT0 + 16'(4 * random_range(0, 2)), 1, random_word()), result);
        4: ahb_transfer(ahb_make(ADDR_CAL_ANT3, 1, random_word()), result);
        5: ahb_transfer(ahb_custom(1, HTRANS_NONSEQ, 16'h0030, 0, HSIZE_WORD, 0), result);
        default: begin
          ahb_transfer(ahb_make(ADDR_ID, 0, 0), result);
          if (result.response == RESPONSE_OKAY && result.rdata != ID_VALUE) begin
            fail($sformatf("ID read %08h", result.rdata));
          end
        end
      endcase
      wait_cycles(random_range(2, 30));
    end
  endtask

  task automatic test_reset_random();
    string       kind_names[3];
    int          count;
    int          kind;
    int          fabric_delay;
    bit          known_before[256];

    kind_names = '{"core", "fabric", "core and fabric"};
    load_table(0, 256, 0);
    for (int round = 0; round < 5; round++) begin
      count = random_range(2, 3);
      for (int s = 0; s < count; s++) begin
        send_and_request(random_range(1, 4), random_range(0, 4095), random_bins(4, 4096));
      end
      for (int r = 0; r < 256; r++) begin
        known_before[r] = cal_known[r];
      end

      background_stop = 0;
      fork
        background_accesses();
        begin
          wait_cycles(random_range(100, 3000));
          kind = (round < 3) ? (round + seed) % 3 : random_range(0, 2);
          fabric_delay = random_range(0, 40);
          case (kind)
            0: core_reset(32, real'(random_range(5, 95)) / 100.0);
            1: begin
              request_fabric_reset(4);
              wait_fabric_reset();
            end
            default: begin
              fork
                core_reset(32, real'(random_range(5, 95)) / 100.0);
                begin
                  wait_cycles(fabric_delay);
                  request_fabric_reset(4);
                  wait_fabric_reset();
                end
              join
            end
          endcase
          $display("round %0d: %0s reset", round, kind_names[kind]);
          wait_cycles(40);
          background_stop = 1;
        end
      join
      if (kind != 1) begin
        wait_core_ready();
      end
      wait_quiet();
      check_all_registers();
      for (int r = 0; r < 256; r++) begin
        if (known_before[r] && !cal_known[r]) begin
          write_row(r);
        end
      end
    end
    write_register(ADDR_CTRL, 0);
    send_and_request(4, random_range(0, 4095), 4096);
    send_and_request(2, random_range(0, 4095), 4096);
    final_checks();
  endtask

  // ==========================================================================
  // Vector files of the reference model
  // ==========================================================================

  task automatic test_vectors();
    logic [111:0] cases[3];
    logic [47:0]  register_lines[2048];
    logic [299:0] beat_lines[1024];
    logic [15:0]  request_lines[128];
    logic [287:0] expect_lines[2048];
    int           register_count;
    int           beat_count;
    int           request_count;
    int           expect_count;
    int           last_id;
    int           symbols_before;
    int           bursts_before;
    logic [31:0]  value;
    beat_t        beat;
    ahb_result_t  result;

    $readmemh("tests/cases/cases.hex", cases, 0, 2);
    for (int c = 0; c < 3; c++) begin
      register_count = int'(cases[c][111:96]);
      beat_count     = int'(cases[c][95:80]);
      request_count  = int'(cases[c][79:64]);
      expect_count   = int'(cases[c][63:48]);
      $display("case %0d: %0d register writes, %0d beats, %0d requests, %0d expected beats", c,
               register_count, beat_count, request_count, expect_count);
      if (register_count > 2048 || beat_count > 1024 || request_count > 128 || expect_count > 2048 ||
          register_count == 0 || beat_count == 0 || request_count == 0) begin
        fail($sformatf("case %0d does not fit the bench", c));
        return;
      end
      $readmemh($sformatf("tests/cases/case%0d_registers.hex", c), register_lines, 0, register_count - 1);
      $readmemh($sformatf("tests/cases/case%0d_beats.hex", c), beat_lines, 0, beat_count - 1);
      $readmemh($sformatf("tests/cases/case%0d_requests.hex", c), request_lines, 0, request_count - 1);
      if (expect_count > 0) begin
        $readmemh($sformatf("tests/cases/case%0d_expect.hex", c), expect_lines, 0, expect_count - 1);
      end

      wait_bursts_done();
      last_id = -1;
      for (int i = 0; i < register_count; i++) begin
        last_id = ahb_post(ahb_make(register_lines[i][47:32], 1, register_lines[i][31:0]));
        if (ahb_queue.size() > 32) begin
          ahb_wait(last_id, result);
        end
      end
      ahb_wait(last_id, result);
      for (int id = last_id - register_count + 1; id <= last_id; id++) begin
        if (ahb_results[id].response != RESPONSE_OKAY) begin
          fail($sformatf("case %0d register write %0d ended with %0d", c, id - last_id + register_count - 1,
                         ahb_results[id].response));
        end
      end
      read_value(ADDR_SYMBOLS, value);
      symbols_before = int'(value);
      read_value(ADDR_BURSTS, value);
      bursts_before = int'(value);

      vector_lookup.delete();
      for (int i = 0; i < expect_count; i++) begin
        vector_lookup[int'(expect_lines[i][287:272]) * 512 + int'(expect_lines[i][271:256])] = expect_lines[i][255:0];
      end
      vector_first_request = request_index;
      vector_mode          = 1;

      for (int i = 0; i < beat_count; i++) begin
        beat.sop       = beat_lines[i][296];
        beat.layers    = beat_lines[i][293:292];
        beat.tpmi      = beat_lines[i][288:284];
        beat.start_bin = beat_lines[i][283:272];
        beat.bin_count      = beat_lines[i][268:256];
        beat.data      = beat_lines[i][255:0];
        beat.gap       = 0;
        beat_queue.push_back(beat);
      end
      for (int i = 0; i < request_count; i++) begin
        send_request(int'(request_lines[i][13:12]), int'(request_lines[i][11:0]));
      end
      wait_input_idle();
      wait_bursts_done();
      vector_mode = 0;
      if (request_index - vector_first_request != request_count) begin
        fail($sformatf("case %0d: %0d bursts, expected %0d", c, request_index - vector_first_request, request_count));
      end

      wait_cycles(EVENT_LAG + 8);
      read_value(ADDR_STATUS, value);
      if (value != {16'd0, cases[c][15:0]}) begin
        fail($sformatf("case %0d: STATUS %08h, expected %08h", c, value, cases[c][15:0]));
      end
      read_check(ADDR_STATUS);
      read_value(ADDR_SYMBOLS, value);
      if (value[15:0] - symbols_before[15:0] != cases[c][47:32]) begin
        fail($sformatf("case %0d: SYMBOLS rose by %0d, expected %0d", c, value[15:0] - symbols_before[15:0],
                       cases[c][47:32]));
      end
      read_value(ADDR_BURSTS, value);
      if (value[15:0] - bursts_before[15:0] != cases[c][31:16]) begin
        fail($sformatf("case %0d: BURSTS rose by %0d, expected %0d", c, value[15:0] - bursts_before[15:0],
                       cases[c][31:16]));
      end
    end
    final_checks();
  endtask

  // ==========================================================================
  // Start, watchdog and verdict
  // ==========================================================================

  initial begin
    real watchdog_ns;

    cycle                = 0;
    fabric_cycle         = 0;
    error_count          = 0;
    finished             = 0;
    core_clk             = 1'b0;
    fabric_clk           = 1'b0;
    core_rst_n           = 1'b0;
    ahb_hresetn          = 1'b0;
    reset_assert_edge    = 0;
    reset_release_edge   = 64'h3fff_ffff_ffff_ffff;
    ready_rise_pending   = 0;
    core_resets          = 0;
    fabric_resets        = 0;
    symbol_index         = 0;
    request_index        = 0;
    lanes_checked        = 0;
    latency_low          = 1000;
    latency_high         = 0;
    last_beat_edge       = -1000;
    last_burst_end       = -1000;
    sweep_anchor         = -1;
    sweep_parity         = 0;
    finish_low           = 1000;
    finish_high          = 0;
    finish_count         = 0;
    finish_exact_count   = 0;
    beats_accepted       = 0;
    requests_accepted    = 0;
    bursts_completed     = 0;
    beat_presented       = 0;
    beat_gap             = 0;
    input_flush          = 0;
    request_presented    = 0;
    request_flush        = 0;
    ahb_next_id          = 0;
    data_active          = 0;
    data_kind            = KIND_NO_WAIT;
    data_waits           = 0;
    data_error_first     = 0;
    other_phase          = 0;
    other_ready          = 1;
    other_waits_left     = 0;
    read_data_held       = '0;
    read_data_known      = 0;
    fabric_reset_request = 0;
    fabric_reset_count   = 8;
    slave_reset_previous = 0;
    vector_mode          = 0;
    vector_first_request = 0;
    in_valid             = 1'b0;
    in_sop               = 1'b0;
    in_data              = '0;
    in_layers            = '0;
    in_tpmi              = '0;
    in_start_bin         = '0;
    in_bins              = '0;
    ifft_req_valid       = 1'b0;
    ifft_req_antenna     = '0;
    ifft_req_start_bin   = '0;
    ahb_hsel             = 1'b0;
    ahb_haddr            = '0;
    ahb_htrans           = HTRANS_IDLE;
    ahb_hwrite           = 1'b0;
    ahb_hsize            = HSIZE_WORD;
    ahb_hburst           = '0;
    ahb_hprot            = '0;
    ahb_hwdata           = '0;
    for (int i = 0; i < 1024; i++) begin
      cal_weight[i] = '0;
    end
    for (int r = 0; r < 256; r++) begin
      cal_known[r] = 0;
    end
    registers_to_reset();
    scoreboard_clear();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    fabric_period = 2.5;
    fabric_offset = 0.137 + 0.0731 * (seed % 13);
    random_state  = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    address_phase = idle_filler();
    data_phase    = idle_filler();
    $display("test %s seed %0d core period %0.3f ns fabric offset %0.3f ns",
             test_name, seed, core_period, fabric_offset);

    // Clocks
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_offset);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    watchdog_ns = test_budget(test_name) * core_period;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      begin
        while (error_count < ERROR_LIMIT) begin
          @(posedge core_clk);
        end
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
      begin
        // Power-up reset, the core one well past its minimum
        #(core_period * 40.3);
        core_rst_n         = 1'b1;
        reset_release_edge = cycle;
        ready_rise_pending = 1;
        wait_core_ready();
        run_test(test_name);
        finish_run();
      end
    join_none
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("cycles %0d, beats accepted %0d, requests accepted %0d, bursts checked %0d, lanes checked %0d",
             cycle, beats_accepted, requests_accepted, bursts_completed, lanes_checked);
    $display("core resets %0d, fabric resets %0d, AHB transfers %0d", core_resets, fabric_resets, ahb_next_id);
    if (latency_high > 0) begin
      $display("read latency %0d to %0d cycles from the accepting edge to the first beat", latency_low, latency_high);
      $display("FIGURE read_latency_cycles %0d", latency_high);
    end
    if (finish_count > 0) begin
      $display("finish latency %0d to %0d cycles after the last beat, %0d symbols timed, %0d of them quiet",
               finish_low, finish_high, finish_count, finish_exact_count);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
