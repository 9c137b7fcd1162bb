// Polyphase filter bank

module band_pfb
  import band_pfb_coefficients_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic [1:0]  out_valid,
  output logic [3:0]  out_subcarrier0,
  output logic [63:0] out_data0,
  output logic [3:0]  out_subcarrier1,
  output logic [63:0] out_data1,
  output logic        out_frame_end
);

  localparam int BRANCHES = 16;
  localparam int COMPONENTS = 4;
  localparam int HISTORY = PHASES * (MULTIPLIERS - 1);
  localparam int WARM_UP_FRAMES = 12;
  localparam logic [2:0] SHIFT_STEP = 3'd5;

  logic [3:0]                    phase;
  logic [3:0]                    next_phase;
  logic [2:0]                    shift_half;
  logic [3:0]                    warm;
  logic [31:0]                   history [HISTORY];
  logic [31:0]                   tap [MULTIPLIERS];
  logic signed [BRANCH_BITS-1:0] product [COMPONENTS][MULTIPLIERS];
  logic signed [BRANCH_BITS-1:0] branch [COMPONENTS][BRANCHES];
  // The captured branches of a component form one packed word, so that every reader of the source names a
  // capture register by the component and the bit of that word.
  logic [BRANCHES-1:0][CAPTURE_BITS-1:0] capture [COMPONENTS];
  logic                          product_valid;
  logic                          product_last;
  logic                          product_emit;
  logic [3:0]                    product_shift;
  logic                          done;
  logic [3:0]                    done_shift;
  logic                          transform_valid;
  logic [2:0]                    transform_index;
  logic [3:0]                    transform_shift;
  logic                          result_valid;
  logic [2:0]                    result_index;
  logic [2:0]                    result_bin;
  logic signed [15:0]            x_even_real;
  logic signed [15:0]            x_even_imag;
  logic signed [15:0]            x_odd_real;
  logic signed [15:0]            x_odd_imag;
  logic signed [15:0]            y_even_real;
  logic signed [15:0]            y_even_imag;
  logic signed [15:0]            y_odd_real;
  logic signed [15:0]            y_odd_imag;

  // frame phase, shift and start-up count
  assign next_phase = phase == 4'(PHASES - 1) ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      shift_half <= '0;
      warm <= '0;
    end else if (in_valid) begin
      phase <= next_phase;
      if (phase == 4'(PHASES - 1)) begin
        shift_half <= shift_half + SHIFT_STEP;
        if (warm != 4'(WARM_UP_FRAMES)) begin
          warm <= warm + 4'd1;
        end
      end
    end
  end

  // history
  always_ff @(posedge clk) begin
    if (in_valid) begin
      history[0] <= in_data;
      for (int position = 1; position < HISTORY; position++) begin
        history[position] <= history[position-1];
      end
    end
  end

  // sample at each multiplier as it stands after this input
  always_comb begin
    tap[0] = in_data;
    for (int index = 1; index < MULTIPLIERS; index++) begin
      tap[index] = history[PHASES*index-1];
    end
  end

  // coefficients and products
  for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_multiplier
    localparam int WIDTH = COEFFICIENT_WIDTH[index];

    logic signed [WIDTH-1:0] coefficient;
    logic signed [WIDTH-1:0] next_coefficient;

    // look up the taps of the next input's phase
    always_comb begin
      next_coefficient = '0;
      for (int entry = 0; entry < PHASES; entry++) begin
        if (next_phase == 4'(entry)) begin
          next_coefficient = WIDTH'(COEFFICIENT[index][entry]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coefficient <= WIDTH'(COEFFICIENT[index][0]);
      end else if (in_valid) begin
        coefficient <= next_coefficient;
      end
    end

    for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
      logic signed [7:0] sample;

      assign sample = tap[index][31-8*component-:8];
      assign product[component][index] = BRANCH_BITS'(coefficient * sample);
    end
  end

  // product tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_emit <= 1'b0;
      product_shift <= '0;
    end else begin
      product_valid <= in_valid;
      product_last <= phase == 4'(PHASES - 1);
      product_emit <= warm == 4'(WARM_UP_FRAMES);
      product_shift <= {shift_half, 1'b0};
    end
  end

  // branch sums
  for (genvar component = 0; component < COMPONENTS; component++) begin : g_branches
    band_pfb_branches #(.BRANCHES(BRANCHES)) u_branches (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (in_valid),
      .in_first (phase == 4'd0),
      .product  (product[component]),
      .branch   (branch[component])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_shift <= '0;
    end else begin
      done <= product_valid && product_last && product_emit;
      done_shift <= product_shift;
    end
  end

  // keep the rounded branch sums for the transform
  always_ff @(posedge clk) begin
    if (done) begin
      for (int component = 0; component < COMPONENTS; component++) begin
        for (int slot = 0; slot < BRANCHES; slot++) begin
          capture[component][slot] <= branch[component][slot][BRANCH_BITS-1:BRANCH_SHIFT];
        end
      end
    end
  end

  // transform schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_valid <= 1'b0;
      transform_index <= '0;
      transform_shift <= '0;
    end else if (done) begin
      transform_valid <= 1'b1;
      transform_index <= '0;
      transform_shift <= done_shift;
    end else if (transform_valid) begin
      transform_index <= transform_index + 3'd1;
      if (transform_index == 3'd7) begin
        transform_valid <= 1'b0;
      end
    end
  end

  band_pfb_fft #(.BRANCHES(BRANCHES)) u_fft_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (transform_valid),
    .in_index    (transform_index),
    .in_shift    (transform_shift),
    .branch_real (capture[0]),
    .branch_imag (capture[1]),
    .out_valid   (result_valid),
    .out_index   (result_index),
    .even_real   (x_even_real),
    .even_imag   (x_even_imag),
    .odd_real    (x_odd_real),
    .odd_imag    (x_odd_imag)
  );

  band_pfb_fft #(.BRANCHES(BRANCHES)) u_fft_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (transform_valid),
    .in_index    (transform_index),
    .in_shift    (transform_shift),
    .branch_real (capture[2]),
    .branch_imag (capture[3]),
    .out_valid   (),
    .out_index   (),
    .even_real   (y_even_real),
    .even_imag   (y_even_imag),
    .odd_real    (y_odd_real),
    .odd_imag    (y_odd_imag)
  );

  // writes, zero between them
  assign result_bin = {result_index[0], result_index[1], result_index[2]};

  always_ff @(posedge clk) begin
    if (!rst_n || !result_valid) begin
      out_valid <= '0;
      out_subcarrier0 <= '0;
      out_data0 <= '0;
      out_subcarrier1 <= '0;
      out_data1 <= '0;
      out_frame_end <= 1'b0;
    end else begin
      out_valid <= 2'b11;
      out_subcarrier0 <= {result_bin, 1'b0};
      out_data0 <= {x_even_real, x_even_imag, y_even_real, y_even_imag};
      out_subcarrier1 <= {result_bin, 1'b1};
      out_data1 <= {x_odd_real, x_odd_imag, y_odd_real, y_odd_imag};
      out_frame_end <= result_index == 3'd7;
    end
  end

endmodule
