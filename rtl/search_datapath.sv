module search_datapath
  import ame_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic ref_fill_valid,
  output logic ref_fill_ready,
  input  logic [127:0] ref_fill_data,
  input  logic org_fill_valid,
  output logic org_fill_ready,
  input  logic [127:0] org_fill_data,
  input  logic ref_arm,
  input  logic ref_arm_window,
  input  logic [3:0] ref_arm_tag,
  input  logic [9:0] ref_arm_words,
  input  logic [2:0] ref_arm_groups,
  output logic [1:0] ref_filled,
  input  logic org_arm,
  input  logic [3:0] org_arm_tag,
  input  logic [8:0] org_arm_subblocks,
  input  logic [8:0] org_write_limit,
  input  logic [8:0] org_current_end,
  output logic [8:0] org_written,
  output logic org_filled,
  input  logic job_valid,
  input  logic job_window,
  input  logic [2:0] job_groups,
  input  logic [6:0] job_rows,
  input  logic signed [14:0] job_x,
  input  logic signed [14:0] job_y,
  input  logic [3:0] job_xfrac,
  input  logic [3:0] job_yfrac,
  input  logic [7:0] job_org_addr,
  input  logic job_first,
  input  logic job_last,
  input  logic [3:0] job_pass,
  output logic [1:0] window_busy,
  output logic pass_valid,
  output logic [24:0] pass_satd,
  output logic pass_clamped,
  output logic [3:0] pass_tag
);

  // reference windows and row selection
  logic job_clamped;
  logic original_read;
  logic column_valid;
  logic column_shared;
  logic [3:0] column_index;
  logic [SAMPLE_BITS-1:0] column_samples [COLUMNS][6];
  logic load_horizontal;
  logic load_vertical;
  logic [3:0] phase_x;
  logic [3:0] phase_y;

  reference_fetch u_fetch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ref_fill_valid(ref_fill_valid),
    .ref_fill_ready(ref_fill_ready),
    .ref_fill_data(ref_fill_data),
    .ref_arm(ref_arm),
    .ref_arm_window(ref_arm_window),
    .ref_arm_tag(ref_arm_tag),
    .ref_arm_words(ref_arm_words),
    .ref_arm_groups(ref_arm_groups),
    .ref_filled(ref_filled),
    .job_valid(job_valid),
    .job_window(job_window),
    .job_groups(job_groups),
    .job_rows(job_rows),
    .job_x(job_x),
    .job_y(job_y),
    .job_xfrac(job_xfrac),
    .job_yfrac(job_yfrac),
    .job_clamped(job_clamped),
    .window_busy(window_busy),
    .original_read(original_read),
    .column_valid(column_valid),
    .column_shared(column_shared),
    .column_index(column_index),
    .column_samples(column_samples),
    .load_horizontal(load_horizontal),
    .load_vertical(load_vertical),
    .phase_x(phase_x),
    .phase_y(phase_y)
  );

  // interpolation columns
  logic signed [15:0] horizontal_result [COLUMNS];
  logic signed [15:0] shared_sum [3];
  logic result_valid [COLUMNS];
  logic result_extra [COLUMNS];
  logic [1:0] result_row [COLUMNS];
  logic signed [12:0] result_value [COLUMNS];

  assign shared_sum = horizontal_result[0:2];

  for (genvar k = 0; k < COLUMNS; k++) begin : u_column
    interpolation_column #(
      .EXTRA((COLUMNS == 3) && (k == 2))
    ) u_interpolation (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .load_horizontal(load_horizontal),
      .load_vertical(load_vertical),
      .phase_x(phase_x),
      .phase_y(phase_y),
      .sample_valid(column_valid),
      .sample_shared(column_shared),
      .sample_index(column_index),
      .samples(column_samples[k]),
      .shared_sum(shared_sum),
      .horizontal_result(horizontal_result[k]),
      .result_valid(result_valid[k]),
      .result_extra(result_extra[k]),
      .result_row(result_row[k]),
      .result_value(result_value[k])
    );
  end

  // original memories
  logic original_valid;
  logic [SAMPLE_BITS-1:0] original_samples [4][4];

  original_store u_original (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .org_fill_valid(org_fill_valid),
    .org_fill_ready(org_fill_ready),
    .org_fill_data(org_fill_data),
    .org_arm(org_arm),
    .org_arm_tag(org_arm_tag),
    .org_arm_subblocks(org_arm_subblocks),
    .org_write_limit(org_write_limit),
    .org_current_end(org_current_end),
    .org_written(org_written),
    .org_filled(org_filled),
    .job_valid(job_valid),
    .job_org_addr(job_org_addr),
    .read_request(original_read),
    .read_valid(original_valid),
    .read_samples(original_samples)
  );

  // residual, transform and pass totals, timed by the last column
  residual_hadamard u_residual (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_first(job_first),
    .job_last(job_last),
    .job_pass(job_pass),
    .job_clamped(job_clamped),
    .original_valid(original_valid),
    .original_samples(original_samples),
    .column_valid(result_valid[COLUMNS - 1]),
    .column_extra(result_extra[COLUMNS - 1]),
    .column_row(result_row[COLUMNS - 1]),
    .column_value(result_value),
    .pass_valid(pass_valid),
    .pass_satd(pass_satd),
    .pass_clamped(pass_clamped),
    .pass_tag(pass_tag)
  );

endmodule
