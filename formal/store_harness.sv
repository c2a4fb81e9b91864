module store_harness
  import ame_pkg::*;
#(
  parameter int DECISION_DELAY = 26 + (DEEP_PIPELINE ? 3 : 0)
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         vec_valid,
  input  logic         vec_first,
  input  logic [7:0]   vec_index,
  input  logic [17:0]  vec_mvx,
  input  logic [17:0]  vec_mvy,
  input  logic [PASS_TAG_BITS-1:0] vec_tag,
  input  logic [1:0]   vec_cu,
  input  logic [3:0]   vec_cu_tag,
  input  logic [2:0]   vec_size,
  input  logic         pass_keep,
  input  logic         pass_drop,
  input  logic [PASS_TAG_BITS-1:0] decided_tag,
  input  logic         readout_release,
  input  logic [1:0]   readout_cu,
  input  logic         vector_ready,
  input  logic         pass_cu_first,
  input  logic         pass_cand_last
);

  logic        vec_full;
  logic        vec_unplaced;
  logic        vector_valid;
  logic [63:0] vector_data;

  vector_store u_store (
    .scan_en (1'b0),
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

  // the vectors as the sequencer issues them: each pass from index 0 in order,
  // a subblock period apart, none into a full queue, the last of a pass only
  // while every first in the queue is placed, tags in issue order, and every
  // pass with the size of its cu
  logic                     open;
  logic [7:0]               next_index;
  logic [7:0]               last_index;
  logic [PASS_TAG_BITS-1:0] open_tag;
  logic                     vec_last;
  logic                     previous_valid;
  logic                     previous_full;
  logic                     previous_unplaced;
  logic [3:0]               since_job;
  logic [PASS_TAG_BITS-1:0] next_tag;
  logic [2:0]               cu_size;
  logic                     cu_opens;

  assign cu_opens = pass_cu_first && vec_tag[1:0] == 2'd0;
  assign vec_last = vec_valid && !vec_first && vec_index == last_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      since_job <= 4'd15;
      next_tag <= '0;
    end else begin
      if (vec_valid && vec_first) begin
        open <= 1'b1;
        next_tag <= (vec_tag[1:0] == 2'd2) ? {vec_tag[3:2] + 2'd1, 2'd0} : vec_tag + 4'd1;
      end else if (vec_last) begin
        open <= 1'b0;
      end
      if (vec_valid) begin
        since_job <= 4'd0;
      end else if (since_job != 4'd15) begin
        since_job <= since_job + 4'd1;
      end
    end
    if (vec_valid && vec_first && cu_opens) begin
      cu_size <= vec_size;
    end
    if (vec_valid) begin
      next_index <= vec_index + 8'd1;
    end
    if (vec_valid && vec_first) begin
      last_index <= 8'((9'd4 << vec_size) - 9'd1);
      open_tag <= vec_tag;
    end
    previous_valid <= vec_valid && !reset;
    previous_full <= vec_full;
    previous_unplaced <= vec_unplaced;
  end

  always_comb begin
    if (reset_done && vec_valid) begin
      assume (since_job >= 4'(SUBBLOCK_CYCLES - 1));
      assume (!previous_full);
      if (vec_first) begin
        assume (!open && vec_index == 8'd0 && vec_size <= 3'd6);
        assume (vec_tag == next_tag);
        if (!cu_opens) begin
          assume (vec_size == cu_size);
        end
      end else begin
        assume (open && vec_index == next_index && vec_tag == open_tag);
      end
      if (vec_last) begin
        assume (!previous_unplaced);
      end
    end
  end

  // per pass tag, whether its latest vector was the last of its pass, the cycles
  // since, those of them in which the head of the queue did not wait for the
  // read-out, and whether the queue still holds a vector with that tag
  localparam int TAGS = 1 << PASS_TAG_BITS;

  logic [TAGS-1:0] finished;
  logic [4:0]      since_last [TAGS];
  logic [4:0]      drain_age [TAGS];
  logic [TAGS-1:0] queued;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset) begin
        finished[t] <= 1'b0;
        since_last[t] <= 5'd0;
        drain_age[t] <= 5'd0;
      end else if (vec_valid && vec_tag == PASS_TAG_BITS'(t)) begin
        finished[t] <= vec_last;
        since_last[t] <= 5'd0;
        drain_age[t] <= 5'd0;
      end else begin
        if (since_last[t] != 5'd31) begin
          since_last[t] <= since_last[t] + 5'd1;
        end
        if (drain_age[t] != 5'd31 && !u_store.write_blocked) begin
          drain_age[t] <= drain_age[t] + 5'd1;
        end
      end
    end
  end

  always_comb begin
    queued = '0;
    for (int e = 0; e < u_store.ENTRIES; e++) begin
      if (4'(e) < u_store.count) begin
        queued[u_store.entry[e].tag] = 1'b1;
      end
    end
  end

  // no vector of a pass tag within the decision delay of the last vector with that tag
  always_comb begin
    if (reset_done && vec_valid && finished[vec_tag]) begin
      assume (since_last[vec_tag] >= 5'(DECISION_DELAY + 1));
    end
  end

  // a beat that is not taken stays on the port unchanged
  logic        stalled = 1'b0;
  logic [63:0] stalled_data;

  always_ff @(posedge clk) begin
    stalled <= !reset && vector_valid && !vector_ready;
    stalled_data <= vector_data;
  end

  always_comb begin
    if (reset_done && stalled) begin
      assert (vector_valid && vector_data == stalled_data);
    end
  end

`ifdef STORE_DRAIN
  // the last vector of a pass leaves the queue within ENTRIES cycles in which
  // the head of the queue does not wait for the read-out
  localparam int SETTLE = u_store.ENTRIES;

  always_comb begin
    if (reset_done && !reset) begin
      for (int t = 0; t < TAGS; t++) begin
        if (finished[t] && drain_age[t] >= 5'(SETTLE)) begin
          assert (!queued[t]);
        end
      end
    end
  end
`else
  // a pass is decided exactly the decision delay after its last job, which
  // reaches the vector store in the cycle of its issue
  logic decision_due;

  always_comb begin
    decision_due = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      if (finished[t] && since_last[t] == 5'(DECISION_DELAY - 1)) begin
        decision_due = 1'b1;
      end
    end
  end

  always_comb begin
    if (reset_done && !reset) begin
      assume (!(pass_keep && pass_drop));
      assume ((pass_keep || pass_drop) == decision_due);
      if (pass_keep || pass_drop) begin
        assume (finished[decided_tag] && since_last[decided_tag] == 5'(DECISION_DELAY - 1));
      end
    end
  end

  // cu order, decisions and releases as the sequencer and the cost compare give them
  logic       cu_first_ok;
  logic       cu_first_free;
  logic       cu_decide_ok;
  logic       cu_release_ok;

  cu_tracker u_cu_tracker (
    .clk           (clk),
    .reset         (reset),
    .first         (vec_valid && vec_first),
    .tag           (vec_tag),
    .cu_first      (pass_cu_first),
    .cand_last     (pass_cand_last),
    .cu_number     (vec_cu),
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
    if (reset_done && !reset) begin
      if (vec_valid && vec_first) begin
        assume (cu_first_ok && cu_first_free);
      end
      if (pass_keep || pass_drop) begin
        assume (cu_decide_ok);
      end
      if (readout_release) begin
        assume (cu_release_ok);
      end
    end
  end
`endif

endmodule
