module subblock_vectors (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic [107:0]       cp,
  input  logic               six,
  input  logic [1:0]         log2w,
  input  logic [1:0]         log2h,
  output logic               vector_valid,
  output logic signed [17:0] mvx,
  output logic signed [17:0] mvy,
  output logic [7:0]         index,
  output logic               last,
  input  logic               next
);

  // saturated bandwidth term of the fallback rule for a half-scale delta,
  // (|v| >> 8) up to 16
  function automatic logic [4:0] bandwidth(input logic signed [23:0] value);
    logic [14:0] quotient;
    quotient = 15'((value[23] ? -value : value) >> 8);
    return (quotient > 15'd16) ? 5'd16 : quotient[4:0];
  endfunction

  // (first + 9) * (second + 9) <= 165, as the largest second for each first
  function automatic logic bandwidth_ok(input logic [4:0] first, input logic [4:0] second);
    case (first)
      5'd0: return second <= 5'd9;
      5'd1: return second <= 5'd7;
      5'd2: return second <= 5'd6;
      5'd3: return second <= 5'd4;
      5'd4: return second <= 5'd3;
      5'd5: return second <= 5'd2;
      5'd6: return second <= 5'd2;
      5'd7: return second <= 5'd1;
      5'd8: return second == 5'd0;
      5'd9: return second == 5'd0;
      default: return 1'b0;
    endcase
  endfunction

  // the sums are kept at a quarter, as every one is a multiple of 4, so the
  // rounding of m at 1/128 becomes (m / 4 + 15 + (m < 0)) >> 5
  function automatic logic signed [17:0] descale(input logic signed [29:0] value);
    logic signed [24:0] shifted;
    shifted = 25'((value + 30'sd15 + 30'(value[29])) >>> 5);
    if (shifted > 25'sd131071) begin
      return 18'sd131071;
    end
    if (shifted < -25'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  // setup steps after start
  logic [3:0] setup;
  logic       advance;
  logic       stepped;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= 4'd0;
      stepped <= 1'b0;
    end else begin
      setup <= {setup[2:0], start};
      stepped <= advance;
    end
  end

  // pass inputs
  logic               input_clock;
  logic signed [17:0] point [6];
  logic               model_six;
  logic [1:0]         width_log;
  logic [1:0]         height_log;
  logic [2:0]         height_over_width;

  clock_gate input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    for (int k = 0; k < 6; k++) begin
      point[k] <= cp[18 * k +: 18];
    end
    model_six <= six;
    width_log <= log2w;
    height_log <= log2h;
    height_over_width <= {1'b0, ~log2w} + 3'(log2h);
  end

  // affine deltas at half scale, from the control points right of and below
  // the first
  logic               delta_clock;
  logic signed [18:0] right_x;
  logic signed [18:0] right_y;
  logic signed [18:0] below_x;
  logic signed [18:0] below_y;
  logic signed [18:0] across_y;
  logic signed [21:0] dhor_x;
  logic signed [21:0] dver_x;
  logic signed [21:0] dhor_y;
  logic signed [21:0] dver_y;
  logic signed [17:0] origin_x;
  logic signed [17:0] origin_y;
  logic signed [18:0] centre_base_x;
  logic signed [18:0] centre_base_y;
  logic signed [24:0] centre_height_x;
  logic signed [24:0] centre_height_y;
  logic [2:0]         column_turn;
  logic [5:0]         subblock_turn;

  always_comb begin
    right_x = 19'(point[2]) - 19'(point[0]);
    right_y = 19'(point[3]) - 19'(point[1]);
    below_x = 19'(point[4]) - 19'(point[0]);
    below_y = 19'(point[5]) - 19'(point[1]);
    across_y = 19'(point[1]) - 19'(point[3]);
  end

  clock_gate delta_gate (
    .clk         (clk),
    .enable      (setup[0]),
    .test_enable (scan_en),
    .gated_clk   (delta_clock)
  );

  // the 4-parameter dHorY is written as cp0y - cp1y to avoid a negation
  always_ff @(posedge delta_clock) begin
    dhor_x <= 22'(right_x) <<< (2'd3 - width_log);
    dver_x <= 22'(right_y) <<< (2'd3 - width_log);
    if (model_six) begin
      dhor_y <= 22'(below_x) <<< (2'd3 - height_log);
      dver_y <= 22'(below_y) <<< (2'd3 - height_log);
    end else begin
      dhor_y <= 22'(across_y) <<< (2'd3 - width_log);
      dver_y <= 22'(right_x) <<< (2'd3 - width_log);
    end
    origin_x <= point[0];
    origin_y <= point[1];
  end

  // the centre terms taken from the control points, so that no shift by the
  // size follows the deltas: (cp0 << 4) + (dHorX << log2 W) is (cp0 + cp1) << 3
  always_ff @(posedge delta_clock) begin
    centre_base_x <= 19'(point[0]) + 19'(point[2]);
    centre_base_y <= 19'(point[1]) + 19'(point[3]);
    if (model_six) begin
      centre_height_x <= 25'(below_x) <<< 3;
      centre_height_y <= 25'(below_y) <<< 3;
    end else begin
      centre_height_x <= 25'(across_y) <<< height_over_width;
      centre_height_y <= 25'(right_x) <<< height_over_width;
    end
  end

  // the walk compares against the column and subblock before the last ones,
  // held without their fixed low bits
  always_ff @(posedge delta_clock) begin
    column_turn <= 3'((4'd1 << width_log) - 4'd1);
    subblock_turn <= 6'((7'd1 << (3'(width_log) + 3'(height_log))) - 7'd1);
  end

  // bandwidth terms and the first vector with and without fallback, which
  // sit at (2, 2) and at the centre, (W / 2, H / 2); the centre sum is even
  // and is kept at half
  logic               start_clock;
  logic [4:0]         band_horizontal_width;
  logic [4:0]         band_horizontal_height;
  logic [4:0]         band_vertical_width;
  logic [4:0]         band_vertical_height;
  logic signed [29:0] corner_x;
  logic signed [29:0] corner_y;
  logic signed [28:0] centre_x;
  logic signed [28:0] centre_y;

  clock_gate start_gate (
    .clk         (clk),
    .enable      (setup[1]),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    band_horizontal_width <= bandwidth(24'sd1024 + 24'(dhor_x));
    band_horizontal_height <= bandwidth(24'(dver_x));
    band_vertical_width <= bandwidth(24'(dhor_y));
    band_vertical_height <= bandwidth(24'sd1024 + 24'(dver_y));
    corner_x <= (30'(origin_x) <<< 5) + 30'(dhor_x) + 30'(dhor_y);
    corner_y <= (30'(origin_y) <<< 5) + 30'(dver_x) + 30'(dver_y);
    centre_x <= (29'(centre_base_x) <<< 3) + 29'(centre_height_x);
    centre_y <= (29'(centre_base_y) <<< 3) + 29'(centre_height_y);
  end

  // walk through the subblocks in raster order, four samples a step; the row
  // and pass ends are flags set a step ahead, off the issue path
  logic               walk_clock;
  logic               fallback;
  logic               fallback_next;
  logic signed [29:0] scaled_x;
  logic signed [29:0] scaled_y;
  logic signed [29:0] row_x;
  logic signed [29:0] row_y;
  logic [3:0]         column;
  logic [7:0]         subblock;
  logic               row_end;
  logic               final_subblock;

  always_comb begin
    fallback_next = !(bandwidth_ok(band_horizontal_width, band_horizontal_height)
                      && bandwidth_ok(band_vertical_width, band_vertical_height));
    advance = vector_valid && next && !final_subblock;
  end

  clock_gate walk_gate (
    .clk         (clk),
    .enable      (setup[2] || advance),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (setup[2]) begin
      fallback <= fallback_next;
      scaled_x <= fallback_next ? {centre_x, 1'b0} : corner_x;
      scaled_y <= fallback_next ? {centre_y, 1'b0} : corner_y;
      row_x <= fallback_next ? {centre_x, 1'b0} : corner_x;
      row_y <= fallback_next ? {centre_y, 1'b0} : corner_y;
      column <= 4'd0;
      subblock <= 8'd0;
      row_end <= 1'b0;
      final_subblock <= 1'b0;
    end else begin
      if (!fallback && row_end) begin
        scaled_x <= row_x + (30'(dhor_y) <<< 1);
        scaled_y <= row_y + (30'(dver_y) <<< 1);
        row_x <= row_x + (30'(dhor_y) <<< 1);
        row_y <= row_y + (30'(dver_y) <<< 1);
      end
      if (!fallback && !row_end) begin
        scaled_x <= scaled_x + (30'(dhor_x) <<< 1);
        scaled_y <= scaled_y + (30'(dver_x) <<< 1);
      end
      column <= row_end ? 4'd0 : column + 4'd1;
      subblock <= subblock + 8'd1;
      row_end <= !row_end && column == {column_turn, 1'b0};
      final_subblock <= subblock == {subblock_turn, 2'b10};
    end
  end

  assign index = subblock;
  assign last = vector_valid && final_subblock;

  // vector output
  logic output_clock;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (setup[3] || stepped),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    mvx <= descale(scaled_x);
    mvy <= descale(scaled_y);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_valid <= 1'b0;
    end else if (setup[3] || stepped) begin
      vector_valid <= 1'b1;
    end else if (next) begin
      vector_valid <= 1'b0;
    end
  end

endmodule
