module memory_helpers
  import ame_pkg::*;
(
  input logic                            clk,
  input logic                            reset,
  input logic                            reset_done,
  input logic [(1 << PASS_TAG_BITS)-1:0] finished,
  input logic [4:0]                      since_last [1 << PASS_TAG_BITS],
  input logic [(1 << PASS_TAG_BITS)-1:0] queued,
  input logic                            open,
  input logic [7:0]                      next_index,
  input logic [PASS_TAG_BITS-1:0]        open_tag
);

  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] BEST = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  // vectors written into each area of memory 1 since it was taken
  logic [8:0] progress [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (u_store.area_taken[2 + h]) begin
        progress[h] <= 9'd0;
      end else if (u_store.write && u_store.write_area[1] && (u_store.write_big || u_store.write_area[0] == 1'(h))) begin
        progress[h] <= progress[h] + 9'd1;
      end
    end
  end

  logic [7:0] watched;
  logic       stale;

  assign watched = u_store.u_memory_properties.watched;
  assign stale = u_store.u_memory_properties.stale;

  always_comb begin
    logic [1:0]               state;
    logic                     big;
    logic [7:0]               last;
    logic [PASS_TAG_BITS-1:0] tag;
    logic                     covers;
    logic [7:0]               index;
    logic                     writing;
    logic                     being_read;
    logic [8:0]               bound;
    logic                     found;
    if (reset_done && !reset) begin
      assert (u_store.u_memory_properties.checking);

      // the drain lemma, and the writes of the head
      for (int t = 0; t < (1 << PASS_TAG_BITS); t++) begin
        if (finished[t] && since_last[t] >= 5'd12) begin
          assert (!queued[t]);
        end
      end
      if (u_store.write) begin
        assert (u_store.area_state[u_store.write_area] != 2'd0);
        if (u_store.write_area[1]) begin
          assert (9'(u_store.head_entry.index) == progress[u_store.write_big ? 0 : 32'(u_store.write_area[0])]);
        end
      end
      if (u_store.write && u_store.write_big) begin
        assert (u_store.write_area[0] == 1'b0);
      end

      // big areas of memory 1 come in pairs
      if (u_store.area_state[2] != 2'd0 && u_store.area[2].big) begin
        assert (u_store.area_state[3] == u_store.area_state[2] && u_store.area[3].big && u_store.area[3].tag == u_store.area[2].tag
                && u_store.area[3].cu == u_store.area[2].cu && u_store.area[3].last_index == 8'd255 && u_store.area[2].last_index == 8'd255
                && progress[0] == progress[1]);
      end
      if (u_store.area_state[3] != 2'd0 && u_store.area[3].big) begin
        assert (u_store.area_state[2] == u_store.area_state[3] && u_store.area[2].big);
      end

      // the read-out
      if (u_store.reading && u_store.read_area[1]) begin
        assert (u_store.area_state[u_store.read_area] == READ);
        assert (u_store.read_big == u_store.area[u_store.read_area].big);
        assert (u_store.read_end == u_store.area[u_store.read_area].last_index);
        assert (u_store.read_index <= u_store.read_end);
        if (u_store.read_big) begin
          assert (u_store.read_area == 2'd2);
        end
      end

      for (int h = 0; h < 2; h++) begin
        state = u_store.area_state[2 + h];
        big = u_store.area[2 + h].big;
        last = u_store.area[2 + h].last_index;
        tag = u_store.area[2 + h].tag;
        if (state != 2'd0) begin
          if (!big) begin
            assert (last <= 8'd127);
          end
          assert (progress[h] <= 9'(last) + 9'd1);
          covers = big ? (h == 0) : (watched[7] == 1'(h));
          index = big ? watched : {1'b0, watched[6:0]};
          writing = u_store.write_area[1] && (big ? u_store.write_big : (!u_store.write_big && u_store.write_area[0] == 1'(h)));
          being_read = u_store.reading && u_store.read_area == 2'(2 + h);

          // every area but the one being written holds its whole pass
          if (!writing || state == BEST || state == READ) begin
            assert (progress[h] == 9'(last) + 9'd1);
          end

          // the area being written holds its pass up to the first vector still queued
          if (writing && state == PENDING) begin
            found = 1'b0;
            bound = 9'd0;
            for (int e = 7; e >= 0; e--) begin
              if (4'(e) < u_store.count && u_store.entry[e].tag == tag) begin
                found = 1'b1;
                bound = 9'(u_store.entry[e].index);
              end
            end
            if (!found) begin
              bound = finished[tag] ? 9'(last) + 9'd1 : ((open && open_tag == tag) ? 9'(next_index) : 9'd0);
            end
            assert (progress[h] == bound);
            assert (finished[tag] || (open && open_tag == tag) || found);
          end

          // the watched word, once written, stays fresh until the read-out passes it
          if (covers && index <= last && 9'(index) < progress[h] && !(being_read && u_store.read_index > index)
              && !(state == READ && !being_read)) begin
            assert (!stale);
          end
        end
      end
    end
  end

endmodule

bind store_harness memory_helpers u_memory_helpers (.*);
