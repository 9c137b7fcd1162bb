// Butterfly FIR

module eq_fir
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         burst_start,
  input  logic [383:0] context_taps,
  input  logic [63:0]  context_history,
  input  logic [63:0]  sample_data,
  input  logic         even_load,
  input  logic         window_load,
  output logic [383:0] taps,
  output logic [31:0]  filtered
);

  // quantize operands to 10 bits
  function automatic logic [39:0] sample_word(input logic [63:0] word);
    logic [39:0] value;
    for (int part = 0; part < 4; part++) begin
      value[10 * part +: 10] = eq_saturate10((17'($signed(word[16 * part +: 16])) + 17'sd8) >>> 4);
    end
    return value;
  endfunction

  function automatic logic [119:0] tap_row(input logic [191:0] row);
    logic [119:0] value;
    for (int part = 0; part < 12; part++) begin
      value[10 * part +: 10] = eq_saturate10((17'($signed(row[16 * part +: 16])) + 17'sd32) >>> 6);
    end
    return value;
  endfunction

  logic [39:0] sample_even;
  logic [39:0] sample_odd;
  logic [39:0] window [3];
  logic [119:0] row;

  // hold taps and window
  always_ff @(posedge clk) begin
    if (burst_start) begin
      taps <= context_taps;
    end
    if (even_load) begin
      sample_even <= sample_word(sample_data);
    end
    if (burst_start) begin
      sample_odd <= sample_word(context_history);
    end else if (window_load) begin
      sample_odd <= sample_word(sample_data);
    end
    if (window_load) begin
      window[0] <= sample_odd;
      window[1] <= sample_even;
      window[2] <= sample_word(sample_data);
    end
  end

  // Load a row in every cycle, the X taps with each window and the Y taps in the cycle after. A row is used only
  // in the cycle after its load, so it needs no hold.
  always_ff @(posedge clk) begin
    row <= tap_row(window_load ? taps[191:0] : taps[383:192]);
  end

  // multiply
  // The four products of a term form one packed word, so that every reader of the source names a product
  // register by the term and the bit of that word.
  typedef logic signed [18:0] product_t;
  product_t [3:0]     product [6];
  logic signed [9:0]  operand_sample_i [6];
  logic signed [9:0]  operand_sample_q [6];
  logic signed [9:0]  operand_tap_i [6];
  logic signed [9:0]  operand_tap_q [6];

  always_comb begin
    for (int term = 0; term < 6; term++) begin
      operand_sample_i[term] = window[term % 3][39 - 20 * (term / 3) -: 10];
      operand_sample_q[term] = window[term % 3][29 - 20 * (term / 3) -: 10];
      operand_tap_i[term] = row[20 * term + 10 +: 10];
      operand_tap_q[term] = row[20 * term +: 10];
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 6; term++) begin
      product[term][0] <= operand_sample_i[term] * operand_tap_i[term];
      product[term][1] <= operand_sample_q[term] * operand_tap_q[term];
      product[term][2] <= operand_sample_q[term] * operand_tap_i[term];
      product[term][3] <= operand_sample_i[term] * operand_tap_q[term];
    end
  end

  // form complex products
  logic signed [19:0] complex_i [6];
  logic signed [19:0] complex_q [6];

  always_ff @(posedge clk) begin
    for (int term = 0; term < 6; term++) begin
      complex_i[term] <= 20'(product[term][0]) - 20'(product[term][1]);
      complex_q[term] <= 20'(product[term][2]) + 20'(product[term][3]);
    end
  end

  // add partial sums
  logic signed [21:0] partial_i [2];
  logic signed [21:0] partial_q [2];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      partial_i[group] <= 22'(complex_i[3 * group]) + 22'(complex_i[3 * group + 1]) + 22'(complex_i[3 * group + 2]);
      partial_q[group] <= 22'(complex_q[3 * group]) + 22'(complex_q[3 * group + 1]) + 22'(complex_q[3 * group + 2]);
    end
  end

  // round, scale and saturate
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  assign sum_i = 23'(partial_i[0]) + 23'(partial_i[1]) + 23'sd4;
  assign sum_q = 23'(partial_q[0]) + 23'(partial_q[1]) + 23'sd4;

  always_ff @(posedge clk) begin
    filtered[31:16] <= eq_saturate16(sum_i >>> 3);
    filtered[15:0] <= eq_saturate16(sum_q >>> 3);
  end

endmodule
