module compare_harness
  import ame_pkg::*;
#(
  parameter int PASS_DELAY = ((COLUMNS == 4) ? 22 : 27) + (DEEP_PIPELINE ? 3 : 0),
  parameter int DECISION_DELAY = PASS_DELAY + 4,
  parameter int END_BITS = $clog2(DECISION_DELAY + 1),
  parameter int CREDIT_COUNT = 4
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         job_valid,
  input  logic         job_first,
  input  logic         job_last,
  input  logic [7:0]   job_org_addr,
  input  logic [PASS_TAG_BITS-1:0] job_pass,
  input  logic [2:0]   pass_size,
  input  logic [7:0]   pass_bits,
  input  logic [15:0]  pass_lambda,
  input  logic [15:0]  pass_id,
  input  logic         pass_cand_last,
  input  logic         pass_cu_first,
  input  logic [3:0]   pass_cu_tag,
  input  logic [1:0]   pass_cu_number,

  input  logic         pass_valid,
  input  logic [24:0]  pass_satd,
  input  logic         pass_clamped,
  input  logic [PASS_TAG_BITS-1:0] pass_tag,
  input  logic         result_ready
);

  localparam logic scan_en = 1'b0;

  logic         result_valid;
  logic [159:0] result_data;
  logic         credit_return;
  logic         pass_keep;
  logic         pass_drop;
  logic [PASS_TAG_BITS-1:0] decided_tag;
  logic         readout_release;
  logic [1:0]   readout_cu;
  logic         count_candidate;
  logic         count_clamped;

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
    .*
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

  // jobs as the sequencer issues them: a subblock period apart, each pass from
  // index 0 in order, no job of a tag within DECISION_DELAY cycles of the last
  // job with that tag, tags and cu numbers in order, candidates only on a credit,
  // and the same last-in-cu flag at every pass of a candidate
  localparam int TAGS = 1 << PASS_TAG_BITS;

  logic [3:0]               since_job;
  logic                     open;
  logic [7:0]               next_index;
  logic [7:0]               last_index;
  logic [PASS_TAG_BITS-1:0] open_tag;
  logic [TAGS-1:0]          ended;
  logic [END_BITS-1:0]      since_end [TAGS];
  logic [PASS_TAG_BITS-1:0] next_tag;
  logic [2:0]               credits_left;
  logic                     returned;
  logic                     candidate_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_job <= 4'd15;
      open <= 1'b0;
      ended <= '0;
      next_tag <= '0;
      credits_left <= 3'(CREDIT_COUNT);
      returned <= 1'b0;
    end else begin
      if (job_valid) begin
        since_job <= 4'd0;
      end else if (since_job != 4'd15) begin
        since_job <= since_job + 4'd1;
      end
      if (job_valid && job_first) begin
        open <= 1'b1;
        next_tag <= (job_pass[1:0] == 2'd2) ? {job_pass[3:2] + 2'd1, 2'd0} : job_pass + 4'd1;
      end else if (job_valid && job_last) begin
        open <= 1'b0;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (job_valid && job_last && job_pass == PASS_TAG_BITS'(t)) begin
          ended[t] <= 1'b1;
          since_end[t] <= '0;
        end else if (ended[t] && since_end[t] == END_BITS'(DECISION_DELAY)) begin
          ended[t] <= 1'b0;
        end else begin
          since_end[t] <= since_end[t] + 1'b1;
        end
      end
      returned <= credit_return;
      credits_left <= credits_left - 3'(job_valid && job_first && job_pass[1:0] == 2'd0) + 3'(returned);
    end
    if (job_valid && job_first && job_pass[1:0] == 2'd0) begin
      candidate_last <= pass_cand_last;
    end
    if (job_valid) begin
      next_index <= job_org_addr + 8'd1;
    end
    if (job_valid && job_first) begin
      last_index <= 8'((9'd4 << pass_size) - 9'd1);
      open_tag <= job_pass;
    end
  end

  logic cu_first_ok;
  logic cu_first_free;
  logic cu_decide_ok;
  logic cu_release_ok;

  cu_tracker u_cu_tracker (
    .clk           (clk),
    .reset         (reset),
    .first         (job_valid && job_first),
    .tag           (job_pass),
    .cu_first      (pass_cu_first),
    .cand_last     (pass_cand_last),
    .cu_number     (pass_cu_number),
    .decide        (pass_keep || pass_drop),
    .keep          (pass_keep),
    .decided_tag   (decided_tag),
    .release_valid (readout_release),
    .release_cu    (readout_cu),
    .first_ok      (cu_first_ok),
    .first_free    (cu_first_free),
    .decide_ok     (cu_decide_ok),
    .release_ok    (cu_release_ok)
  );

  always_comb begin
    if (reset_done && !reset && job_valid) begin
      assume (since_job >= 4'(SUBBLOCK_CYCLES - 1));
      if (job_first) begin
        assume (!open && job_org_addr == 8'd0 && pass_size <= 3'd6 && !job_last);
        assume (cu_first_ok && job_pass == next_tag);
        if (job_pass[1:0] == 2'd0) begin
          assume (credits_left != 3'd0);
        end else begin
          assume (pass_cand_last == candidate_last);
        end
      end else begin
        assume (open && job_org_addr == next_index && job_pass == open_tag);
        assume (job_last == (job_org_addr == last_index));
      end
      assume (!ended[job_pass]);
    end
  end

  // pass results PASS_DELAY cycles after the last job of the pass, as the residual proof shows
  logic                     jobs [PASS_DELAY + 1];
  logic                     lasts [PASS_DELAY + 1];
  logic [PASS_TAG_BITS-1:0] passes [PASS_DELAY + 1];

  always_comb begin
    jobs[0] = job_valid && !reset;
    lasts[0] = job_last;
    passes[0] = job_pass;
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d <= PASS_DELAY; d++) begin
      jobs[d] <= jobs[d - 1] && !reset;
      lasts[d] <= lasts[d - 1];
      passes[d] <= passes[d - 1];
    end
  end

  always_comb begin
    if (reset_done) begin
      assume (pass_valid == (jobs[PASS_DELAY] && lasts[PASS_DELAY]));
      if (pass_valid) begin
        assume (pass_tag == passes[PASS_DELAY]);
      end
    end
  end

  // tags are reused only once decided, decisions are of passes in flight and
  // keep the first pass of a cu, and releases come in cu order once a cu is decided
  always_comb begin
    if (reset_done && !reset) begin
      if (job_valid && job_first) begin
        assert (cu_first_free);
      end
      if (pass_keep || pass_drop) begin
        assert (cu_decide_ok);
      end
      if (readout_release) begin
        assert (cu_release_ok);
      end
    end
  end

  // a result beat that is not taken stays on the port unchanged
  logic         stalled = 1'b0;
  logic [159:0] stalled_data;

  always_ff @(posedge clk) begin
    stalled <= !reset && result_valid && !result_ready;
    stalled_data <= result_data;
  end

  always_comb begin
    if (reset_done && stalled) begin
      assert (result_valid && result_data == stalled_data);
    end
  end

endmodule
