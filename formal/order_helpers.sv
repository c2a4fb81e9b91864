module order_helpers
  import ame_pkg::*;
(
  input logic clk,
  input logic reset
);

  // a pass has been loaded since the last reset
  logic started;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else if (u_sequencer.subblock_start) begin
      started <= 1'b1;
    end
  end

  function automatic logic [3:0] following_tag(input logic [3:0] tag);
    return (tag[1:0] == 2'd2) ? {tag[3:2] + 2'd1, 2'd0} : tag + 4'd1;
  endfunction

  function automatic logic [1:0] step(input logic [1:0] entry, input int count);
    return 2'((int'(entry) + count) % 3);
  endfunction

  logic [3:0] run_tag;
  logic       opens;
  logic       job_ahead;
  logic       first_job;
  logic       returned;
  logic [1:0] oldest;
  logic       held;
  logic       newest_known;
  logic       newest_last;
  logic       newest_window;
  logic [1:0] newest_number;

  assign run_tag = {u_sequencer.run.number, u_sequencer.run.pass};
  assign opens = u_sequencer.run.cu_first && u_sequencer.run.pass == 2'd0;
  assign first_job = u_sequencer.job_valid && u_sequencer.job_first;
  assign job_ahead = (u_sequencer.loaded && u_sequencer.run_first) || first_job;
  assign returned = u_sequencer.u_order_properties.returned;
  assign oldest = step(u_sequencer.tail, 3 - int'(u_sequencer.count));

  // the candidate of the current pass is still queued
  assign held = started && (u_sequencer.loaded || u_sequencer.load_pass != 2'd0);

  // the latest candidate taken, from the queue or from the last pass
  always_comb begin
    newest_known = 1'b1;
    newest_last = u_sequencer.run.cand_last;
    newest_window = u_sequencer.run.window;
    newest_number = u_sequencer.run.cu_number;
    if (u_sequencer.count != 2'd0) begin
      newest_last = u_sequencer.entry[step(u_sequencer.tail, 2)].last;
      newest_window = u_sequencer.entry[step(u_sequencer.tail, 2)].window;
      newest_number = u_sequencer.cu[newest_window].number;
    end else if (!started) begin
      newest_known = 1'b0;
    end
  end

  always_comb begin
    logic [1:0] e;
    logic [1:0] f;
    logic [1:0] next;
    logic       next_valid;
    if (u_sequencer.u_order_properties.checking && !reset) begin
      // credits
      assert (u_sequencer.u_order_properties.credits_left
              == 3'(u_sequencer.credits + 3'(first_job && u_sequencer.job_pass[1:0] == 2'd0) - 3'(returned)));

      // the tracker against the current pass
      assert (u_sequencer.count <= 2'd3 && u_sequencer.tail <= 2'd2 && u_sequencer.load_entry <= 2'd2);
      if (u_sequencer.run_first) begin
        assert (u_sequencer.loaded);
      end
      if (!started) begin
        assert (!u_sequencer.loaded && !u_sequencer.job_valid);
        assert (u_sequencer.u_order_properties.next_tag == 4'd0 && u_sequencer.load_pass == 2'd0 && u_sequencer.load_number == 2'd0);
        assert (u_sequencer.u_order_properties.u_cu_tracker.generation == 3'd7 && u_sequencer.u_order_properties.u_cu_tracker.final_issued);
        assert (u_sequencer.load_entry == oldest);
      end else begin
        assert ({u_sequencer.load_number, u_sequencer.load_pass} == following_tag(run_tag));
        assert (u_sequencer.run.pass != 2'd3);
        assert (u_sequencer.run.cu_last == (u_sequencer.run.pass == 2'd2 && u_sequencer.run.cand_last));
        if (job_ahead) begin
          assert (u_sequencer.u_order_properties.next_tag == run_tag);
          assert (opens == u_sequencer.u_order_properties.u_cu_tracker.final_issued);
          assert (u_sequencer.run.cu_number == 2'(u_sequencer.u_order_properties.u_cu_tracker.generation + 3'(opens)));
        end else begin
          assert (u_sequencer.u_order_properties.next_tag == following_tag(run_tag));
          assert (u_sequencer.run.cu_number == u_sequencer.u_order_properties.u_cu_tracker.generation[1:0]);
          assert (u_sequencer.run.cu_last == u_sequencer.u_order_properties.u_cu_tracker.final_issued);
        end
        if (first_job) begin
          assert (u_sequencer.job_pass == run_tag);
        end
        if (u_sequencer.run.pass != 2'd0 || !job_ahead) begin
          assert (u_sequencer.u_order_properties.candidate_last == u_sequencer.run.cand_last);
        end
      end

      // the size of the current pass, its cu slot's and its cu's
      if (started && (!job_ahead || !opens)) begin
        assert (u_sequencer.u_order_properties.cu_size == u_sequencer.run.size);
      end
      if (started && u_sequencer.cu_active[u_sequencer.run.window]) begin
        assert (u_sequencer.run.size == u_sequencer.cu[u_sequencer.run.window].size);
      end

      // the candidate of the current pass
      if (held) begin
        assert (u_sequencer.count != 2'd0 && u_sequencer.run.entry == oldest);
        assert (u_sequencer.entry[oldest].cu_first == u_sequencer.run.cu_first);
        assert (u_sequencer.entry[oldest].last == u_sequencer.run.cand_last);
        assert (u_sequencer.entry[oldest].window == u_sequencer.run.window);
        assert (u_sequencer.cu[u_sequencer.run.window].number == u_sequencer.run.cu_number);
        assert (u_sequencer.load_entry == (u_sequencer.load_pass != 2'd0 ? oldest : step(oldest, 1)));
      end else if (started) begin
        assert (u_sequencer.load_pass == 2'd0 && u_sequencer.load_entry == oldest);
      end

      // the queue in order, each candidate's cu slot held
      for (int k = 0; k < 3; k++) begin
        e = step(oldest, k);
        assert (u_sequencer.entry_valid[e] == (k < int'(u_sequencer.count)));
        if (k < int'(u_sequencer.count)) begin
          assert (u_sequencer.cu_active[u_sequencer.entry[e].window]);
        end
        if (k + 1 < int'(u_sequencer.count)) begin
          f = step(oldest, k + 1);
          assert (u_sequencer.entry[f].cu_first == u_sequencer.entry[e].last);
          assert (u_sequencer.entry[f].window == (u_sequencer.entry[e].window ^ u_sequencer.entry[f].cu_first));
          assert (u_sequencer.cu[u_sequencer.entry[f].window].number
                  == u_sequencer.cu[u_sequencer.entry[e].window].number + 2'(u_sequencer.entry[f].cu_first));
        end
      end
      if (held && !u_sequencer.run.cu_last) begin
        assert (u_sequencer.cu_active[u_sequencer.run.window]);
      end

      // the next candidate after the current pass's
      next = held ? step(oldest, 1) : oldest;
      next_valid = int'(u_sequencer.count) > (held ? 1 : 0);
      if (next_valid) begin
        if (started) begin
          assert (u_sequencer.entry[next].cu_first == u_sequencer.run.cand_last);
          assert (u_sequencer.entry[next].window == (u_sequencer.run.window ^ u_sequencer.entry[next].cu_first));
          assert (u_sequencer.cu[u_sequencer.entry[next].window].number
                  == u_sequencer.run.cu_number + 2'(u_sequencer.entry[next].cu_first));
        end else begin
          assert (u_sequencer.entry[next].cu_first && u_sequencer.cu[u_sequencer.entry[next].window].number == 2'd0);
        end
      end

      // the header side against the latest candidate
      if (u_sequencer.expect_header) begin
        assert (!u_sequencer.first_pending);
        if (newest_known) begin
          assert (newest_last && newest_window == !u_sequencer.header_window && newest_number == 2'(u_sequencer.header_number - 2'd1));
        end else begin
          assert (u_sequencer.header_number == 2'd0 && u_sequencer.header_window == 1'b0);
        end
        if (u_sequencer.ready_q) begin
          assert (!u_sequencer.cu_active[u_sequencer.header_window]);
        end
      end else begin
        assert (u_sequencer.cu_active[!u_sequencer.header_window]);
        assert (u_sequencer.cu[!u_sequencer.header_window].number == 2'(u_sequencer.header_number - 2'd1));
        if (u_sequencer.first_pending) begin
          if (newest_known) begin
            assert (newest_last && newest_window == u_sequencer.header_window && newest_number == 2'(u_sequencer.header_number - 2'd2));
          end else begin
            assert (u_sequencer.header_number == 2'd1);
          end
        end else begin
          assert (newest_known && !newest_last && newest_window == !u_sequencer.header_window
                  && newest_number == 2'(u_sequencer.header_number - 2'd1));
        end
      end
    end
  end

endmodule

bind pass_sequencer order_helpers u_order_helpers (.*);
