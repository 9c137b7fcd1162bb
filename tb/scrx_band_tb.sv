// Band testbench

`timescale 1ns / 1ps

module scrx_band_tb;

  localparam int MAX_CYCLES = 16384;
  localparam int REPORTED_MISMATCHES = 12;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int SYMBOLS_PER_ROUND = 128;
  localparam int ROUND_CYCLES = 160;
  localparam int SUBCARRIERS = 16;
  localparam int MAX_CHECKED = 512;

  // Vector word fields
  localparam int STIMULUS_BITS = 88;
  localparam int EXPECT_BITS = 80;
  localparam int CHECK_VALID = 74;
  localparam int CHECK_SYMBOL = 75;
  localparam int CHECK_REPORT = 76;

  // Meta entries
  localparam int META_CYCLES = 0;
  localparam int META_SYMBOLS = 1;
  localparam int META_REPORTS = 2;
  localparam int META_WINDOW_START = 3;
  localparam int META_WINDOW_CYCLES = 4;
  localparam int META_DECISION_FIRST = 5;
  localparam int META_DECISION_COUNT = 6;
  localparam int META_ENTRIES = 8;
  localparam logic [31:0] UNCHECKED = 32'hffff_ffff;

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_BITS-1:0] expected [MAX_CYCLES];
  logic [31:0] meta [META_ENTRIES];

  // Sent and delivered symbols of the checked outputs
  logic [31:0] sent [SUBCARRIERS * MAX_CHECKED];
  logic [31:0] delivered [SUBCARRIERS * MAX_CHECKED];
  int unsigned delivered_count [SUBCARRIERS] = '{default: 0};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic sym_valid;
  logic [31:0] sym_data;
  logic [3:0] sym_index;
  logic rpt_valid;
  logic [3:0] rpt_index;
  logic [15:0] rpt_frequency;
  logic [15:0] rpt_power;
  logic frq_valid = 1'b0;
  logic [15:0] frq_mask = '0;
  logic [23:0] frq_increment = '0;
  logic cfg_valid = 1'b0;
  logic [3:0] cfg_lms_step = '0;
  logic [3:0] cfg_cpr_gain_p = '0;
  logic [3:0] cfg_cpr_gain_i = '0;

  scrx_band dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_index(sym_index),
    .rpt_valid(rpt_valid),
    .rpt_index(rpt_index),
    .rpt_frequency(rpt_frequency),
    .rpt_power(rpt_power),
    .frq_valid(frq_valid),
    .frq_mask(frq_mask),
    .frq_increment(frq_increment),
    .cfg_valid(cfg_valid),
    .cfg_lms_step(cfg_lms_step),
    .cfg_cpr_gain_p(cfg_cpr_gain_p),
    .cfg_cpr_gain_i(cfg_cpr_gain_i)
  );

  string test_name;
  real period_ns = 0.0;
  int unsigned high_ps = 0;
  int unsigned low_ps = 0;
  int unsigned cycles = 0;
  int unsigned mismatches = 0;
  int unsigned symbols = 0;
  int unsigned reports = 0;
  int unsigned window_symbols = 0;
  int unsigned failures = 0;

  // Run the clock
  initial begin
    wait (high_ps > 0);
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  function automatic void compare(int unsigned cycle);
    logic [EXPECT_BITS-1:0] want;
    logic [EXPECT_BITS-1:0] seen;
    logic [EXPECT_BITS-1:0] mask;
    want = expected[cycle];
    seen = '0;
    seen[0] = sym_valid;
    seen[32:1] = sym_data;
    seen[36:33] = sym_index;
    seen[37] = rpt_valid;
    seen[41:38] = rpt_index;
    seen[57:42] = rpt_frequency;
    seen[73:58] = rpt_power;

    // Select the fields the vectors define in this cycle
    mask = '0;
    if (want[CHECK_VALID]) begin
      mask[0] = 1'b1;
      mask[37] = 1'b1;
    end
    if (want[CHECK_SYMBOL]) begin
      mask[36:1] = '1;
    end
    if (want[CHECK_REPORT]) begin
      mask[73:38] = '1;
    end

    if (((seen ^ want) & mask) != '0 || $isunknown(seen & mask)) begin
      mismatches++;
      if (mismatches <= REPORTED_MISMATCHES) begin
        $display("mismatch cycle %0d: sym %b %h %h rpt %b %h %h %h, expected sym %b %h %h rpt %b %h %h %h",
                 cycle, sym_valid, sym_data, sym_index, rpt_valid, rpt_index, rpt_frequency, rpt_power,
                 want[0], want[32:1], want[36:33], want[37], want[41:38], want[57:42], want[73:58]);
      end
    end
  endfunction

  task automatic drive(int unsigned cycle);
    logic [STIMULUS_BITS-1:0] word;
    word = stimulus[cycle];
    rst_n = word[0];
    smp_valid = word[1];
    smp_data = word[33:2];
    frq_valid = word[34];
    frq_mask = word[50:35];
    frq_increment = word[74:51];
    cfg_valid = word[75];
    cfg_lms_step = word[79:76];
    cfg_cpr_gain_p = word[83:80];
    cfg_cpr_gain_i = word[87:84];
  endtask

  // Count what the design delivers
  function automatic void tally(int unsigned cycle);
    if (!expected[cycle][CHECK_VALID]) begin
      return;
    end
    if (sym_valid === 1'b1) begin
      symbols++;
    end
    if (rpt_valid === 1'b1) begin
      reports++;
    end
    if (sym_valid === 1'b1 && cycle >= meta[META_WINDOW_START] && cycle < meta[META_WINDOW_START] + meta[META_WINDOW_CYCLES]) begin
      window_symbols++;
    end
    if (sym_valid === 1'b1 && expected[cycle][CHECK_SYMBOL]) begin
      keep_symbol(sym_index, sym_data);
    end
  endfunction

  // Keep the soft symbols of the checked outputs
  function automatic void keep_symbol(logic [3:0] subcarrier, logic [31:0] data);
    int unsigned place;
    place = delivered_count[subcarrier] - meta[META_DECISION_FIRST];
    if (delivered_count[subcarrier] >= meta[META_DECISION_FIRST] && place < meta[META_DECISION_COUNT]) begin
      delivered[subcarrier * meta[META_DECISION_COUNT] + place] = data;
    end
    delivered_count[subcarrier]++;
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
  function automatic int unsigned wrong_decisions(int unsigned subcarrier, int unsigned polarization);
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
      word = delivered[subcarrier * count + j];
      real_part = int'($signed(word[high -: 8]));
      imag_part = int'($signed(word[high - 8 -: 8]));
      total += (real_part < 0 ? -real_part : real_part) + (imag_part < 0 ? -imag_part : imag_part);
    end
    wrong = '{default: 0};
    for (int unsigned j = 0; j < count; j++) begin
      word = delivered[subcarrier * count + j];
      real_part = decide(word[high -: 8], total, 2 * count);
      imag_part = decide(word[high - 8 -: 8], total, 2 * count);
      word = sent[subcarrier * count + j];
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
    for (int unsigned subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      if (delivered_count[subcarrier] < meta[META_DECISION_FIRST] + count) begin
        $display("BENCH FAIL subcarrier %0d delivered %0d symbols, the checked window ends at %0d", subcarrier,
                 delivered_count[subcarrier], meta[META_DECISION_FIRST] + count);
        failures++;
        continue;
      end
      for (int unsigned polarization = 0; polarization < 2; polarization++) begin
        wrong = wrong_decisions(subcarrier, polarization);
        all_wrong += wrong;
        if (wrong > 0) begin
          $display("BENCH FAIL subcarrier %0d polarization %s: %0d wrong decisions of %0d", subcarrier,
                   polarization == 0 ? "X" : "Y", wrong, count);
          failures++;
        end
      end
    end
    // Print the count and the total apart, because sign-off reads a figure as a name and one number
    $display("FIGURE wrong_decisions %0d", all_wrong);
    $display("FIGURE decisions_checked %0d", 2 * SUBCARRIERS * count);
  endfunction

  function automatic void summarize();
    real rate;
    if (meta[META_SYMBOLS] != UNCHECKED && symbols != meta[META_SYMBOLS]) begin
      fail($sformatf("%0d symbols left the band, %0d expected", symbols, meta[META_SYMBOLS]));
    end
    if (meta[META_REPORTS] != UNCHECKED && reports != meta[META_REPORTS]) begin
      fail($sformatf("%0d reports left the band, %0d expected", reports, meta[META_REPORTS]));
    end
    if (meta[META_WINDOW_CYCLES] != 0) begin
      rate = 20.0 * window_symbols / meta[META_WINDOW_CYCLES];
      $display("FIGURE symbols_per_20_cycles %0.2f", rate);
      $display("FIGURE cycles %0d", cycles);
      if (window_symbols * ROUND_CYCLES != SYMBOLS_PER_ROUND * meta[META_WINDOW_CYCLES]) begin
        fail($sformatf("%0d symbols in the %0d-cycle window", window_symbols, meta[META_WINDOW_CYCLES]));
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

    // Read the vectors
    foreach (meta[index]) begin
      meta[index] = '0;
    end
    path = $sformatf("tb/vectors/band_%s_meta.hex", test_name);
    $readmemh(path, meta);
    path = $sformatf("tb/vectors/band_%s_input.hex", test_name);
    $readmemh(path, stimulus);
    path = $sformatf("tb/vectors/band_%s_expect.hex", test_name);
    $readmemh(path, expected);
    if (meta[META_DECISION_COUNT] != 0) begin
      path = $sformatf("tb/vectors/band_%s_sent.hex", test_name);
      $readmemh(path, sent, 0, SUBCARRIERS * meta[META_DECISION_COUNT] - 1);
    end
    cycles = meta[META_CYCLES];
    if (cycles == 0 || cycles > MAX_CYCLES || meta[META_DECISION_COUNT] > MAX_CHECKED) begin
      $display("BENCH FAIL no vectors for run %s", test_name);
      $finish(0);
    end
    $display("run %s: %0d cycles at %0d ps", test_name, cycles, high_ps + low_ps);

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      compare(cycle);
      tally(cycle);
      drive(cycle);
      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
        $display("cycle %0d: %0d symbols, %0d reports, %0d mismatches", cycle, symbols, reports, mismatches);
      end
      @(negedge clk);
    end

    $display("run %s: %0d symbols, %0d reports", test_name, symbols, reports);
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
    #(50us);
    $display("BENCH FAIL watchdog expired");
    $finish(0);
  end

endmodule
