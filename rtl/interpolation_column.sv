module interpolation_column
  import ame_pkg::*;
#(
  parameter bit EXTRA = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic load_horizontal,
  input  logic load_vertical,
  input  logic [3:0] phase_x,
  input  logic [3:0] phase_y,

  input  logic sample_valid,
  input  logic sample_shared,
  input  logic [3:0] sample_index,
  input  logic [SAMPLE_BITS-1:0] samples [6],

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] shared_sum [3],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [15:0] horizontal_result,

  output logic result_valid,
  output logic result_extra,
  output logic [1:0] result_row,
  output logic signed [12:0] result_value
);

  localparam int TAPS = 6;

  // coefficient magnitudes are kept per tap at their own width, because taps
  // 1 and 4 are never positive and the others never negative
  function automatic int magnitude_bits(input int tap);
    case (tap)
      0, 5: return 2;
      1, 4: return 4;
      3: return 6;
      default: return 7;
    endcase
  endfunction

  // bits that a product adds to its sample; the centre tap is at most 64
  function automatic int growth_bits(input int tap);
    return (tap == 2) ? 6 : magnitude_bits(tap);
  endfunction

  function automatic bit negative_tap(input int tap);
    return (tap == 1) || (tap == 4);
  endfunction

  // coefficients of the subblock
  logic clk_horizontal_load;
  logic clk_vertical_load;

  clock_gate u_gate_horizontal_load (
    .clk(clk),
    .enable(load_horizontal),
    .test_enable(scan_en),
    .gated_clk(clk_horizontal_load)
  );

  clock_gate u_gate_vertical_load (
    .clk(clk),
    .enable(load_vertical),
    .test_enable(scan_en),
    .gated_clk(clk_vertical_load)
  );

  // horizontal products
  logic clk_horizontal_product;
  logic product_valid;
  logic product_shared;
  logic [3:0] product_index;

  clock_gate u_gate_horizontal_product (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(clk_horizontal_product)
  );

  always_ff @(posedge clk_horizontal_product) begin
    product_shared <= sample_shared;
    product_index <= sample_index;
  end

  logic signed [17:0] horizontal_term [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : horizontal
    localparam int BITS = magnitude_bits(k);
    localparam int GROWTH = growth_bits(k);

    logic [BITS-1:0] coefficient;
    logic [GROWTH+SAMPLE_BITS-1:0] product;

    always_ff @(posedge clk_horizontal_load)
      coefficient <= BITS'(filter_magnitude(phase_x, k));

    always_ff @(posedge clk_horizontal_product)
      product <= coefficient * samples[k];

    assign horizontal_term[k] = negative_tap(k) ? -18'(product) : 18'(product);
  end

  // horizontal sum
  logic clk_horizontal_sum;
  logic sum_valid;
  logic sum_shared;
  logic [3:0] sum_index;
  logic signed [17:0] horizontal_total;
  logic signed [15:0] horizontal_sum;

  logic total_valid;
  logic total_shared;
  logic [3:0] total_index;

  if (DEEP_PIPELINE) begin : horizontal_deep
    // taps 0 to 2 and 3 to 5 are summed a stage ahead of the total
    logic clk_horizontal_partial;
    logic partial_valid;
    logic partial_shared;
    logic [3:0] partial_index;
    logic signed [17:0] horizontal_partial [2];

    clock_gate u_gate_horizontal_partial (
      .clk(clk),
      .enable(product_valid),
      .test_enable(scan_en),
      .gated_clk(clk_horizontal_partial)
    );

    always_ff @(posedge clk) begin
      if (reset)
        partial_valid <= 1'b0;
      else
        partial_valid <= product_valid;
    end

    always_ff @(posedge clk_horizontal_partial) begin
      partial_shared <= product_shared;
      partial_index <= product_index;
      horizontal_partial[0] <= horizontal_term[0] + horizontal_term[1] + horizontal_term[2];
      horizontal_partial[1] <= horizontal_term[3] + horizontal_term[4] + horizontal_term[5];
    end

    assign total_valid = partial_valid;
    assign total_shared = partial_shared;
    assign total_index = partial_index;
    assign horizontal_total = horizontal_partial[0] + horizontal_partial[1];
  end else begin : horizontal_direct
    assign total_valid = product_valid;
    assign total_shared = product_shared;
    assign total_index = product_index;

    always_comb begin
      horizontal_total = 18'sd0;
      for (int k = 0; k < TAPS; k++)
        horizontal_total = horizontal_total + horizontal_term[k];
    end
  end

  clock_gate u_gate_horizontal_sum (
    .clk(clk),
    .enable(total_valid),
    .test_enable(scan_en),
    .gated_clk(clk_horizontal_sum)
  );

  always_ff @(posedge clk_horizontal_sum) begin
    sum_shared <= total_shared;
    sum_index <= total_index;
    horizontal_sum <= horizontal_total[17:2];
  end

  assign horizontal_result = horizontal_sum;

  // vertical window of the own column
  logic clk_vertical_tap;
  logic own_sum;
  logic signed [15:0] vertical_tap [TAPS];

  assign own_sum = sum_valid && !sum_shared;

  clock_gate u_gate_vertical_tap (
    .clk(clk),
    .enable(own_sum),
    .test_enable(scan_en),
    .gated_clk(clk_vertical_tap)
  );

  always_ff @(posedge clk_vertical_tap) begin
    for (int k = 0; k < TAPS - 1; k++)
      vertical_tap[k] <= vertical_tap[k + 1];
    vertical_tap[TAPS - 1] <= horizontal_sum;
  end

  // window ready for one output row
  logic window_valid;
  logic window_extra;
  logic [1:0] window_row;
  logic window_next;
  logic window_next_extra;
  logic [1:0] window_next_row;
  logic signed [15:0] window_tap [TAPS];

  if (EXTRA) begin : extra
    // output column 3 arrives three rows a cycle from the three columns and drains one row a cycle
    logic clk_extra_tap;
    logic [1:0] drain_left;
    logic batch_sum;
    logic signed [15:0] extra_tap [TAPS];
    logic signed [15:0] extra_spare [2];

    assign batch_sum = sum_valid && sum_shared;

    always_ff @(posedge clk) begin
      if (reset)
        drain_left <= 2'd0;
      else if (batch_sum && (sum_index == 4'd2))
        drain_left <= 2'd2;
      else if (drain_left != 2'd0)
        drain_left <= drain_left - 2'd1;
    end

    clock_gate u_gate_extra_tap (
      .clk(clk),
      .enable(batch_sum || (drain_left != 2'd0)),
      .test_enable(scan_en),
      .gated_clk(clk_extra_tap)
    );

    logic signed [15:0] extra_next [TAPS];
    logic signed [15:0] spare_next [2];

    always_comb begin
      spare_next = extra_spare;
      if (batch_sum && (sum_index != 4'd2)) begin
        for (int k = 0; k < 3; k++) begin
          extra_next[k] = extra_tap[k + 3];
          extra_next[k + 3] = shared_sum[k];
        end
      end else begin
        for (int k = 0; k < TAPS - 1; k++)
          extra_next[k] = extra_tap[k + 1];
        if (batch_sum) begin
          extra_next[TAPS - 1] = shared_sum[0];
          spare_next[0] = shared_sum[1];
          spare_next[1] = shared_sum[2];
        end else begin
          extra_next[TAPS - 1] = extra_spare[0];
          spare_next[0] = extra_spare[1];
        end
      end
    end

    always_ff @(posedge clk_extra_tap) begin
      extra_tap <= extra_next;
      extra_spare <= spare_next;
    end

    // the next subblock's first own rows can meet the drain, and they never fill a window
    always_comb begin
      if (own_sum && (sum_index >= 4'd5)) begin
        window_next = 1'b1;
        window_next_extra = 1'b0;
        window_next_row = 2'(sum_index - 4'd5);
      end else if (batch_sum) begin
        window_next = sum_index != 4'd0;
        window_next_extra = 1'b1;
        window_next_row = 2'(sum_index - 4'd1);
      end else begin
        window_next = drain_left != 2'd0;
        window_next_extra = 1'b1;
        window_next_row = 2'd0 - drain_left;
      end
    end

    // the window is chosen ahead of its register, so that no select sits in front of the multipliers
    logic clk_window;
    logic signed [15:0] selected_tap [TAPS];

    clock_gate u_gate_window (
      .clk(clk),
      .enable(window_next),
      .test_enable(scan_en),
      .gated_clk(clk_window)
    );

    always_ff @(posedge clk_window) begin
      for (int k = 0; k < TAPS - 1; k++)
        selected_tap[k] <= window_next_extra ? extra_next[k] : vertical_tap[k + 1];
      selected_tap[TAPS - 1] <= window_next_extra ? extra_next[TAPS - 1] : horizontal_sum;
    end

    assign window_tap = selected_tap;
  end else begin : own
    assign window_next = own_sum && (sum_index >= 4'd5);
    assign window_next_extra = 1'b0;
    assign window_next_row = 2'(sum_index - 4'd5);
    assign window_tap = vertical_tap;
  end

  always_ff @(posedge clk) begin
    window_extra <= window_next_extra;
    window_row <= window_next_row;
  end

  // vertical products
  logic clk_vertical_product;
  logic vertical_valid;
  logic vertical_extra;
  logic [1:0] vertical_row;
  logic signed [23:0] vertical_term [TAPS];

  clock_gate u_gate_vertical_product (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(clk_vertical_product)
  );

  always_ff @(posedge clk_vertical_product) begin
    vertical_extra <= window_extra;
    vertical_row <= window_row;
  end

  for (genvar k = 0; k < TAPS; k++) begin : vertical
    localparam int BITS = magnitude_bits(k);
    localparam int GROWTH = growth_bits(k);
    localparam int DIGITS = BITS / 2 + 1;
    localparam int WIDTH = GROWTH + 16;
    localparam bit RECODED = DEEP_PIPELINE && (BITS > 4);

    logic [(RECODED ? 3 * DIGITS : BITS)-1:0] coefficient;
    logic signed [WIDTH-1:0] product;

    if (RECODED) begin : booth
      // The wide coefficients are kept as radix-4 digits (negative, one, two),
      // recoded when they are loaded once a subblock, because the recoding
      // ahead of the multiplier does not fit in the stage.
      logic [BITS+1:0] padded;
      logic [3*DIGITS-1:0] digits;
      logic signed [WIDTH-1:0] tap;
      logic signed [WIDTH-1:0] total;

      always_comb begin
        padded = {1'b0, BITS'(filter_magnitude(phase_y, k)), 1'b0};
        for (int d = 0; d < DIGITS; d++) begin
          logic [2:0] group;
          group = 3'(padded >> (2 * d));
          digits[3 * d] = group[2] && !(group[1] && group[0]);
          digits[3 * d + 1] = group[1] ^ group[0];
          digits[3 * d + 2] = (group == 3'b011) || (group == 3'b100);
        end
      end

      always_ff @(posedge clk_vertical_load)
        coefficient <= digits;

      always_comb begin
        tap = WIDTH'(window_tap[k]);
        total = '0;
        for (int d = 0; d < DIGITS; d++) begin
          logic signed [WIDTH-1:0] selected;
          selected = coefficient[3 * d + 1] ? tap : (coefficient[3 * d + 2] ? tap <<< 1 : '0);
          total = total + ((selected ^ {WIDTH{coefficient[3 * d]}}) <<< (2 * d)) + (WIDTH'(coefficient[3 * d]) << (2 * d));
        end
      end

      always_ff @(posedge clk_vertical_product)
        product <= total;
    end else begin : magnitude
      always_ff @(posedge clk_vertical_load)
        coefficient <= BITS'(filter_magnitude(phase_y, k));

      always_ff @(posedge clk_vertical_product)
        product <= $signed({1'b0, coefficient}) * window_tap[k];
    end

    assign vertical_term[k] = negative_tap(k) ? -24'(product) : 24'(product);
  end

  // vertical sum, with the prediction's rounding: ((v >> 6) + 8) >> 4 is
  // (v + 512) >> 10
  logic clk_vertical_sum;
  logic signed [23:0] vertical_total;
  logic signed [12:0] vertical_sum;

  logic rounded_valid;
  logic rounded_extra;
  logic [1:0] rounded_row;

  if (DEEP_PIPELINE) begin : vertical_deep
    // taps 0 to 2 with the rounding constant and taps 3 to 5 are summed a stage ahead of the total
    logic clk_vertical_half;
    logic half_valid;
    logic half_extra;
    logic [1:0] half_row;
    logic signed [23:0] vertical_half [2];

    clock_gate u_gate_vertical_half (
      .clk(clk),
      .enable(vertical_valid),
      .test_enable(scan_en),
      .gated_clk(clk_vertical_half)
    );

    always_ff @(posedge clk) begin
      if (reset)
        half_valid <= 1'b0;
      else
        half_valid <= vertical_valid;
    end

    always_ff @(posedge clk_vertical_half) begin
      half_extra <= vertical_extra;
      half_row <= vertical_row;
      vertical_half[0] <= 24'sd512 + vertical_term[0] + vertical_term[1] + vertical_term[2];
      vertical_half[1] <= vertical_term[3] + vertical_term[4] + vertical_term[5];
    end

    assign rounded_valid = half_valid;
    assign rounded_extra = half_extra;
    assign rounded_row = half_row;
    assign vertical_total = vertical_half[0] + vertical_half[1];
  end else begin : vertical_direct
    assign rounded_valid = vertical_valid;
    assign rounded_extra = vertical_extra;
    assign rounded_row = vertical_row;

    always_comb begin
      vertical_total = 24'sd512;
      for (int k = 0; k < TAPS; k++)
        vertical_total = vertical_total + vertical_term[k];
    end
  end

  clock_gate u_gate_vertical_sum (
    .clk(clk),
    .enable(rounded_valid),
    .test_enable(scan_en),
    .gated_clk(clk_vertical_sum)
  );

  always_ff @(posedge clk_vertical_sum) begin
    result_extra <= rounded_extra;
    result_row <= rounded_row;
    vertical_sum <= vertical_total[22:10];
  end

  assign result_value = vertical_sum;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      window_valid <= 1'b0;
      vertical_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      sum_valid <= total_valid;
      window_valid <= window_next;
      vertical_valid <= window_valid;
      result_valid <= rounded_valid;
    end
  end

endmodule
