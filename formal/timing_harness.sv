module timing_harness
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         ref_fill_valid,
  input  logic [127:0] ref_fill_data,
  input  logic         org_fill_valid,
  input  logic [127:0] org_fill_data,
  input  logic         ref_arm,
  input  logic         ref_arm_window,
  input  logic [3:0]   ref_arm_tag,
  input  logic [9:0]   ref_arm_words,
  input  logic [2:0]   ref_arm_groups,
  input  logic         org_arm,
  input  logic [3:0]   org_arm_tag,
  input  logic [8:0]   org_arm_subblocks,
  input  logic [8:0]   org_write_limit,
  input  logic [8:0]   org_current_end,
  input  logic         job_valid,
  input  logic         job_window,
  input  logic [2:0]   job_groups,
  input  logic [6:0]   job_rows,
  input  logic [14:0]  job_x,
  input  logic [14:0]  job_y,
  input  logic [3:0]   job_xfrac,
  input  logic [3:0]   job_yfrac,
  input  logic [7:0]   job_org_addr,
  input  logic         job_first,
  input  logic         job_last,
  input  logic [3:0]   job_pass,

  input  logic [7:0]   pass_bits,
  input  logic [15:0]  pass_lambda,
  input  logic [15:0]  pass_id,
  input  logic         pass_cand_last,
  input  logic         pass_cu_first,
  input  logic [3:0]   pass_cu_tag,
  input  logic [1:0]   pass_cu_number,
  input  logic         result_ready
);

  localparam logic scan_en = 1'b0;

  // datapath outputs
  logic         ref_fill_ready;
  logic         org_fill_ready;
  logic [1:0]   ref_filled;
  logic [8:0]   org_written;
  logic         org_filled;
  logic [1:0]   window_busy;
  logic         pass_valid;
  logic [24:0]  pass_satd;
  logic         pass_clamped;
  logic [3:0]   pass_tag;

  // compare outputs
  logic         result_valid;
  logic [159:0] result_data;
  logic         credit_return;
  logic         pass_keep;
  logic         pass_drop;
  logic [3:0]   decided_tag;
  logic         readout_release;
  logic [1:0]   readout_cu;
  logic         count_candidate;
  logic         count_clamped;

  search_datapath u_datapath (
    .*,
    .job_x ($signed(job_x)),
    .job_y ($signed(job_y))
  );

  cost_compare u_compare (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .issue_valid     (job_valid && job_first),
    .issue_tag       (job_pass),
    .issue_bits      (pass_bits),
    .issue_lambda    (pass_lambda),
    .issue_id        (pass_id),
    .issue_cand_last (pass_cand_last),
    .issue_cu_first  (pass_cu_first),
    .issue_cu_tag    (pass_cu_tag),
    .issue_cu_number (pass_cu_number),
    .pass_valid      (pass_valid),
    .pass_satd       (pass_satd),
    .pass_clamped    (pass_clamped),
    .pass_tag        (pass_tag),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .credit_return   (credit_return),
    .pass_keep       (pass_keep),
    .pass_drop       (pass_drop),
    .decided_tag     (decided_tag),
    .readout_release (readout_release),
    .readout_cu      (readout_cu),
    .count_candidate (count_candidate),
    .count_clamped   (count_clamped)
  );

  // the clock toggles at every step, and the run starts in reset
  toggling_clock u_clock (.clk(clk));

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (reset);
    end
  end

  // jobs a subblock period apart, as the sequencer proof shows
  logic [3:0] since_job;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_job <= 4'd15;
    end else if (job_valid) begin
      since_job <= 4'd0;
    end else if (since_job != 4'd15) begin
      since_job <= since_job + 4'd1;
    end
  end

  always_comb begin
    if (reset_done && !reset && job_valid) begin
      assume (since_job >= 4'(SUBBLOCK_CYCLES - 1));
    end
  end

endmodule
