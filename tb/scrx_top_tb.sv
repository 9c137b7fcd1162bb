// Top testbench

`timescale 1ns / 1ps

module scrx_top_tb;

  localparam int BANDS = 4;
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_ACCESSES = 256;
  localparam int REPORTED_MISMATCHES = 12;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int SYMBOLS_PER_ROUND = 128;
  localparam int ROUND_CYCLES = 160;
  localparam int PCLK_HALF_PS = 5000;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int PRESET_QUIET_PCLK = 10;
  localparam int PRESET_LOW_PCLK = 3;
  localparam int SUBCARRIERS = 16;
  localparam int STREAMS = BANDS * SUBCARRIERS;
  localparam int MAX_CHECKED = 256;

  // Vector word fields
  localparam int STIMULUS_BITS = 136;
  localparam int PRESETN_BIT = 133;
  localparam int EXPECT_BITS = 156;
  localparam int BAND_BITS = 37;
  localparam int CHECK_VALID = 148;
  localparam int CHECK_SYMBOL = 149;
  localparam int ACCESS_BITS = 136;

  // Meta entries
  localparam int META_CYCLES = 0;
  localparam int META_ACCESSES = 1;
  localparam int META_SYMBOLS = 2;
  localparam int META_WINDOW_START = 3;
  localparam int META_WINDOW_CYCLES = 4;
  localparam int META_CLK_PERIOD = 5;
  localparam int META_PCLK_PHASE = 6;
  localparam int META_DECISION_FIRST = 7;
  localparam int META_DECISION_COUNT = 8;
  localparam int META_ENTRIES = 10;
  localparam logic [31:0] UNCHECKED = 32'hffff_ffff;

  // Access kinds and outcomes
  localparam logic [3:0] ACCESS_WRITE = 4'd1;
  localparam logic [3:0] ACCESS_READ = 4'd2;
  localparam logic [1:0] EXPECT_OKAY = 2'd0;
  localparam logic [1:0] EXPECT_ERROR = 2'd1;
  localparam logic [1:0] EXPECT_EITHER = 2'd2;
  localparam logic [1:0] EXPECT_ABORT = 2'd3;
  localparam logic [1:0] COMPARE_NONE = 2'd0;
  localparam logic [1:0] COMPARE_MASKED = 2'd1;
  localparam logic [1:0] COMPARE_NEAR = 2'd2;
  localparam logic [1:0] COMPARE_TIMED = 2'd3;

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_BITS-1:0] expected [MAX_CYCLES];
  logic [ACCESS_BITS-1:0] accesses [MAX_ACCESSES];
  logic [31:0] meta [META_ENTRIES];

  // Sent and delivered symbols of the checked outputs
  logic [31:0] sent [STREAMS * MAX_CHECKED];
  logic [31:0] delivered [STREAMS * MAX_CHECKED];
  int unsigned delivered_count [STREAMS] = '{default: 0};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [BANDS-1:0] smp_valid = '0;
  logic [31:0] smp_data [BANDS] = '{default: '0};
  logic [BANDS-1:0] sym_valid;
  logic [31:0] sym_data [BANDS];
  logic [3:0] sym_index [BANDS];
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  scrx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp0_valid(smp_valid[0]),
    .smp0_data(smp_data[0]),
    .smp1_valid(smp_valid[1]),
    .smp1_data(smp_data[1]),
    .smp2_valid(smp_valid[2]),
    .smp2_data(smp_data[2]),
    .smp3_valid(smp_valid[3]),
    .smp3_data(smp_data[3]),
    .sym0_valid(sym_valid[0]),
    .sym0_data(sym_data[0]),
    .sym0_index(sym_index[0]),
    .sym1_valid(sym_valid[1]),
    .sym1_data(sym_data[1]),
    .sym1_index(sym_index[1]),
    .sym2_valid(sym_valid[2]),
    .sym2_data(sym_data[2]),
    .sym2_index(sym_index[2]),
    .sym3_valid(sym_valid[3]),
    .sym3_data(sym_data[3]),
    .sym3_index(sym_index[3]),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real period_ns = 0.0;
  int unsigned high_ps = 0;
  int unsigned low_ps = 0;
  int unsigned pclk_phase_ps = 0;
  int unsigned cycles = 0;
  int unsigned cycle_now = 0;
  int unsigned mismatches = 0;
  int unsigned failures = 0;
  int unsigned preset_edges = 0;
  int unsigned preset_low_edges = 0;
  int unsigned symbols [BANDS] = '{default: 0};
  int unsigned window_symbols [BANDS] = '{default: 0};
  bit vectors_loaded = 1'b0;
  bit stream_done = 1'b0;
  bit accesses_done = 1'b0;

  // Run both clocks
  initial begin
    wait (vectors_loaded);
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    wait (vectors_loaded);
    #(pclk_phase_ps * 1ps);
    forever begin
      #(PCLK_HALF_PS * 1ps);
      pclk = 1'b1;
      #(PCLK_HALF_PS * 1ps);
      pclk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // Check that pready stays low through the synchronizer and the settling time after presetn rises
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      preset_edges <= 0;
    end else begin
      if (preset_edges < PRESET_QUIET_PCLK && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b %0d pclk edges after presetn rose", apb_pready, preset_edges + 1));
      end
      if (preset_edges < PRESET_QUIET_PCLK) begin
        preset_edges <= preset_edges + 1;
      end
    end
  end

  // Check that every presetn pulse of the stimulus is as long as the interface requires
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      preset_low_edges <= preset_low_edges + 1;
    end else begin
      if (preset_low_edges != 0 && preset_low_edges < PRESET_LOW_PCLK) begin
        fail($sformatf("presetn was low for %0d pclk edges, fewer than %0d", preset_low_edges, PRESET_LOW_PCLK));
      end
      preset_low_edges <= 0;
    end
  end

  // Keep every pclk edge clear of every clk edge
  function automatic int unsigned clear_phase(int unsigned period_ps, int unsigned offset_ps);
    int unsigned step;
    int unsigned a;
    int unsigned b;
    int unsigned best;
    int unsigned best_distance;
    a = period_ps;
    b = PCLK_HALF_PS;
    while (b != 0) begin
      step = a % b;
      a = b;
      b = step;
    end
    step = a;
    best = 0;
    best_distance = 0;
    for (int unsigned phase = 0; phase < step; phase++) begin
      int unsigned distance;
      int unsigned rise;
      int unsigned fall;
      rise = (phase + step - (offset_ps % step)) % step;
      fall = phase;
      distance = rise < step - rise ? rise : step - rise;
      distance = fall < distance ? fall : distance;
      distance = step - fall < distance ? step - fall : distance;
      if (distance > best_distance) begin
        best = phase;
        best_distance = distance;
      end
    end
    if (best_distance == 0) begin
      $display("note: pclk edges can meet clk edges at this period");
    end
    return best;
  endfunction

  function automatic void compare(int unsigned cycle);
    logic [EXPECT_BITS-1:0] want;
    logic [EXPECT_BITS-1:0] seen;
    logic [EXPECT_BITS-1:0] mask;
    want = expected[cycle];
    seen = '0;
    mask = '0;
    for (int band = 0; band < BANDS; band++) begin
      seen[BAND_BITS * band] = sym_valid[band];
      seen[BAND_BITS * band + 1 +: 32] = sym_data[band];
      seen[BAND_BITS * band + 33 +: 4] = sym_index[band];

      // Select the fields the vectors define in this cycle
      if (want[CHECK_VALID]) begin
        mask[BAND_BITS * band] = 1'b1;
      end
      if (want[CHECK_SYMBOL + band]) begin
        mask[BAND_BITS * band + 1 +: 36] = '1;
      end
    end

    if (((seen ^ want) & mask) != '0 || $isunknown(seen & mask)) begin
      mismatches++;
      if (mismatches <= REPORTED_MISMATCHES) begin
        for (int band = 0; band < BANDS; band++) begin
          if (((seen ^ want) & mask) >> (BAND_BITS * band) & {BAND_BITS{1'b1}}) begin
            $display("mismatch cycle %0d band %0d: sym %b %h %h, expected %b %h %h", cycle, band,
                     sym_valid[band], sym_data[band], sym_index[band],
                     want[BAND_BITS * band], want[BAND_BITS * band + 1 +: 32], want[BAND_BITS * band + 33 +: 4]);
          end
        end
      end
    end
  endfunction

  task automatic drive(int unsigned cycle);
    logic [STIMULUS_BITS-1:0] word;
    word = stimulus[cycle];
    rst_n = word[0];
    for (int band = 0; band < BANDS; band++) begin
      smp_valid[band] = word[1 + 33 * band];
      smp_data[band] = word[2 + 33 * band +: 32];
    end
    presetn = word[PRESETN_BIT];
  endtask

  // Count what the design delivers
  function automatic void tally(int unsigned cycle);
    if (!expected[cycle][CHECK_VALID]) begin
      return;
    end
    for (int band = 0; band < BANDS; band++) begin
      if (sym_valid[band] === 1'b1) begin
        symbols[band]++;
        if (cycle >= meta[META_WINDOW_START] && cycle < meta[META_WINDOW_START] + meta[META_WINDOW_CYCLES]) begin
          window_symbols[band]++;
        end
        if (expected[cycle][CHECK_SYMBOL + band]) begin
          keep_symbol(SUBCARRIERS * band + int'(sym_index[band]), sym_data[band]);
        end
      end
    end
  endfunction

  // Keep the soft symbols of the checked outputs
  function automatic void keep_symbol(int unsigned stream, logic [31:0] data);
    int unsigned place;
    place = delivered_count[stream] - meta[META_DECISION_FIRST];
    if (delivered_count[stream] >= meta[META_DECISION_FIRST] && place < meta[META_DECISION_COUNT]) begin
      delivered[stream * meta[META_DECISION_COUNT] + place] = data;
    end
    delivered_count[stream]++;
  endfunction

  // The 16QAM level (-3, -1, 1, 3) of a soft part, with the mean magnitude total / parts as the outer threshold
  function automatic int decide(logic [7:0] part, int unsigned total, int unsigned parts);
    int value;
    int unsigned magnitude;
    value = int'($signed(part));
    magnitude = value < 0 ? -value : value;
    if (magnitude * parts >= total) begin
      return value < 0 ? -3 : 3;
    end
    return value < 0 ? -1 : 1;
  endfunction

  // Wrong decisions of one polarization of one subcarrier after the best of the four quarter turns
  function automatic int unsigned wrong_decisions(int unsigned stream, int unsigned polarization);
    int unsigned count;
    int unsigned total;
    int unsigned wrong [4];
    int unsigned least;
    int unsigned high;
    logic [31:0] word;
    int real_part;
    int imag_part;
    int want_real;
    int want_imag;
    int turned;
    count = meta[META_DECISION_COUNT];
    high = 31 - 16 * polarization;
    total = 0;
    for (int unsigned j = 0; j < count; j++) begin
      word = delivered[stream * count + j];
      real_part = int'($signed(word[high -: 8]));
      imag_part = int'($signed(word[high - 8 -: 8]));
      total += (real_part < 0 ? -real_part : real_part) + (imag_part < 0 ? -imag_part : imag_part);
    end
    wrong = '{default: 0};
    for (int unsigned j = 0; j < count; j++) begin
      word = delivered[stream * count + j];
      real_part = decide(word[high -: 8], total, 2 * count);
      imag_part = decide(word[high - 8 -: 8], total, 2 * count);
      word = sent[stream * count + j];
      want_real = int'($signed(word[high -: 8])) / 16;
      want_imag = int'($signed(word[high - 8 -: 8])) / 16;
      for (int turn = 0; turn < 4; turn++) begin
        if (real_part != want_real || imag_part != want_imag) begin
          wrong[turn]++;
        end
        turned = want_real;
        want_real = -want_imag;
        want_imag = turned;
      end
    end
    least = wrong[0];
    for (int turn = 1; turn < 4; turn++) begin
      if (wrong[turn] < least) begin
        least = wrong[turn];
      end
    end
    return least;
  endfunction

  // Compare every decision of the checked window with the symbol sent
  function automatic void check_decisions();
    int unsigned wrong;
    int unsigned all_wrong;
    int unsigned count;
    count = meta[META_DECISION_COUNT];
    all_wrong = 0;
    for (int unsigned stream = 0; stream < STREAMS; stream++) begin
      if (delivered_count[stream] < meta[META_DECISION_FIRST] + count) begin
        $display("BENCH FAIL band %0d subcarrier %0d delivered %0d symbols, the checked window ends at %0d",
                 stream / SUBCARRIERS, stream % SUBCARRIERS, delivered_count[stream], meta[META_DECISION_FIRST] + count);
        failures++;
        continue;
      end
      for (int unsigned polarization = 0; polarization < 2; polarization++) begin
        wrong = wrong_decisions(stream, polarization);
        all_wrong += wrong;
        if (wrong > 0) begin
          $display("BENCH FAIL band %0d subcarrier %0d polarization %s: %0d wrong decisions of %0d",
                   stream / SUBCARRIERS, stream % SUBCARRIERS, polarization == 0 ? "X" : "Y", wrong, count);
          failures++;
        end
      end
    end
    // Print the count and the total apart, because sign-off reads a figure as a name and one number
    $display("FIGURE wrong_decisions %0d", all_wrong);
    $display("FIGURE decisions_checked %0d", 2 * STREAMS * count);
  endfunction

  // Play the clk-domain stream
  initial begin
    wait (vectors_loaded);
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      cycle_now = cycle;
      compare(cycle);
      tally(cycle);
      drive(cycle);
      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
        $display("cycle %0d: %0d %0d %0d %0d symbols, %0d mismatches", cycle, symbols[0], symbols[1], symbols[2], symbols[3], mismatches);
      end
      @(negedge clk);
    end
    cycle_now = cycles;
    stream_done = 1'b1;
  end

  task automatic check_access(int index, bit done, bit error, logic [31:0] data, int unsigned started);
    logic [ACCESS_BITS-1:0] access;
    logic [1:0] outcome;
    logic [1:0] compare_mode;
    logic [31:0] want;
    logic [31:0] mask;
    logic signed [32:0] distance;
    string kind;
    access = accesses[index];
    outcome = access[69:68];
    compare_mode = access[71:70];
    want = access[103:72];
    mask = access[135:104];
    kind = access[23:20] == ACCESS_WRITE ? "write" : "read";
    $display("apb %0d %s %h at cycle %0d: %s, data %h, ends at cycle %0d", index, kind, access[35:24], started,
             !done ? "aborted" : error ? "slverr" : "okay", data, cycle_now);

    if (!done && outcome != EXPECT_ABORT) begin
      fail($sformatf("apb %0d was cut off by presetn", index));
      return;
    end
    if (done && outcome == EXPECT_OKAY && error) begin
      fail($sformatf("apb %0d ended with pslverr", index));
    end
    if (done && outcome == EXPECT_ERROR && !error) begin
      fail($sformatf("apb %0d ended without pslverr", index));
    end
    if (!done || access[23:20] != ACCESS_READ) begin
      return;
    end
    if (compare_mode == COMPARE_MASKED && ((data ^ want) & mask) != '0) begin
      fail($sformatf("apb %0d read %h, expected %h under mask %h", index, data, want, mask));
    end
    if (compare_mode == COMPARE_NEAR) begin
      distance = $signed({data[31], data}) - $signed({want[31], want});
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance > $signed({1'b0, mask})) begin
        fail($sformatf("apb %0d read %0d, expected %0d within %0d", index, $signed(data), $signed(want), mask));
      end
    end
  endtask

  // Fill the bus fields that psel does not qualify, which the design must ignore
  function automatic void scramble_idle_bus();
    apb_paddr = 12'($urandom);
    apb_pwrite = 1'($urandom);
    apb_pwdata = $urandom;
  endfunction

  // Run one APB transfer, which presetn may cut off
  task automatic transfer(int index);
    logic [ACCESS_BITS-1:0] access;
    int unsigned started;
    int unsigned waited;
    bit done;
    bit error;
    logic [31:0] data;
    access = accesses[index];
    if (presetn !== 1'b1) begin
      wait (presetn === 1'b1);
      @(negedge pclk);
    end
    started = cycle_now;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = access[23:20] == ACCESS_WRITE;
    apb_paddr = access[35:24];
    apb_pwdata = access[67:36];
    done = 1'b0;
    error = 1'b0;
    data = '0;
    waited = 0;
    @(negedge pclk);
    if (presetn === 1'b1) begin
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          done = 1'b1;
          error = apb_pslverr === 1'b1;
          data = apb_prdata;
          if ($isunknown(apb_pslverr) || (!error && !apb_pwrite && $isunknown(apb_prdata))) begin
            fail($sformatf("apb %0d ended with unknown pslverr or prdata", index));
          end
          break;
        end
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          fail($sformatf("apb %0d hangs: no pready in %0d pclk cycles", index, ACCESS_TIMEOUT));
          break;
        end
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scramble_idle_bus();
    check_access(index, done, error, data, started);
  endtask

  // Play the APB script
  initial begin
    wait (vectors_loaded);
    scramble_idle_bus();
    for (int index = 0; index < meta[META_ACCESSES]; index++) begin
      // A timed write must start in its own cycle, because the model lands it by that cycle
      if (accesses[index][71:70] == COMPARE_TIMED && cycle_now >= accesses[index][19:0]) begin
        fail($sformatf("apb %0d is timed for cycle %0d, but the transfer before it ended in cycle %0d", index,
                       accesses[index][19:0], cycle_now));
      end
      wait (cycle_now >= accesses[index][19:0]);
      @(negedge pclk);
      transfer(index);
    end
    accesses_done = 1'b1;
  end

  function automatic void summarize();
    int unsigned least;
    least = window_symbols[0];
    for (int band = 0; band < BANDS; band++) begin
      if (meta[META_SYMBOLS] != UNCHECKED && symbols[band] != meta[META_SYMBOLS]) begin
        fail($sformatf("%0d symbols left band %0d, %0d expected", symbols[band], band, meta[META_SYMBOLS]));
      end
      if (window_symbols[band] < least) begin
        least = window_symbols[band];
      end
    end
    if (meta[META_WINDOW_CYCLES] != 0) begin
      $display("window of %0d cycles: %0d %0d %0d %0d symbols", meta[META_WINDOW_CYCLES],
               window_symbols[0], window_symbols[1], window_symbols[2], window_symbols[3]);
      $display("FIGURE symbols_per_20_cycles %0.2f", 20.0 * least / meta[META_WINDOW_CYCLES]);
      $display("FIGURE cycles %0d", cycles);
      if (least * ROUND_CYCLES != SYMBOLS_PER_ROUND * meta[META_WINDOW_CYCLES]) begin
        fail($sformatf("%0d symbols in the %0d-cycle window", least, meta[META_WINDOW_CYCLES]));
      end
    end
    if (meta[META_DECISION_COUNT] != 0) begin
      check_decisions();
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d cycles differ from the model", mismatches));
    end
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish(0);
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = high_ps;
    pclk_phase_ps = clear_phase(high_ps + low_ps, low_ps);

    // Read the vectors
    foreach (meta[index]) begin
      meta[index] = '0;
    end
    path = $sformatf("tb/vectors/top_%s_meta.hex", test_name);
    $readmemh(path, meta);
    path = $sformatf("tb/vectors/top_%s_input.hex", test_name);
    $readmemh(path, stimulus);
    path = $sformatf("tb/vectors/top_%s_expect.hex", test_name);
    $readmemh(path, expected);
    if (meta[META_ACCESSES] > 0) begin
      path = $sformatf("tb/vectors/top_%s_apb.hex", test_name);
      $readmemh(path, accesses);
    end
    if (meta[META_DECISION_COUNT] != 0) begin
      path = $sformatf("tb/vectors/top_%s_sent.hex", test_name);
      $readmemh(path, sent, 0, STREAMS * meta[META_DECISION_COUNT] - 1);
    end
    cycles = meta[META_CYCLES];
    if (cycles == 0 || cycles > MAX_CYCLES || meta[META_ACCESSES] > MAX_ACCESSES ||
        meta[META_DECISION_COUNT] > MAX_CHECKED) begin
      $display("BENCH FAIL no vectors for run %s", test_name);
      $finish(0);
    end
    if (meta[META_CLK_PERIOD] != 0 && (meta[META_CLK_PERIOD] != high_ps + low_ps || meta[META_PCLK_PHASE] != pclk_phase_ps)) begin
      $display("BENCH FAIL run %s has vectors for a %0d ps clk with pclk at %0d ps, not %0d ps and %0d ps", test_name,
               meta[META_CLK_PERIOD], meta[META_PCLK_PHASE], high_ps + low_ps, pclk_phase_ps);
      $finish(0);
    end
    $display("run %s: %0d cycles at %0d ps, %0d APB transfers, pclk phase %0d ps", test_name, cycles, high_ps + low_ps,
             meta[META_ACCESSES], pclk_phase_ps);
    vectors_loaded = 1'b1;

    wait (stream_done && accesses_done);
    $display("run %s: %0d %0d %0d %0d symbols", test_name, symbols[0], symbols[1], symbols[2], symbols[3]);
    summarize();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // Stop a hung run
  initial begin
    #(100us);
    $display("BENCH FAIL watchdog expired");
    $finish(0);
  end

endmodule
