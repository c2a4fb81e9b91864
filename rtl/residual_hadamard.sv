module residual_hadamard
  import ame_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic job_valid,
  input  logic job_first,
  input  logic job_last,
  input  logic [3:0] job_pass,
  input  logic job_clamped,

  input  logic original_valid,
  input  logic [SAMPLE_BITS-1:0] original_samples [4][4],

  input  logic column_valid,
  input  logic column_extra,
  input  logic [1:0] column_row,
  input  logic signed [12:0] column_value [COLUMNS],

  output logic pass_valid,
  output logic [SATD_BITS-1:0] pass_satd,
  output logic pass_clamped,
  output logic [3:0] pass_tag
);

  localparam int OUTPUTS = 4;

  // sign of the 4-point hadamard matrix at row m, column n
  function automatic logic negative(input logic [1:0] m, input logic [1:0] n);
    return ^(m & n);
  endfunction

  // original of the subblock
  logic clk_original;

  clock_gate u_gate_original (
    .clk(clk),
    .enable(original_valid),
    .test_enable(scan_en),
    .gated_clk(clk_original)
  );

  // residual per column; at three columns the last one also takes output column 3
  logic clk_difference;
  logic difference_valid;
  logic difference_extra;
  logic [1:0] difference_row;
  logic signed [10:0] difference [COLUMNS];

  clock_gate u_gate_difference (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(clk_difference)
  );

  always_ff @(posedge clk_difference) begin
    difference_extra <= column_extra;
    difference_row <= column_row;
  end

  logic [SAMPLE_BITS-1:0] original [OUTPUTS][4];

  always_ff @(posedge clk_original) begin
    for (int x = 0; x < OUTPUTS; x++)
      for (int r = 0; r < 4; r++)
        original[x][r] <= original_samples[r][x];
  end

  // the columns deliver the rounded prediction, and the clip to 0 and 1023
  // selects among differences made beside it
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic below;
    logic above;
    logic [SAMPLE_BITS-1:0] original_now;

    assign below = column_value[c][12];
    assign above = !column_value[c][12] && (column_value[c][11:10] != 2'b00);

    if ((COLUMNS == 3) && (c == 2)) begin : shared
      assign original_now = column_extra ? original[3][column_row] : original[c][column_row];
    end else begin : own
      assign original_now = original[c][column_row];
    end

    always_ff @(posedge clk_difference) begin
      if (below)
        difference[c] <= $signed({1'b0, original_now});
      else if (above)
        difference[c] <= $signed({1'b0, original_now}) - 11'sd1023;
      else
        difference[c] <= $signed({1'b0, original_now}) - $signed({1'b0, column_value[c][9:0]});
    end
  end

  // row transform across the columns, coefficient k in slice k
  logic clk_row;
  logic row_valid;
  logic row_extra;
  logic [1:0] row_index;

  clock_gate u_gate_row (
    .clk(clk),
    .enable(difference_valid),
    .test_enable(scan_en),
    .gated_clk(clk_row)
  );

  always_ff @(posedge clk_row) begin
    row_extra <= difference_extra;
    row_index <= difference_row;
  end

  // column transform, accumulated over the rows
  logic clk_accumulate;
  logic accumulate_first;
  logic accumulate_done;
  logic total_valid;

  assign accumulate_first = (row_index == 2'd0) && !row_extra;
  assign accumulate_done = row_valid && (row_index == 2'd3) && ((COLUMNS == 4) || row_extra);

  clock_gate u_gate_accumulate (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(clk_accumulate)
  );

  logic magnitude_load;

  if (DEEP_PIPELINE) begin : pair_stage
    logic pair_valid;

    always_ff @(posedge clk) begin
      if (reset)
        pair_valid <= 1'b0;
      else
        pair_valid <= total_valid;
    end

    assign magnitude_load = pair_valid;
  end else begin : single_stage
    assign magnitude_load = total_valid;
  end

  logic clk_magnitude;

  clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(magnitude_load),
    .test_enable(scan_en),
    .gated_clk(clk_magnitude)
  );

  logic [15:0] coefficient_magnitude [OUTPUTS];

  for (genvar k = 0; k < OUTPUTS; k++) begin : coefficient
    logic signed [12:0] row_sum;
    logic signed [12:0] row_value;
    logic signed [14:0] accumulator [4];
    logic [15:0] magnitude;

    always_comb begin
      row_sum = 13'sd0;
      if ((COLUMNS == 3) && difference_extra) begin
        row_sum = negative(2'(k), 2'd3) ? -13'(difference[COLUMNS - 1]) : 13'(difference[COLUMNS - 1]);
      end else begin
        for (int c = 0; c < COLUMNS; c++)
          row_sum = negative(2'(k), 2'(c)) ? row_sum - 13'(difference[c]) : row_sum + 13'(difference[c]);
      end
    end

    always_ff @(posedge clk_row)
      row_value <= row_sum;

    always_ff @(posedge clk_accumulate) begin
      for (int m = 0; m < 4; m++) begin
        logic signed [14:0] base;
        base = accumulate_first ? 15'sd0 : accumulator[m];
        if (negative(2'(m), row_index))
          accumulator[m] <= base - 15'(row_value);
        else
          accumulator[m] <= base + 15'(row_value);
      end
    end

    // each magnitude is the complement plus the sign bit, so that the four
    // carries join the one sum instead of four negations ahead of it
    if (DEEP_PIPELINE) begin : pair
      // accumulators 0 and 1, and 2 and 3, are summed a stage ahead of the magnitude
      logic clk_pair;
      logic [15:0] pair_sum [2];

      clock_gate u_gate_pair (
        .clk(clk),
        .enable(total_valid),
        .test_enable(scan_en),
        .gated_clk(clk_pair)
      );

      always_ff @(posedge clk_pair) begin
        for (int p = 0; p < 2; p++)
          pair_sum[p] <= 16'(accumulator[2 * p] ^ {15{accumulator[2 * p][14]}}) + 16'(accumulator[2 * p][14])
                       + 16'(accumulator[2 * p + 1] ^ {15{accumulator[2 * p + 1][14]}}) + 16'(accumulator[2 * p + 1][14]);
      end

      assign magnitude = pair_sum[0] + pair_sum[1];
    end else begin : single
      always_comb begin
        magnitude = 16'd0;
        for (int m = 0; m < 4; m++)
          magnitude = magnitude + 16'(accumulator[m] ^ {15{accumulator[m][14]}}) + 16'(accumulator[m][14]);
      end
    end

    always_ff @(posedge clk_magnitude)
      coefficient_magnitude[k] <= magnitude;
  end

  // subblock satd
  logic clk_satd;
  logic magnitude_valid;
  logic satd_valid;
  logic [17:0] magnitude_total;
  logic [16:0] satd;

  always_comb begin
    magnitude_total = 18'd1;
    for (int k = 0; k < OUTPUTS; k++)
      magnitude_total = magnitude_total + 18'(coefficient_magnitude[k]);
  end

  clock_gate u_gate_satd (
    .clk(clk),
    .enable(magnitude_valid),
    .test_enable(scan_en),
    .gated_clk(clk_satd)
  );

  always_ff @(posedge clk_satd)
    satd <= magnitude_total[17:1];

  // subblock descriptors, in job order
  localparam int QUEUE = 4;

  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic queue_first [QUEUE];
  logic queue_last [QUEUE];
  logic [3:0] queue_pass [QUEUE];
  logic queue_clamped [QUEUE];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (job_valid)
        queue_write <= queue_write + 2'd1;
      if (satd_valid)
        queue_read <= queue_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      queue_first[queue_write] <= job_first;
      queue_last[queue_write] <= job_last;
      queue_pass[queue_write] <= job_pass;
      queue_clamped[queue_write] <= job_clamped;
    end
  end

  // pass totals
  logic clk_pass;

  clock_gate u_gate_pass (
    .clk(clk),
    .enable(satd_valid),
    .test_enable(scan_en),
    .gated_clk(clk_pass)
  );

  always_ff @(posedge clk_pass) begin
    pass_satd <= (queue_first[queue_read] ? 25'd0 : pass_satd) + 25'(satd);
    pass_clamped <= (!queue_first[queue_read] && pass_clamped) || queue_clamped[queue_read];
    pass_tag <= queue_pass[queue_read];
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
      row_valid <= 1'b0;
      total_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      satd_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      difference_valid <= column_valid;
      row_valid <= difference_valid;
      total_valid <= accumulate_done;
      magnitude_valid <= magnitude_load;
      satd_valid <= magnitude_valid;
      pass_valid <= satd_valid && queue_last[queue_read];
    end
  end

endmodule
