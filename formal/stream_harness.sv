module stream_harness
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         cand_valid,
  input  logic         beat_header,
  input  logic [1:0]   header_log2w,
  input  logic [1:0]   header_log2h,
  input  logic [2:0]   header_groups,
  input  logic [6:0]   header_rows,
  input  logic [6:0]   header_cu_x,
  input  logic [6:0]   header_cu_y,
  input  logic [15:0]  header_lambda,
  input  logic [107:0] header_predictors,
  input  logic [3:0]   header_tag,
  input  logic [107:0] cand_vectors,
  input  logic         cand_six,
  input  logic         cand_last,
  input  logic [15:0]  cand_id,
  input  logic         rounded_valid,
  input  logic [323:0] rounded,
  input  logic         bits_valid,
  input  logic [23:0]  bits,
  input  logic [1:0]   ref_filled,
  input  logic [8:0]   org_written,
  input  logic         org_filled,
  input  logic [1:0]   window_busy,
  input  logic         credit_return,

  input  logic         vec_full,
  input  logic         vec_unplaced
);

  // scan shift is off in function
  logic scan_en;

  assign scan_en = 1'b0;

  // sequencer outputs
  logic         cand_ready;
  logic         estimate_valid;
  logic [107:0] estimate_vectors;
  logic         estimate_six;
  logic [107:0] estimate_predictors;
  logic         subblock_start;
  logic [107:0] subblock_cp;
  logic         subblock_six;
  logic [1:0]   subblock_log2w;
  logic [1:0]   subblock_log2h;
  logic         subblock_next;
  logic         ref_arm;
  logic         ref_arm_window;
  logic [3:0]   ref_arm_tag;
  logic [9:0]   ref_arm_words;
  logic [2:0]   ref_arm_groups;
  logic         org_arm;
  logic [3:0]   org_arm_tag;
  logic [8:0]   org_arm_subblocks;
  logic [8:0]   org_write_limit;
  logic [8:0]   org_current_end;
  logic         job_valid;
  logic         job_window;
  logic [2:0]   job_groups;
  logic [6:0]   job_rows;
  logic [14:0]  job_x;
  logic [14:0]  job_y;
  logic [3:0]   job_xfrac;
  logic [3:0]   job_yfrac;
  logic [7:0]   job_org_addr;
  logic         job_first;
  logic         job_last;
  logic [PASS_TAG_BITS-1:0] job_pass;
  logic [17:0]  job_mvx;
  logic [17:0]  job_mvy;
  logic [7:0]   pass_bits;
  logic [15:0]  pass_lambda;
  logic [15:0]  pass_id;
  logic         pass_cand_last;
  logic         pass_cu_first;
  logic [3:0]   pass_cu_tag;
  logic [1:0]   pass_cu_number;
  logic [2:0]   pass_size;
  logic         count_subblock;
  logic         count_stall;

  // subblock generator outputs
  logic         subblock_valid;
  logic [17:0]  subblock_mvx;
  logic [17:0]  subblock_mvy;
  logic [7:0]   subblock_index;
  logic         subblock_last;

  pass_sequencer u_sequencer (.*);

  subblock_vectors u_vectors (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (subblock_start),
    .cp           (subblock_cp),
    .six          (subblock_six),
    .log2w        (subblock_log2w),
    .log2h        (subblock_log2h),
    .vector_valid (subblock_valid),
    .mvx          (subblock_mvx),
    .mvy          (subblock_mvy),
    .index        (subblock_index),
    .last         (subblock_last),
    .next         (subblock_next)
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

endmodule
