// Filter bank branch accumulators

module band_pfb_branches
  import band_pfb_coefficients_pkg::*;
#(
  parameter int BRANCHES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic signed [BRANCH_BITS-1:0] product [MULTIPLIERS],
  output logic signed [BRANCH_BITS-1:0] branch [BRANCHES]
);

  localparam int SLOTS = BRANCHES / 2;
  localparam logic signed [BRANCH_BITS-1:0] ROUNDING = BRANCH_BITS'(1 << (BRANCH_SHIFT - 1));

  logic                          valid;
  logic                          first;
  // The sums form one packed word, so that every reader of the source names an increment register by its bit.
  typedef logic signed [BRANCH_BITS-1:0] sum_t;
  sum_t [SLOTS-1:0]              total;
  sum_t [SLOTS-1:0]              increment;
  logic signed [BRANCH_BITS-1:0] carried [BRANCHES];

  // sum the products of each even place (multiplier i feeds place 10 i mod 16)
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      total[slot] = '0;
    end
    for (int index = 0; index < MULTIPLIERS; index++) begin
      total[((PHASES * index) % BRANCHES) / 2] += product[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first <= in_first;
    increment <= total;
  end

  // rotate by one place, or start a frame at the rounding offset of the capture
  always_comb begin
    for (int slot = 0; slot < BRANCHES; slot++) begin
      carried[slot] = first ? ROUNDING : branch[(slot + BRANCHES - 1) % BRANCHES];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      for (int slot = 0; slot < BRANCHES; slot += 2) begin
        branch[slot] <= carried[slot] + increment[slot/2];
        branch[slot+1] <= carried[slot+1];
      end
    end
  end

endmodule
