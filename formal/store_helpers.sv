module store_helpers
  import ame_pkg::*;
(
  input logic                            clk,
  input logic                            reset,
  input logic                            reset_done,
  input logic [(1 << PASS_TAG_BITS)-1:0] finished,
  input logic [4:0]                      drain_age [1 << PASS_TAG_BITS]
);

  localparam int TAGS = 1 << PASS_TAG_BITS;
  localparam int ENTRIES = u_store.ENTRIES;

  int firsts;

  always_comb begin
    firsts = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (4'(e) < u_store.count && u_store.entry[e].first) begin
        firsts = firsts + 1;
      end
    end
  end

  always_comb begin
    if (reset_done && !reset) begin
      // occupancy and placement
      assert (u_store.count <= 4'(ENTRIES));
      assert (u_store.tail_at == (ENTRIES + 1)'(1) << u_store.count);
      assert (u_store.vec_full == (u_store.count == 4'(ENTRIES)));
      assert (int'(u_store.unplaced_count) == firsts - int'(u_store.placed));
      if (u_store.placed) begin
        assert (u_store.count != 4'd0 && u_store.entry[0].first);
      end

      // the harness's registers of the cycle before, against the queue
      assert (store_harness.previous_valid == (store_harness.since_job == 4'd0));
      if (u_store.count == 4'(ENTRIES)) begin
        assert (store_harness.previous_full || store_harness.previous_valid);
      end
      if (u_store.unplaced_count != 4'd0 && !store_harness.previous_unplaced) begin
        assert (store_harness.previous_valid && u_store.unplaced_count == 4'd1 && u_store.entry[u_store.count - 4'd1].first);
      end

      // the vectors of a finished pass move to the head a place in every cycle in
      // which the head does not wait for the read-out, with no unplaced first ahead
      for (int t = 0; t < TAGS; t++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (finished[t] && 4'(e) < u_store.count && u_store.entry[e].tag == PASS_TAG_BITS'(t)) begin
            assert (e + int'(drain_age[t]) <= ENTRIES - 1);
            for (int f = 0; f <= e; f++) begin
              assert (!u_store.entry[f].first || (f == 0 && u_store.placed));
            end
          end
        end
      end
    end
  end

endmodule

bind store_harness store_helpers u_store_helpers (.*);
