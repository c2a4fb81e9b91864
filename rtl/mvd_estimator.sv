module mvd_estimator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [107:0] in_vectors,
  input  logic         in_six,
  input  logic [107:0] in_predictors,
  output logic         rounded_valid,
  output logic [323:0] rounded,
  output logic         bits_valid,
  output logic [23:0]  bits
);

  localparam int COMPONENTS = 6;

  // carry into bit 2p of a component rounded half toward zero
  function automatic logic round_carry(input logic [17:0] value, input int shift);
    logic [4:0] low;
    low = 5'(value & 18'((1 << shift) - 1));
    low = low + 5'((1 << (shift - 1)) - 1) + 5'(value[17]);
    return low[shift];
  endfunction

  function automatic logic [4:0] bit_length(input logic [17:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  // a value of the form 0..01..1, so that one more is a power of two
  function automatic logic low_ones(input logic [17:0] value);
    logic ones;
    ones = 1'b1;
    for (int b = 0; b < 17; b++) begin
      if (value[b + 1] && !value[b]) begin
        ones = 1'b0;
      end
    end
    return ones;
  endfunction

  // rounding and the valid pipeline
  logic [17:0] vector [COMPONENTS];
  logic [17:0] predictor [COMPONENTS];
  logic        round_valid;
  logic        round_six;
  logic        length_valid;
  logic        length_six;
  logic        used [COMPONENTS];

  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      vector[k] = in_vectors[18 * k +: 18];
      predictor[k] = in_predictors[18 * k +: 18];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= in_valid;
    end
  end

  // the data registers of each stage load only with its valid
  logic round_clk;
  logic length_clk;
  logic estimate_clk;

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (length_valid),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge round_clk) begin
    round_six <= in_six;
  end

  assign rounded_valid = round_valid;

  // the third control point counts for 6-parameter candidates only
  always_ff @(posedge clk) begin
    if (reset) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= round_valid;
    end
  end

  always_ff @(posedge length_clk) begin
    length_six <= round_six;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= length_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      used[k] = (k < 4) || round_six;
    end
  end

  // one pipeline per precision, without the low bits that rounding clears
  for (genvar p = 0; p < 3; p++) begin : precision
    localparam int SHIFT = 2 * p;
    localparam int WIDTH = 18 - SHIFT;
    localparam int LENGTH_BITS = $clog2(WIDTH);

    logic                   vector_carry [COMPONENTS];
    logic                   predictor_carry [COMPONENTS];
    logic [WIDTH-1:0]       error [COMPONENTS];
    logic [WIDTH-1:0]       round_vectors [COMPONENTS];
    logic [WIDTH-1:0]       difference [COMPONENTS];
    logic [WIDTH-2:0]       folded [COMPONENTS];
    logic [LENGTH_BITS-1:0] length [COMPONENTS];
    logic                   carry [COMPONENTS];
    logic [6:0]             length_sum;
    logic [6:0]             estimate;
    logic [6:0]             estimate_register;

    always_comb begin
      for (int k = 0; k < COMPONENTS; k++) begin
        vector_carry[k] = (SHIFT > 0) && round_carry(vector[k], SHIFT);
        predictor_carry[k] = (SHIFT > 0) && round_carry(predictor[k], SHIFT);
        error[k] = vector[k][17:SHIFT] - predictor[k][17:SHIFT] + WIDTH'(vector_carry[k]) - WIDTH'(predictor_carry[k]);
      end
    end

    // the later control points are taken against the first in one sum
    always_ff @(posedge round_clk) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        round_vectors[k] <= vector[k][17:SHIFT] + WIDTH'(vector_carry[k]);
      end
      for (int k = 0; k < 2; k++) begin
        difference[k] <= error[k];
      end
      for (int k = 2; k < COMPONENTS; k++) begin
        difference[k] <= error[k] - error[k % 2];
      end
    end

    always_comb begin
      for (int k = 0; k < COMPONENTS; k++) begin
        rounded[108 * p + 18 * k +: 18] = 18'(round_vectors[k]) << SHIFT;
      end
    end

    // a negative value is taken as its complement, one less than its magnitude
    always_comb begin
      for (int k = 0; k < COMPONENTS; k++) begin
        folded[k] = difference[k][WIDTH-2:0] ^ {(WIDTH - 1){difference[k][WIDTH-1]}};
      end
    end

    // exp-golomb lengths
    always_ff @(posedge length_clk) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        length[k] <= used[k] ? LENGTH_BITS'(bit_length(18'(folded[k]))) : '0;
        carry[k] <= used[k] && difference[k][WIDTH-1] && low_ones(18'(folded[k]));
      end
    end

    always_comb begin
      length_sum = 7'd0;
      for (int k = 0; k < COMPONENTS; k++) begin
        length_sum = length_sum + 7'(length[k]) + 7'(carry[k]);
      end
    end

    // each value costs 2 * length + 1 bits, and the precision adds 2, 1 and 2,
    // so only bit 0 of the estimate is fixed and it is not stored
    always_comb begin
      estimate = length_sum + (length_six ? 7'd3 : 7'd2) + 7'(p != 1);
    end

    always_ff @(posedge estimate_clk) begin
      estimate_register <= estimate;
    end

    assign bits[8 * p +: 8] = {estimate_register, 1'(p == 1)};
  end

endmodule
