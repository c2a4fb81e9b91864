module compare_helpers
  import ame_pkg::*;
#(
  parameter int PASS_DELAY,
  parameter int DECISION_DELAY = PASS_DELAY + 4,
  parameter int END_BITS = $clog2(DECISION_DELAY + 1)
) (
  input logic                            clk,
  input logic                            reset,
  input logic                            reset_done,
  input logic                            open,
  input logic [PASS_TAG_BITS-1:0]        open_tag,
  input logic [PASS_TAG_BITS-1:0]        next_tag,
  input logic [(1 << PASS_TAG_BITS)-1:0] ended,
  input logic [END_BITS-1:0]             since_end [1 << PASS_TAG_BITS],
  input logic [2:0]                      credits_left,
  input logic                            returned,
  input logic                            credit_return,
  input logic                            jobs [PASS_DELAY + 1],
  input logic                            lasts [PASS_DELAY + 1],
  input logic [PASS_TAG_BITS-1:0]        passes [PASS_DELAY + 1],
  input logic                            pass_keep,
  input logic                            pass_drop,
  input logic [PASS_TAG_BITS-1:0]        decided_tag,
  input logic                            readout_release,
  input logic                            candidate_last,
  input logic [3:0]                      since_job,
  input logic [7:0]                      next_index,
  input logic [7:0]                      last_index
);

  localparam int TAGS = 1 << PASS_TAG_BITS;

  // candidates issued and not yet sent, counted from the credits
  logic [2:0] outstanding;
  logic [1:0] next_slot;

  assign outstanding = 3'd4 - credits_left - 3'(credit_return) - 3'(returned);
  assign next_slot = (next_tag[1:0] == 2'd0) ? next_tag[3:2] : next_tag[3:2] + 2'd1;

  always_comb begin
    logic [1:0] slot;
    logic [1:0] newest;
    logic       in_flight;
    logic [1:0] issued;
    logic       complete;
    int         ends;
    logic [(1 << END_BITS)-1:0] stage;
    if (reset_done && !reset) begin
      // the last job of at most one pass is in the pipeline, and the pipeline follows it
      ends = 0;
      stage = '0;
      for (int t = 0; t < TAGS; t++) begin
        ends = ends + int'(ended[t]);
        if (ended[t]) begin
          stage[since_end[t]] = 1'b1;
        end
        if (ended[t]) begin
          assert (since_end[t] <= END_BITS'(DECISION_DELAY));
          assert (!(open && open_tag == PASS_TAG_BITS'(t)));
          if (open) begin
            assert (following(PASS_TAG_BITS'(t)) == open_tag);
            assert (int'(since_end[t]) >= int'(since_job) + SUBBLOCK_CYCLES * int'(next_index));
          end else begin
            assert (following(PASS_TAG_BITS'(t)) == next_tag);
            assert (since_job == ((since_end[t] > END_BITS'(15)) ? 4'd15 : 4'(since_end[t])));
          end
        end
        for (int d = 1; d <= PASS_DELAY; d++) begin
          if (jobs[d] && lasts[d] && passes[d] == PASS_TAG_BITS'(t)) begin
            assert (ended[t] && since_end[t] == END_BITS'(d - 1));
          end
        end
        if (ended[t] && since_end[t] < END_BITS'(PASS_DELAY)) begin
          assert (jobs[since_end[t] + 1] && lasts[since_end[t] + 1] && passes[since_end[t] + 1] == PASS_TAG_BITS'(t));
        end
        if (ended[t] && since_end[t] == END_BITS'(PASS_DELAY)) begin
          assert (u_compare.satd_valid && u_compare.satd_tag == PASS_TAG_BITS'(t));
        end
        if (ended[t] && since_end[t] == END_BITS'(PASS_DELAY + 1)) begin
          assert (u_compare.cost_valid && u_compare.cost_tag == PASS_TAG_BITS'(t));
        end
        if (ended[t] && since_end[t] == END_BITS'(PASS_DELAY + 2)) begin
          assert (u_compare.ranked_valid && u_compare.ranked_tag == PASS_TAG_BITS'(t));
        end
        if (ended[t] && since_end[t] == END_BITS'(PASS_DELAY + 3)) begin
          assert ((pass_keep || pass_drop) && decided_tag == PASS_TAG_BITS'(t));
        end
        // a pass is in flight from its first job until its decision is seen
        assert (u_cu_tracker.pending[t] == ((open && open_tag == PASS_TAG_BITS'(t)) || (ended[t] && since_end[t] <= END_BITS'(PASS_DELAY + 3))));
      end
      assert (ends <= 1);
      assert (u_compare.satd_valid == stage[PASS_DELAY]);
      assert (u_compare.cost_valid == stage[PASS_DELAY + 1]);
      assert (u_compare.ranked_valid == stage[PASS_DELAY + 2]);
      assert ((pass_keep || pass_drop) == stage[PASS_DELAY + 3]);
      for (int d = 1; d <= PASS_DELAY; d++) begin
        if (jobs[d] && lasts[d]) begin
          assert (ends == 1);
        end
      end
      if (open) begin
        assert (next_tag == following(open_tag));
        assert (next_index <= last_index && last_index >= 8'd3);
      end

      // credits, and the candidates held from the head on
      assert (next_tag[1:0] != 2'd3);
      if (next_tag[1:0] != 2'd0) begin
        assert (outstanding != 3'd0);
      end
      assert (3'(credits_left) + 3'(credit_return) + 3'(returned) <= 3'd4);
      assert (2'(u_compare.head + 2'(outstanding)) == next_slot);
      if (outstanding == 3'd0) begin
        assert (!u_compare.beat_valid);
        assert (3'(u_cu_tracker.release_generation + 3'(readout_release)) == 3'(u_cu_tracker.generation + 3'(u_cu_tracker.final_issued)));
      end else begin
        assert (3'(u_cu_tracker.release_generation + 3'(readout_release))
                == u_cu_tracker.tag_generation[{u_compare.head, 2'd0}] + 3'(u_compare.beat_valid && u_compare.entry[u_compare.head].last));
      end
      // a cu is released as its last result is loaded into the port register
      if (readout_release) begin
        assert (u_compare.beat_valid && u_compare.entry[u_compare.head].last);
      end
      newest = 2'(next_slot - 2'd1);
      for (int e = 0; e < 4; e++) begin
        slot = 2'(e);
        in_flight = 3'(2'(slot - u_compare.head)) < outstanding;
        issued = (slot == newest && next_tag[1:0] != 2'd0) ? next_tag[1:0] - 2'd1 : 2'd2;
        if (in_flight) begin
          assert (u_compare.entry[e].cu_number == u_cu_tracker.tag_generation[{slot, 2'd0}][1:0]);
          assert (u_compare.entry[e].cu_first == u_cu_tracker.tag_opens[{slot, 2'd0}]);
          for (int p = 1; p < 3; p++) begin
            if (2'(p) <= issued) begin
              assert (!u_cu_tracker.tag_opens[{slot, 2'(p)}]);
              assert (u_cu_tracker.tag_generation[{slot, 2'(p)}] == u_cu_tracker.tag_generation[{slot, 2'd0}]);
            end
          end
          if (slot != newest) begin
            assert (u_cu_tracker.tag_opens[{slot + 2'd1, 2'd0}] == u_compare.entry[e].last);
            assert (u_cu_tracker.tag_generation[{slot + 2'd1, 2'd0}] == u_cu_tracker.tag_generation[{slot, 2'd0}] + 3'(u_compare.entry[e].last));
            assert (!u_cu_tracker.pending[{slot, 2'd0}] && !u_cu_tracker.pending[{slot, 2'd1}]);
          end else begin
            assert (u_cu_tracker.tag_generation[{slot, 2'd0}] == u_cu_tracker.generation);
            assert (u_compare.entry[e].last == candidate_last);
            assert (u_cu_tracker.final_issued == (next_tag[1:0] == 2'd0 && u_compare.entry[e].last));
          end
          complete = issued == 2'd2 && (!u_cu_tracker.pending[{slot, 2'd2}] || ((pass_keep || pass_drop) && decided_tag == {slot, 2'd2}));
          assert (u_compare.entry_complete[e] == complete);
          if (u_compare.entry_complete[e] && slot != u_compare.head) begin
            assert (u_compare.entry_complete[2'(slot - 2'd1)]);
          end
        end else begin
          assert (!u_compare.entry_complete[e]);
          for (int p = 0; p < 3; p++) begin
            assert (!u_cu_tracker.pending[{slot, 2'(p)}]);
          end
        end
      end
      if (u_compare.beat_valid) begin
        assert (outstanding != 3'd0 && u_compare.entry_complete[u_compare.head]);
      end
      for (int e = 0; e < 4; e++) begin
        assert (!u_cu_tracker.pending[{2'(e), 2'd3}]);
      end
    end
  end

  function automatic logic [3:0] following(input logic [3:0] tag);
    return (tag[1:0] == 2'd2) ? {tag[3:2] + 2'd1, 2'd0} : tag + 4'd1;
  endfunction

endmodule

bind compare_harness compare_helpers #(.PASS_DELAY(PASS_DELAY), .DECISION_DELAY(DECISION_DELAY), .END_BITS(END_BITS)) u_compare_helpers (.*);
