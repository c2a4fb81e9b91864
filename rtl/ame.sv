module ame
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         cand_valid,
  output logic         cand_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] cand_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         ref_fill_valid,
  output logic         ref_fill_ready,
  input  logic [127:0] ref_fill_data,

  input  logic         org_fill_valid,
  output logic         org_fill_ready,
  input  logic [127:0] org_fill_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [159:0] result_data,

  output logic         vector_valid,
  input  logic         vector_ready,
  output logic [63:0]  vector_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [2:0]   ring_node_id,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers and reset trees
  logic       core_sync;
  logic [1:0] core_reset_stage;
  logic       reset;
  logic       port_reset;
  logic       ring_sync;
  logic [1:0] ring_reset_stage;
  logic       ring_reset;

  sync_two_flop u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  // the ports take their own copy of the last stage, which keeps the loaded reset net off the port paths
  always_ff @(posedge clk) begin
    core_reset_stage[0] <= !core_sync;
    core_reset_stage[1] <= core_reset_stage[0];
    port_reset <= core_reset_stage[0];
  end

  assign reset = core_reset_stage[1];

  sync_two_flop u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_stage[0] <= !ring_sync;
    ring_reset_stage[1] <= ring_reset_stage[0];
  end

  assign ring_reset = ring_reset_stage[1];

  // scan chains are stitched after placement
  assign scan_out = '0;

  // candidate port decode
  logic         beat_header;
  logic [1:0]   header_log2w;
  logic [1:0]   header_log2h;
  logic [2:0]   header_groups;
  logic [6:0]   header_rows;
  logic [6:0]   header_cu_x;
  logic [6:0]   header_cu_y;
  logic [15:0]  header_lambda;
  logic [107:0] header_predictors;
  logic [3:0]   header_tag;
  logic [107:0] cand_vectors;
  logic         cand_six;
  logic         cand_last;
  logic [15:0]  cand_id;

  assign beat_header = cand_data[CAND_KIND];
  assign header_log2w = cand_data[HDR_LOG2W_LSB +: 2];
  assign header_log2h = cand_data[HDR_LOG2H_LSB +: 2];
  assign header_groups = cand_data[HDR_GROUPS_LSB +: 3];
  assign header_rows = cand_data[HDR_ROWS_LSB +: 7];
  assign header_cu_x = cand_data[HDR_CU_X_LSB +: 7];
  assign header_cu_y = cand_data[HDR_CU_Y_LSB +: 7];
  assign header_lambda = cand_data[HDR_LAMBDA_LSB +: LAMBDA_BITS];
  assign header_predictors = cand_data[HDR_PRED_LSB +: 6 * VECTOR_BITS];
  assign header_tag = cand_data[HDR_TAG_LSB +: TAG_BITS];
  assign cand_vectors = cand_data[CAND_VECTOR_LSB +: 6 * VECTOR_BITS];
  assign cand_six = cand_data[CAND_SIX];
  assign cand_last = cand_data[CAND_LAST];
  assign cand_id = cand_data[CAND_ID_LSB +: 16];

  // sequencer
  logic         sequencer_ready;
  logic         estimate_valid;
  logic [107:0] estimate_vectors;
  logic         estimate_six;
  logic [107:0] estimate_predictors;
  logic         rounded_valid;
  logic [323:0] rounded;
  logic         bits_valid;
  logic [23:0]  bits;
  logic         subblock_start;
  logic [107:0] subblock_cp;
  logic         subblock_six;
  logic [1:0]   subblock_log2w;
  logic [1:0]   subblock_log2h;
  logic         subblock_valid;
  logic [17:0]  subblock_mvx;
  logic [17:0]  subblock_mvy;
  logic [7:0]   subblock_index;
  logic         subblock_last;
  logic         subblock_next;
  logic         ref_arm;
  logic         ref_arm_window;
  logic [3:0]   ref_arm_tag;
  logic [9:0]   ref_arm_words;
  logic [2:0]   ref_arm_groups;
  logic [1:0]   ref_filled;
  logic         org_arm;
  logic [3:0]   org_arm_tag;
  logic [8:0]   org_arm_subblocks;
  logic [8:0]   org_write_limit;
  logic [8:0]   org_current_end;
  logic [8:0]   org_written;
  logic         org_filled;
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
  logic [3:0]   job_pass;
  logic [17:0]  job_mvx;
  logic [17:0]  job_mvy;
  logic [1:0]   window_busy;
  logic [7:0]   pass_bits;
  logic [15:0]  pass_lambda;
  logic [15:0]  pass_id;
  logic         pass_cand_last;
  logic         pass_cu_first;
  logic [3:0]   pass_cu_tag;
  logic [1:0]   pass_cu_number;
  logic [2:0]   pass_size;
  logic         credit_return;
  logic         vec_full;
  logic         vec_unplaced;
  logic         count_candidate;
  logic         count_subblock;
  logic         count_clamped;
  logic         count_stall;

  pass_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cand_valid          (cand_valid),
    .cand_ready          (sequencer_ready),
    .beat_header         (beat_header),
    .header_log2w        (header_log2w),
    .header_log2h        (header_log2h),
    .header_groups       (header_groups),
    .header_rows         (header_rows),
    .header_cu_x         (header_cu_x),
    .header_cu_y         (header_cu_y),
    .header_lambda       (header_lambda),
    .header_predictors   (header_predictors),
    .header_tag          (header_tag),
    .cand_vectors        (cand_vectors),
    .cand_six            (cand_six),
    .cand_last           (cand_last),
    .cand_id             (cand_id),
    .estimate_valid      (estimate_valid),
    .estimate_vectors    (estimate_vectors),
    .estimate_six        (estimate_six),
    .estimate_predictors (estimate_predictors),
    .rounded_valid       (rounded_valid),
    .rounded             (rounded),
    .bits_valid          (bits_valid),
    .bits                (bits),
    .subblock_start      (subblock_start),
    .subblock_cp         (subblock_cp),
    .subblock_six        (subblock_six),
    .subblock_log2w      (subblock_log2w),
    .subblock_log2h      (subblock_log2h),
    .subblock_valid      (subblock_valid),
    .subblock_mvx        (subblock_mvx),
    .subblock_mvy        (subblock_mvy),
    .subblock_index      (subblock_index),
    .subblock_last       (subblock_last),
    .subblock_next       (subblock_next),
    .ref_arm             (ref_arm),
    .ref_arm_window      (ref_arm_window),
    .ref_arm_tag         (ref_arm_tag),
    .ref_arm_words       (ref_arm_words),
    .ref_arm_groups      (ref_arm_groups),
    .ref_filled          (ref_filled),
    .org_arm             (org_arm),
    .org_arm_tag         (org_arm_tag),
    .org_arm_subblocks   (org_arm_subblocks),
    .org_write_limit     (org_write_limit),
    .org_current_end     (org_current_end),
    .org_written         (org_written),
    .org_filled          (org_filled),
    .job_valid           (job_valid),
    .job_window          (job_window),
    .job_groups          (job_groups),
    .job_rows            (job_rows),
    .job_x               (job_x),
    .job_y               (job_y),
    .job_xfrac           (job_xfrac),
    .job_yfrac           (job_yfrac),
    .job_org_addr        (job_org_addr),
    .job_first           (job_first),
    .job_last            (job_last),
    .job_pass            (job_pass),
    .job_mvx             (job_mvx),
    .job_mvy             (job_mvy),
    .window_busy         (window_busy),
    .pass_bits           (pass_bits),
    .pass_lambda         (pass_lambda),
    .pass_id             (pass_id),
    .pass_cand_last      (pass_cand_last),
    .pass_cu_first       (pass_cu_first),
    .pass_cu_tag         (pass_cu_tag),
    .pass_cu_number      (pass_cu_number),
    .pass_size           (pass_size),
    .credit_return       (credit_return),
    .vec_full            (vec_full),
    .vec_unplaced        (vec_unplaced),
    .count_subblock      (count_subblock),
    .count_stall         (count_stall)
  );

  mvd_estimator u_estimator (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (estimate_valid),
    .in_vectors    (estimate_vectors),
    .in_six        (estimate_six),
    .in_predictors (estimate_predictors),
    .rounded_valid (rounded_valid),
    .rounded       (rounded),
    .bits_valid    (bits_valid),
    .bits          (bits)
  );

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

  // sample datapath
  logic         datapath_ref_ready;
  logic         datapath_org_ready;
  logic         pass_valid;
  logic [24:0]  pass_satd;
  logic         pass_clamped;
  logic [3:0]   pass_tag;

  search_datapath u_datapath (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ref_fill_valid    (ref_fill_valid),
    .ref_fill_ready    (datapath_ref_ready),
    .ref_fill_data     (ref_fill_data),
    .org_fill_valid    (org_fill_valid),
    .org_fill_ready    (datapath_org_ready),
    .org_fill_data     (org_fill_data),
    .ref_arm           (ref_arm),
    .ref_arm_window    (ref_arm_window),
    .ref_arm_tag       (ref_arm_tag),
    .ref_arm_words     (ref_arm_words),
    .ref_arm_groups    (ref_arm_groups),
    .ref_filled        (ref_filled),
    .org_arm           (org_arm),
    .org_arm_tag       (org_arm_tag),
    .org_arm_subblocks (org_arm_subblocks),
    .org_write_limit   (org_write_limit),
    .org_current_end   (org_current_end),
    .org_written       (org_written),
    .org_filled        (org_filled),
    .job_valid         (job_valid),
    .job_window        (job_window),
    .job_groups        (job_groups),
    .job_rows          (job_rows),
    .job_x             (job_x),
    .job_y             (job_y),
    .job_xfrac         (job_xfrac),
    .job_yfrac         (job_yfrac),
    .job_org_addr      (job_org_addr),
    .job_first         (job_first),
    .job_last          (job_last),
    .job_pass          (job_pass),
    .window_busy       (window_busy),
    .pass_valid        (pass_valid),
    .pass_satd         (pass_satd),
    .pass_clamped      (pass_clamped),
    .pass_tag          (pass_tag)
  );

  // costs and results
  logic        compare_result_valid;
  logic        pass_keep;
  logic        pass_drop;
  logic [3:0]  decided_tag;
  logic        readout_release;
  logic [1:0]  readout_cu;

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
    .result_valid    (compare_result_valid),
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

  // subblock vectors of the best pass
  logic store_vector_valid;

  vector_store u_store (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .vec_valid       (job_valid),
    .vec_first       (job_first),
    .vec_index       (job_org_addr),
    .vec_mvx         (job_mvx),
    .vec_mvy         (job_mvy),
    .vec_tag         (job_pass),
    .vec_cu          (pass_cu_number),
    .vec_cu_tag      (pass_cu_tag),
    .vec_size        (pass_size),
    .vec_full        (vec_full),
    .vec_unplaced    (vec_unplaced),
    .pass_keep       (pass_keep),
    .pass_drop       (pass_drop),
    .decided_tag     (decided_tag),
    .readout_release (readout_release),
    .readout_cu      (readout_cu),
    .vector_valid    (store_vector_valid),
    .vector_ready    (vector_ready),
    .vector_data     (vector_data)
  );

  // register ring
  ring_node u_ring (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .node_id         (ring_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .count_candidate (count_candidate),
    .count_subblock  (count_subblock),
    .count_clamped   (count_clamped),
    .count_stall     (count_stall)
  );

  // nothing is offered or taken while the core is in reset
  assign cand_ready = sequencer_ready && !port_reset;
  assign ref_fill_ready = datapath_ref_ready && !port_reset;
  assign org_fill_ready = datapath_org_ready && !port_reset;
  assign result_valid = compare_result_valid && !port_reset;
  assign vector_valid = store_vector_valid && !port_reset;

endmodule
