// Band unit testbench

module band_tb;

  parameter int LANES = 2;
  localparam int MAX_CYCLES = 32768;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic [3:0]  sym_index;
  logic        rpt_valid;
  logic [3:0]  rpt_index;
  logic [15:0] rpt_frequency;
  logic [15:0] rpt_power;
  logic        frq_valid;
  logic [15:0] frq_mask;
  logic [23:0] frq_increment;
  logic        cfg_valid;
  logic [3:0]  cfg_lms_step;
  logic [3:0]  cfg_cpr_gain_p;
  logic [3:0]  cfg_cpr_gain_i;

  logic [95:0] stimulus [MAX_CYCLES];
  logic [95:0] expected [MAX_CYCLES];
  logic [95:0] observed;
  string       stimulus_file;
  string       expected_file;
  int          cycles;
  int          check_from;
  int          mismatches;

  int          lane_edges [LANES];
  int          closed_cycles [LANES];
  int          closed_edges [LANES];
  int          gate_failures;
  bit          gate_armed;

  scrx_band #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_index      (sym_index),
    .rpt_valid      (rpt_valid),
    .rpt_index      (rpt_index),
    .rpt_frequency  (rpt_frequency),
    .rpt_power      (rpt_power),
    .frq_valid      (frq_valid),
    .frq_mask       (frq_mask),
    .frq_increment  (frq_increment),
    .cfg_valid      (cfg_valid),
    .cfg_lms_step   (cfg_lms_step),
    .cfg_cpr_gain_p (cfg_cpr_gain_p),
    .cfg_cpr_gain_i (cfg_cpr_gain_i)
  );

  assign observed = {14'd0, scan_out, rpt_power, rpt_frequency, rpt_index, rpt_valid, sym_index, sym_data, sym_valid};

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Count the edges of each lane clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_edges
    initial lane_edges[lane] = 0;

    always @(posedge dut.lane_clk[lane]) begin
      lane_edges[lane]++;
    end
  end

  // Check that a closed gate passes no edge
  initial begin
    logic [LANES-1:0] closed;
    int               edges_before [LANES];
    int               gate_cycle;

    gate_armed = 1'b0;
    closed = '0;
    gate_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      closed_cycles[lane] = 0;
      closed_edges[lane] = 0;
    end

    // Sample 1 time unit after the falling edge, when the inputs of this cycle are applied and the enable that the
    // cell latches for the next rising edge is settled
    forever begin
      @(negedge clk);
      #1;
      for (int lane = 0; lane < LANES; lane++) begin
        closed_cycles[lane] += int'(closed[lane]);
        if (closed[lane] && lane_edges[lane] != edges_before[lane]) begin
          closed_edges[lane]++;
          if (closed_edges[lane] <= 5) begin
            $display("GATE EDGE lane %0d cycle %0d while its gate enable is low", lane, gate_cycle);
          end
        end
      end

      // Arm after the band has been in reset, so that a random start state counts for nothing
      if (!dut.band_rst_n) begin
        gate_armed = 1'b1;
      end
      closed = gate_armed && !scan_en ? ~dut.gate_enable : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        edges_before[lane] = lane_edges[lane];
      end
      gate_cycle++;
    end
  end

  initial begin
    // Load the vectors
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("BENCH FAIL missing +stimulus or +expected");
      $fatal(1);
    end
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("check_from=%d", check_from)) begin
      $display("BENCH FAIL missing +cycles or +check_from");
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    mismatches = 0;

    // Apply one input word per cycle and compare before each edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      {scan_en, cfg_cpr_gain_i, cfg_cpr_gain_p, cfg_lms_step, cfg_valid, frq_increment, frq_mask, frq_valid, smp_data, smp_valid, rst_n} = stimulus[cycle][88:0];
      scan_in = '0;
      if (cycle >= check_from && observed !== expected[cycle]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d observed %h expected %h", cycle, observed, expected[cycle]);
        end
      end
      if (cycle % 5000 == 0) begin
        $display("cycle %0d", cycle);
      end
    end

    // Report the gates after the last edge is checked
    @(negedge clk);
    #2;
    gate_failures = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("GATE lane %0d edges %0d, closed %0d cycles, %0d edges while closed", lane, lane_edges[lane],
               closed_cycles[lane], closed_edges[lane]);
      gate_failures += closed_edges[lane];
    end

    if (mismatches == 0 && gate_failures == 0) begin
      $display("BENCH PASS %0d cycles", cycles);
    end else begin
      $display("BENCH FAIL %0d mismatches, %0d edges through a closed gate", mismatches, gate_failures);
    end
    $finish;
  end

endmodule
