// store_memory and store_readout take these as assumptions. Otherwise the checks of group
// CU_GROUP are proven, and those of the other groups are taken as given up to
// the last clock edge only, which their own tasks prove in the same way.
`ifdef CU_ASSUMED
`define CU_CHECK(group, condition) assume (condition)
`else
`define CU_CHECK(group, condition) begin if (group == `CU_GROUP) assert (condition); else if (!(condition)) others_broken = 1'b1; end
`endif

module cu_helpers
  import ame_pkg::*;
(
  input logic                            clk,
  input logic                            reset,
  input logic                            reset_done,
  input logic [(1 << PASS_TAG_BITS)-1:0] finished,
  input logic                            open,
  input logic [7:0]                      next_index,
  input logic [7:0]                      last_index,
  input logic [PASS_TAG_BITS-1:0]        open_tag,
  input logic [4:0]                      since_last [1 << PASS_TAG_BITS],
  input logic [3:0]                      since_job,
  input logic [2:0]                      cu_size,
  input logic [PASS_TAG_BITS-1:0]        next_tag
);

  localparam int TAGS = 1 << PASS_TAG_BITS;
  localparam int ENTRIES = u_store.ENTRIES;
  localparam int DECISION_DELAY = 26 + (DEEP_PIPELINE ? 3 : 0);
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] BEST = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  // the cu count of each area's pass, of the latest pass placed and of the next read-out
  logic [2:0] area_generation [4];
  logic [2:0] place_generation;
  logic [2:0] read_generation;
  logic [2:0] head_generation;

  assign head_generation = u_cu_tracker.tag_generation[u_store.head_entry.tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      place_generation <= 3'd7;
      read_generation <= 3'd0;
    end else begin
      if (u_store.place) begin
        place_generation <= head_generation;
      end
      if (u_store.read_start) begin
        read_generation <= read_generation + 3'd1;
      end
    end
    for (int a = 0; a < 4; a++) begin
      if (u_store.area_taken[a]) begin
        area_generation[a] <= head_generation;
      end
    end
  end

  // vectors written into each area since it was taken
  logic [8:0] progress [4];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (u_store.area_taken[a]) begin
        progress[a] <= 9'd0;
      end else if (u_store.write && written(2'(a))) begin
        progress[a] <= progress[a] + 9'd1;
      end
    end
  end

  // the pass being written, at the head of the queue or open once placed
  logic                     target;
  logic [PASS_TAG_BITS-1:0] target_tag;
  logic [2:0]               target_generation;
  logic                     overlap;

  assign target = (u_store.count != 4'd0 && (!u_store.head_entry.first || u_store.placed)) || (u_store.count == 4'd0 && open);
  assign target_tag = u_store.count != 4'd0 ? u_store.head_entry.tag : open_tag;
  assign target_generation = area_generation[u_store.write_area];
  assign overlap = u_store.reading && u_store.write_area[1] == u_store.read_area[1]
                   && (u_store.write_big || u_store.read_big || u_store.write_area[0] == u_store.read_area[0]);

  logic [2:0] generation;
  logic [2:0] released;
  logic [2:0] oldest;
  logic [2:0] live;
  logic [2:0] ahead;

  assign generation = u_cu_tracker.generation;
  assign released = u_cu_tracker.release_generation;
  assign oldest = read_generation - 3'(u_store.reading);
  assign live = place_generation + 3'd1 - oldest;
  assign ahead = released - read_generation;

  // the other groups, as of the last clock edge
  logic others_broken;
  logic others_were_broken;

  always_ff @(posedge clk) begin
    others_were_broken <= others_broken;
  end

  always_comb begin
    if (reset_done && !reset) begin
      assume (!others_were_broken);
    end
  end

  always_comb begin
    logic       found;
    logic       hit;
    logic [7:0] pass_last;
    int         finished_pending;
    logic       any_free;
    logic [8:0] bound;
    others_broken = 1'b0;
    any_free = 1'b0;
    for (int a = 0; a < 4; a++) begin
      any_free = any_free || u_store.area_state[a] == 2'd0;
    end
    bound = u_store.count != 4'd0 ? 9'(u_store.head_entry.index) : 9'(next_index);
    if (reset_done && !reset) begin
      // cus from the oldest still held to the latest placed, each holding an
      // area but the one being read, whose area the next pass may have taken
      `CU_CHECK(1, u_store.read_cu == read_generation[1:0]);
      `CU_CHECK(1, live <= 3'd5);
      if (live == 3'd5) begin
        for (int a = 0; a < 4; a++) begin
          `CU_CHECK(1, u_store.reading && u_store.area_state[a] != READ);
        end
      end
      for (int k = 0; k < 5; k++) begin
        if (3'(k) < live && (k != 0 || !u_store.reading)) begin
          found = 1'b0;
          for (int a = 0; a < 4; a++) begin
            if (u_store.area_state[a] != 2'd0 && area_generation[a] == oldest + 3'(k)
                && (u_store.area_state[a] != PENDING || u_cu_tracker.tag_opens[u_store.area[a].tag])) begin
              found = 1'b1;
            end
          end
          `CU_CHECK(1, found);
        end
      end

      for (int a = 0; a < 4; a++) begin
        if (u_store.area_state[a] != 2'd0) begin
          `CU_CHECK(2, u_store.area[a].cu == area_generation[a][1:0]);
          `CU_CHECK(2, 3'(area_generation[a] - oldest) < live);
          if (u_store.area_state[a] == READ) begin
            `CU_CHECK(2, u_store.reading && area_generation[a] == oldest);
          end else if (u_store.reading) begin
            `CU_CHECK(2, area_generation[a] != oldest);
          end
          if ((u_store.area_state[a] == PENDING || u_store.area_state[a] == BEST) && u_store.area[a].big) begin
            `CU_CHECK(2, u_store.area_state[a ^ 1] == u_store.area_state[a] && u_store.area[a ^ 1].big
                         && u_store.area[a ^ 1].tag == u_store.area[a].tag && area_generation[a ^ 1] == area_generation[a]);
          end
          if (u_store.area_state[a] == BEST) begin
            for (int b = 0; b < 4; b++) begin
              if (b != a && u_store.area_state[b] == BEST && area_generation[b] == area_generation[a]) begin
                `CU_CHECK(2, b == (a ^ 1) && u_store.area[a].big && u_store.area[b].tag == u_store.area[a].tag);
              end
            end
          end
          if (u_store.area_state[a] == PENDING) begin
            for (int b = 0; b < 4; b++) begin
              if (b != a && u_store.area_state[b] == PENDING && u_store.area[b].tag == u_store.area[a].tag) begin
                `CU_CHECK(2, b == (a ^ 1) && u_store.area[a].big && u_store.area[b].big);
              end
            end
            for (int e = 0; e < ENTRIES; e++) begin
              if (4'(e) < u_store.count && u_store.entry[e].first && !(e == 0 && u_store.placed)) begin
                `CU_CHECK(2, u_store.entry[e].tag != u_store.area[a].tag);
              end
            end
            `CU_CHECK(2, u_cu_tracker.pending[u_store.area[a].tag]);
            `CU_CHECK(2, u_cu_tracker.tag_generation[u_store.area[a].tag] == area_generation[a]);
          end
        end
      end

      // releases run ahead of the read-out by at most the cus held
      `CU_CHECK(3, ahead <= 3'd4);
      `CU_CHECK(3, 3'(released - oldest) <= live);
      for (int c = 0; c < 4; c++) begin
        hit = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (3'(k) < ahead && 2'(read_generation + 3'(k)) == 2'(c)) begin
            hit = 1'b1;
          end
        end
        `CU_CHECK(3, u_store.release_cu[c] == hit);
      end

      // passes in flight belong to cus started and not yet released
      `CU_CHECK(4, 3'(generation + 3'd1 - released) <= 3'd5);
      if (released == generation + 3'd1) begin
        `CU_CHECK(4, u_cu_tracker.final_issued);
      end
      for (int t = 0; t < TAGS; t++) begin
        if (u_cu_tracker.pending[t]) begin
          `CU_CHECK(4, 3'(u_cu_tracker.tag_generation[t] - released) < 3'(generation + 3'd1 - released));
        end
      end

      // pass sizes
      if (open) begin
        `CU_CHECK(5, pass_end(last_index));
      end
      for (int a = 0; a < 4; a++) begin
        if (u_store.area_state[a] != 2'd0) begin
          `CU_CHECK(5, pass_end(u_store.area[a].last_index) && u_store.area[a].big == (u_store.area[a].last_index == 8'd255));
          if (open && u_store.area_state[a] == PENDING && u_store.area[a].tag == open_tag) begin
            `CU_CHECK(5, u_store.area[a].last_index == last_index);
          end
        end
      end
      if (target) begin
        `CU_CHECK(5, pass_end(u_store.area[u_store.write_area].last_index)
                     && u_store.area[u_store.write_area].big == (u_store.area[u_store.write_area].last_index == 8'd255));
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (4'(e) < u_store.count && u_store.entry[e].first) begin
          `CU_CHECK(5, u_store.entry[e].size <= 3'd6);
          if (open && u_store.entry[e].tag == open_tag) begin
            `CU_CHECK(5, 8'((9'd4 << u_store.entry[e].size) - 9'd1) == last_index);
          end
        end
      end

      // the write target is the area of the pass at the head, or of the open pass once placed
      if ((u_store.count != 4'd0 && (!u_store.head_entry.first || u_store.placed))
          || (u_store.count == 4'd0 && open)) begin
        // a pass decided while the read-out holds its vectors is written into its area as kept or dropped
        if (u_cu_tracker.pending[target_tag]) begin
          `CU_CHECK(6, u_store.area_state[u_store.write_area] == PENDING);
        end else begin
          `CU_CHECK(6, u_store.count != 4'd0 && finished[target_tag]
                       && (u_store.area_state[u_store.write_area] == BEST || u_store.area_state[u_store.write_area] == 2'd0));
        end
        `CU_CHECK(6, u_store.area[u_store.write_area].tag == target_tag);
        `CU_CHECK(6, area_generation[u_store.write_area] == u_cu_tracker.tag_generation[target_tag]);
        `CU_CHECK(6, u_store.area[u_store.write_area].big == u_store.write_big);
        if (u_store.count != 4'd0 && u_store.head_entry.first) begin
          `CU_CHECK(6, u_store.area[u_store.write_area].last_index == 8'((9'd4 << u_store.head_entry.size) - 9'd1));
        end
        if (u_store.write_big) begin
          `CU_CHECK(6, u_store.write_area[0] == 1'b0);
          `CU_CHECK(6, u_store.area_state[u_store.write_area + 2'd1] == u_store.area_state[u_store.write_area]);
          `CU_CHECK(6, u_store.area[u_store.write_area + 2'd1].tag == u_store.area[u_store.write_area].tag);
          `CU_CHECK(6, u_store.area[u_store.write_area + 2'd1].big && area_generation[u_store.write_area + 2'd1] == target_generation);
        end
      end
      if (open && u_store.unplaced_count == 4'd0) begin
        `CU_CHECK(6, u_store.area_state[u_store.write_area] == PENDING && u_store.area[u_store.write_area].tag == open_tag);
      end

      // the queue holds whole passes in order, each from index 0, and the next
      // pass takes the tag after the latest one
      if (open) begin
        `CU_CHECK(7, next_tag == following(open_tag));
      end else if (u_store.count != 4'd0) begin
        `CU_CHECK(7, next_tag == following(u_store.entry[u_store.count - 4'd1].tag));
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (4'(e) < u_store.count) begin
          if (u_store.entry[e].first) begin
            `CU_CHECK(7, u_store.entry[e].index == 8'd0);
            for (int f = 0; f < e; f++) begin
              `CU_CHECK(7, u_store.entry[f].tag != u_store.entry[e].tag);
            end
          end else if (e > 0) begin
            `CU_CHECK(7, u_store.entry[e].tag == u_store.entry[e - 1].tag && u_store.entry[e].index == u_store.entry[e - 1].index + 8'd1);
          end
          if (e > 0 && u_store.entry[e].first) begin
            `CU_CHECK(7, finished[u_store.entry[e - 1].tag] && u_store.entry[e].tag == following(u_store.entry[e - 1].tag));
          end
          if (4'(e + 1) == u_store.count) begin
            if (open) begin
              `CU_CHECK(7, u_store.entry[e].tag == open_tag && u_store.entry[e].index + 8'd1 == next_index);
            end else begin
              `CU_CHECK(7, finished[u_store.entry[e].tag]);
            end
          end
        end
      end

      // each queued vector lies within its pass, and the last one queued of a finished pass ends it
      if (open) begin
        `CU_CHECK(8, next_index <= last_index && !finished[open_tag]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (4'(e) < u_store.count) begin
          pass_last = 8'd0;
          if (target && u_store.entry[e].tag == target_tag) begin
            pass_last = u_store.area[u_store.write_area].last_index;
          end
          for (int f = 0; f <= e; f++) begin
            if (u_store.entry[f].first && u_store.entry[f].tag == u_store.entry[e].tag) begin
              pass_last = 8'((9'd4 << u_store.entry[f].size) - 9'd1);
            end
          end
          `CU_CHECK(8, u_store.entry[e].index <= pass_last);
          `CU_CHECK(8, ((e < ENTRIES - 1 && 4'(e + 1) < u_store.count) ? u_store.entry[e + 1].first : !open) == (u_store.entry[e].index == pass_last));
        end
      end

      // every queued vector is of a pass in flight, and an unplaced first is of the latest cu
      for (int e = 0; e < ENTRIES; e++) begin
        if (4'(e) < u_store.count) begin
          `CU_CHECK(9, u_cu_tracker.pending[u_store.entry[e].tag] || (target && u_store.entry[e].tag == target_tag && finished[target_tag]));
          if (u_store.entry[e].first) begin
            `CU_CHECK(9, u_store.entry[e].cu == u_cu_tracker.tag_generation[u_store.entry[e].tag][1:0]);
          end
          if (u_store.entry[e].first && !(e == 0 && u_store.placed)) begin
            `CU_CHECK(9, u_cu_tracker.tag_generation[u_store.entry[e].tag] == generation);
            `CU_CHECK(9, u_cu_tracker.tag_opens[u_store.entry[e].tag] == (place_generation != generation));
          end
        end
      end
      if (u_store.unplaced_count != 4'd0) begin
        `CU_CHECK(9, place_generation == generation || place_generation + 3'd1 == generation);
      end else begin
        `CU_CHECK(9, place_generation == generation);
      end

      // passes a subblock period apart, decided exactly the decision delay after
      // their last vector, and every pass of a cu of the cu's size
      finished_pending = 0;
      for (int t = 0; t < TAGS; t++) begin
        if (finished[t] && u_cu_tracker.pending[t]) begin
          finished_pending = finished_pending + 1;
          `CU_CHECK(10, int'(since_last[t]) <= DECISION_DELAY - 1);
          if (open) begin
            `CU_CHECK(10, int'(since_last[t]) >= int'(since_job) + SUBBLOCK_CYCLES * int'(next_index));
          end else begin
            `CU_CHECK(10, since_last[t] >= 5'(since_job));
          end
        end
      end
      `CU_CHECK(10, finished_pending <= 1);
      for (int a = 0; a < 4; a++) begin
        if (u_store.area_state[a] == PENDING) begin
          `CU_CHECK(10, finished[u_store.area[a].tag] || (open && u_store.area[a].tag == open_tag));
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        if (finished[t] && !u_cu_tracker.pending[t]) begin
          `CU_CHECK(10, int'(since_last[t]) >= DECISION_DELAY);
        end
      end
      if (open) begin
        `CU_CHECK(10, last_index == pass_last_of(cu_size) && u_cu_tracker.tag_generation[open_tag] == generation);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (4'(e) < u_store.count && u_store.entry[e].first && !(e == 0 && u_store.placed)) begin
          `CU_CHECK(10, u_store.entry[e].size == cu_size);
        end
      end
      for (int a = 0; a < 4; a++) begin
        if (u_store.area_state[a] != 2'd0 && u_store.area_state[a] != READ) begin
          if (area_generation[a] == generation) begin
            `CU_CHECK(10, u_store.area[a].last_index == pass_last_of(cu_size));
          end
          for (int b = 0; b < 4; b++) begin
            if (u_store.area_state[b] != 2'd0 && u_store.area_state[b] != READ && area_generation[b] == area_generation[a]) begin
              `CU_CHECK(10, u_store.area[b].last_index == u_store.area[a].last_index);
            end
          end
        end
      end

      // the areas still under read-out hold the cu being read
      for (int a = 0; a < 4; a++) begin
        if (u_store.area_state[a] == READ) begin
          `CU_CHECK(11, u_store.reading && (2'(a) == u_store.read_area || (u_store.read_big && 2'(a) == (u_store.read_area ^ 2'd1))));
          `CU_CHECK(11, u_store.area[a].big == u_store.read_big && u_store.area[a].last_index == u_store.read_end);
        end
      end
      if (u_store.reading) begin
        `CU_CHECK(11, u_store.read_index <= u_store.read_end && pass_end(u_store.read_end));
        `CU_CHECK(11, u_store.read_big == (u_store.read_end == 8'd255));
        if (u_store.read_big) begin
          `CU_CHECK(11, u_store.read_area[0] == 1'b0);
        end
        `CU_CHECK(11, u_store.read_last_address == (u_store.read_big ? u_store.read_end : {u_store.read_area[0], u_store.read_end[6:0]}));
      end

      // a small pass of the cu read next is written into a small area under
      // read-out only if it ends there, because such a pass finds a free area
      // first, so a small area leaves the read-out early only to a pass of a
      // later cu or to a whole memory
      if (u_store.reading && !u_store.read_big && u_store.area_state[u_store.read_area] != READ) begin
        `CU_CHECK(11, 3'(place_generation - oldest) >= 3'd2
                      || (place_generation == read_generation && (generation != read_generation || cu_size == 3'd6)));
      end
      if (target && overlap && target_generation == read_generation) begin
        `CU_CHECK(11, u_store.read_big || u_store.write_big || u_store.area[u_store.write_area].last_index <= u_store.read_end);
      end
      if (u_store.reading && !u_store.read_big && u_store.count != 4'd0 && u_store.head_entry.first && !u_store.placed
          && u_store.head_entry.size != 3'd6 && u_cu_tracker.tag_generation[u_store.head_entry.tag] == read_generation) begin
        `CU_CHECK(11, any_free);
      end

      // the areas of the pass being written are marked written only at its last
      // vector, so no read-out starts on them while the queue still holds any
      if (target) begin
        `CU_CHECK(11, u_store.write_last_index == u_store.area[u_store.write_area].last_index);
      end
      for (int a = 0; a < 4; a++) begin
        if (target && written(2'(a))) begin
          `CU_CHECK(11, !u_store.area_written[a]);
        end else if (u_store.area_state[a] != 2'd0) begin
          `CU_CHECK(11, u_store.area_written[a]);
        end
      end

      // the vectors written into each area
      for (int a = 0; a < 4; a++) begin
        if (target && written(2'(a))) begin
          `CU_CHECK(12, progress[a] == bound);
        end else if (u_store.area_state[a] != 2'd0) begin
          `CU_CHECK(12, progress[a] == 9'(u_store.area[a].last_index) + 9'd1);
        end
      end
    end
  end

  // the areas that the pass at the head writes into
  function automatic logic written(input logic [1:0] a);
    return a == u_store.write_area || (u_store.write_big && a[1] == u_store.write_area[1]);
  endfunction

  function automatic logic [PASS_TAG_BITS-1:0] following(input logic [PASS_TAG_BITS-1:0] tag);
    return (tag[1:0] == 2'd2) ? {tag[3:2] + 2'd1, 2'd0} : tag + 4'd1;
  endfunction

  function automatic logic [7:0] pass_last_of(input logic [2:0] size);
    return 8'((9'd4 << size) - 9'd1);
  endfunction

  function automatic logic pass_end(input logic [7:0] index);
    return index == 8'd3 || index == 8'd7 || index == 8'd15 || index == 8'd31 || index == 8'd63 || index == 8'd127 || index == 8'd255;
  endfunction

endmodule

bind store_harness cu_helpers u_cu_helpers (.*);
