// Filter bank 16-point transform of one polarization

module band_pfb_fft
  import band_pfb_coefficients_pkg::*;
#(
  parameter int BRANCHES = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  logic [2:0]                     in_index,
  input  logic [3:0]                     in_shift,
  input  logic [BRANCHES-1:0][CAPTURE_BITS-1:0] branch_real,
  input  logic [BRANCHES-1:0][CAPTURE_BITS-1:0] branch_imag,
  output logic                           out_valid,
  output logic [2:0]                     out_index,
  output logic signed [15:0]             even_real,
  output logic signed [15:0]             even_imag,
  output logic signed [15:0]             odd_real,
  output logic signed [15:0]             odd_imag
);

  localparam int HALF_BITS = CAPTURE_BITS + 1;
  localparam int VALUE_BITS = HALF_BITS + 1;
  localparam int WIDE_BITS = VALUE_BITS + TWIDDLE_SHIFT + 3;
  localparam logic signed [WIDE_BITS-1:0] HALF = WIDE_BITS'(1 << (TWIDDLE_SHIFT - 1));
  localparam logic signed [WIDE_BITS-1:0] COS_QUARTER_WIDE = WIDE_BITS'(COS_QUARTER);

  // Tags of the even transform's stages, counted in cycles after the read. The odd transform runs one cycle later,
  // so that the two never need the shared rotation in the same cycle.
  localparam int TRANSFORM_TAG = 2;
  localparam int ROTATION_TAG = 7;
  localparam int SECOND_TAG = 8;
  localparam int THIRD_TAG = 11;
  localparam int RESULT_TAG = 13;

  logic                          tag_valid [1:RESULT_TAG];
  logic [2:0]                    tag_index [1:RESULT_TAG];
  logic [3:0]                    read_index;
  logic                          swap;
  logic signed [CAPTURE_BITS-1:0] low_real;
  logic signed [CAPTURE_BITS-1:0] low_imag;
  logic signed [CAPTURE_BITS-1:0] high_real;
  logic signed [CAPTURE_BITS-1:0] high_imag;
  logic signed [CAPTURE_BITS-1:0] top_real;
  logic signed [CAPTURE_BITS-1:0] top_imag;
  logic signed [CAPTURE_BITS-1:0] bottom_real;
  logic signed [CAPTURE_BITS-1:0] bottom_imag;
  logic signed [HALF_BITS-1:0]   even_value_real;
  logic signed [HALF_BITS-1:0]   even_value_imag;
  logic signed [HALF_BITS-1:0]   even_delay_real;
  logic signed [HALF_BITS-1:0]   even_delay_imag;
  logic signed [HALF_BITS-1:0]   odd_value_real;
  logic signed [HALF_BITS-1:0]   odd_value_imag;
  logic signed [VALUE_BITS-1:0]  rotated_real;
  logic signed [VALUE_BITS-1:0]  rotated_imag;
  logic                          first_butterfly [2];
  logic                          rotation [2];
  logic                          second_butterfly [2];
  logic                          second_rotate [2];
  logic                          third_butterfly [2];
  logic                          third_rotate [2];
  logic signed [VALUE_BITS:0]    first_out_real [2];
  logic signed [VALUE_BITS:0]    first_out_imag [2];
  logic signed [WIDE_BITS-1:0]   quarter_real;
  logic signed [WIDE_BITS-1:0]   quarter_imag;
  logic signed [WIDE_BITS-1:0]   quarter_difference;
  logic signed [WIDE_BITS-1:0]   quarter_total;
  logic signed [WIDE_BITS-1:0]   quarter_real_rounded;
  logic signed [WIDE_BITS-1:0]   quarter_imag_rounded;
  logic signed [VALUE_BITS:0]    quarter_out_real;
  logic signed [VALUE_BITS:0]    quarter_out_imag;
  logic signed [VALUE_BITS+2:0]  even_result_real;
  logic signed [VALUE_BITS+2:0]  even_result_imag;

  // stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= RESULT_TAG; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_index[stage] <= '0;
      end
    end else begin
      tag_valid[1] <= in_valid;
      tag_index[1] <= in_index;
      for (int stage = 2; stage <= RESULT_TAG; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_index[stage] <= tag_index[stage-1];
      end
    end
  end

  // read w[q] and w[q + 8] of the shifted vector
  assign read_index = {1'b0, in_index} + in_shift;
  assign swap = read_index[3];
  assign low_real = branch_real[{1'b0, read_index[2:0]}];
  assign low_imag = branch_imag[{1'b0, read_index[2:0]}];
  assign high_real = branch_real[{1'b1, read_index[2:0]}];
  assign high_imag = branch_imag[{1'b1, read_index[2:0]}];
  assign top_real = swap ? high_real : low_real;
  assign top_imag = swap ? high_imag : low_imag;
  assign bottom_real = swap ? low_real : high_real;
  assign bottom_imag = swap ? low_imag : high_imag;

  // add and subtract the pair exactly, and hold the sum for one of the rotation's two cycles
  always_ff @(posedge clk) begin
    even_value_real <= HALF_BITS'(top_real) + HALF_BITS'(bottom_real);
    even_value_imag <= HALF_BITS'(top_imag) + HALF_BITS'(bottom_imag);
    odd_value_real <= HALF_BITS'(top_real) - HALF_BITS'(bottom_real);
    odd_value_imag <= HALF_BITS'(top_imag) - HALF_BITS'(bottom_imag);
    even_delay_real <= even_value_real;
    even_delay_imag <= even_value_imag;
  end

  // rotate the difference of pair q by e^(j pi (q mod 4)/8); the factor j for q >= 4 is taken in the odd transform
  band_pfb_rotation #(.VALUE_BITS(HALF_BITS), .RESULT_BITS(VALUE_BITS)) u_rotation (
    .clk      (clk),
    .factor   (tag_index[1][1:0]),
    .in_real  (odd_value_real),
    .in_imag  (odd_value_imag),
    .out_real (rotated_real),
    .out_imag (rotated_imag)
  );

  // decode the stage controls of both transforms
  for (genvar lane = 0; lane < 2; lane++) begin : g_control
    assign first_butterfly[lane] = tag_valid[TRANSFORM_TAG+lane] && tag_index[TRANSFORM_TAG+lane][2];
    assign rotation[lane] = tag_index[ROTATION_TAG+lane][2] && tag_index[ROTATION_TAG+lane][0];
    assign second_butterfly[lane] = tag_index[SECOND_TAG+lane][1];
    assign second_rotate[lane] = tag_index[SECOND_TAG+lane][1] && tag_index[SECOND_TAG+lane][2];
    assign third_butterfly[lane] = tag_index[THIRD_TAG+lane][0];
    assign third_rotate[lane] = tag_index[THIRD_TAG+lane][0] && tag_index[THIRD_TAG+lane][1];
  end

  // rotate by e^(j pi/4) for either transform
  assign quarter_real = rotation[1] ? WIDE_BITS'(first_out_real[1]) : WIDE_BITS'(first_out_real[0]);
  assign quarter_imag = rotation[1] ? WIDE_BITS'(first_out_imag[1]) : WIDE_BITS'(first_out_imag[0]);
  assign quarter_difference = quarter_real - quarter_imag;
  assign quarter_total = quarter_real + quarter_imag;
  assign quarter_real_rounded = (quarter_difference * COS_QUARTER_WIDE + HALF) >>> TWIDDLE_SHIFT;
  assign quarter_imag_rounded = (quarter_total * COS_QUARTER_WIDE + HALF) >>> TWIDDLE_SHIFT;
  assign quarter_out_real = (VALUE_BITS+1)'(quarter_real_rounded);
  assign quarter_out_imag = (VALUE_BITS+1)'(quarter_imag_rounded);

  // even and odd channels
  band_pfb_dft8 #(.VALUE_BITS(VALUE_BITS), .ROTATE_INPUT(0)) u_even (
    .clk              (clk),
    .first_butterfly  (first_butterfly[0]),
    .rotation         (rotation[0]),
    .second_butterfly (second_butterfly[0]),
    .second_rotate    (second_rotate[0]),
    .third_butterfly  (third_butterfly[0]),
    .third_rotate     (third_rotate[0]),
    .in_real          (VALUE_BITS'(even_delay_real)),
    .in_imag          (VALUE_BITS'(even_delay_imag)),
    .first_out_real   (first_out_real[0]),
    .first_out_imag   (first_out_imag[0]),
    .rotated_real     (quarter_out_real),
    .rotated_imag     (quarter_out_imag),
    .out_real         (even_result_real),
    .out_imag         (even_result_imag)
  );

  band_pfb_dft8 #(.VALUE_BITS(VALUE_BITS), .ROTATE_INPUT(1)) u_odd (
    .clk              (clk),
    .first_butterfly  (first_butterfly[1]),
    .rotation         (rotation[1]),
    .second_butterfly (second_butterfly[1]),
    .second_rotate    (second_rotate[1]),
    .third_butterfly  (third_butterfly[1]),
    .third_rotate     (third_rotate[1]),
    .in_real          (rotated_real),
    .in_imag          (rotated_imag),
    .first_out_real   (first_out_real[1]),
    .first_out_imag   (first_out_imag[1]),
    .rotated_real     (quarter_out_real),
    .rotated_imag     (quarter_out_imag),
    .out_real         (odd_real),
    .out_imag         (odd_imag)
  );

  // delay the even channel to meet its odd partner
  always_ff @(posedge clk) begin
    even_real <= even_result_real;
    even_imag <= even_result_imag;
  end

  assign out_valid = tag_valid[RESULT_TAG];
  assign out_index = tag_index[RESULT_TAG];

endmodule
