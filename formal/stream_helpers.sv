module stream_helpers
  import ame_pkg::*;
(
  input logic clk,
  input logic reset
);

  localparam int TAGS = 1 << PASS_TAG_BITS;

  // a pass has started since the last reset
  logic started;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else if (u_sequencer.subblock_start) begin
      started <= 1'b1;
    end
  end

  // cu slots written since the last reset
  logic [1:0] written;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (reset) begin
        written[w] <= 1'b0;
      end else if (u_sequencer.header_taken && u_sequencer.header_window == 1'(w)) begin
        written[w] <= 1'b1;
      end
    end
  end

  function automatic logic [3:0] following_tag(input logic [3:0] tag);
    return (tag[1:0] == 2'd2) ? {tag[3:2] + 2'd1, 2'd0} : {tag[3:2], tag[1:0] + 2'd1};
  endfunction

  logic [3:0] run_tag;
  logic [7:0] issued;

  assign run_tag = {u_sequencer.run.number, u_sequencer.run.pass};

  // jobs of the open pass, counting one that is on the job outputs now
  always_comb begin
    if (u_sequencer.job_valid && u_sequencer.job_first) begin
      issued = 8'd1;
    end else if (u_sequencer.u_stream_properties.open) begin
      issued = u_sequencer.job_valid ? u_sequencer.job_org_addr + 8'd1 : u_sequencer.u_stream_properties.next_index;
    end else begin
      issued = 8'd0;
    end
  end

  // the order helpers start checking at the same reset
  always_comb begin
    assert (u_sequencer.u_order_properties.checking == u_sequencer.u_stream_properties.checking);
  end

  always_comb begin
    if (u_sequencer.u_stream_properties.checking && !reset) begin
      // job spacing
      assert (u_sequencer.job_valid == (u_sequencer.timer == 4'(SUBBLOCK_CYCLES - 1)));
      if (u_sequencer.timer != 4'd0 && !u_sequencer.job_valid) begin
        assert (5'(u_sequencer.u_stream_properties.since_job) + 5'(u_sequencer.timer) == 5'(SUBBLOCK_CYCLES - 2));
      end
      if (u_sequencer.timer == 4'd0 && !u_sequencer.job_valid) begin
        assert (u_sequencer.u_stream_properties.since_job >= 4'(SUBBLOCK_CYCLES - 2));
      end

      // the open pass
      assert (u_sequencer.u_stream_properties.open == ((u_sequencer.loaded && !u_sequencer.run_first && !(u_sequencer.job_valid && u_sequencer.job_first))
                                                       || (u_sequencer.job_valid && u_sequencer.job_last)));
      if (u_sequencer.u_stream_properties.open) begin
        assert (u_sequencer.u_stream_properties.next_index != 8'd0);
        assert (u_sequencer.u_stream_properties.next_index <= u_sequencer.u_stream_properties.last_index);
        assert (u_sequencer.u_stream_properties.last_index == 8'((9'd4 << u_sequencer.run.size) - 9'd1));
        assert (u_sequencer.u_stream_properties.open_tag == run_tag);
      end
      if (u_sequencer.u_stream_properties.open && !(u_sequencer.job_valid && u_sequencer.job_last)) begin
        assert (issued == u_vectors.subblock);
      end
      if (u_sequencer.loaded && u_sequencer.run_first && u_vectors.vector_valid) begin
        assert (u_vectors.subblock == 8'd0);
      end

      // cu slots and the pass size
      for (int w = 0; w < 2; w++) begin
        if (u_sequencer.cu_active[w]) begin
          assert (written[w]);
        end
        if (written[w]) begin
          assert (u_sequencer.cu[w].size == 3'(u_sequencer.cu[w].log2w) + 3'(u_sequencer.cu[w].log2h));
        end
      end
      for (int e = 0; e < 3; e++) begin
        if (u_sequencer.entry_valid[e]) begin
          assert (written[u_sequencer.entry[e].window]);
        end
      end
      if (u_sequencer.loaded) begin
        assert (u_vectors.width_log == u_sequencer.run.log2w);
        assert (u_sequencer.run.size == 3'(u_vectors.width_log) + 3'(u_vectors.height_log));
      end

      // the subblock generator
      assert ((u_vectors.setup & (u_vectors.setup - 4'd1)) == 4'd0);
      if (u_vectors.setup != 4'd0) begin
        assert (u_sequencer.loaded && u_sequencer.run_first && !u_vectors.vector_valid && !u_vectors.stepped);
      end
      if (u_vectors.vector_valid) begin
        assert (u_sequencer.loaded && u_vectors.setup == 4'd0);
      end
      if (u_sequencer.loaded && u_vectors.setup == 4'd0) begin
        assert (u_vectors.vector_valid || u_vectors.stepped);
      end
      if (u_sequencer.loaded && !u_vectors.setup[0]) begin
        assert (u_vectors.subblock_turn == 6'((7'd1 << u_sequencer.run.size) - 7'd1));
        assert (u_sequencer.run.size <= 3'd6);
      end
      if (u_sequencer.loaded && u_vectors.setup[2:0] == 3'd0) begin
        assert (u_vectors.final_subblock == (u_vectors.subblock == {u_vectors.subblock_turn, 2'b11}));
        assert (u_vectors.subblock <= {u_vectors.subblock_turn, 2'b11});
      end

      // pass tags
      if (!started) begin
        assert (!u_sequencer.loaded && !u_sequencer.job_valid && !u_sequencer.u_stream_properties.open);
        assert (u_sequencer.load_pass == 2'd0 && u_sequencer.load_number == 2'd0);
      end
      if (started) begin
        assert ({u_sequencer.load_number, u_sequencer.load_pass} == following_tag(run_tag));
        assert (u_sequencer.run.pass != 2'd3 && u_sequencer.load_pass != 2'd3);
      end
      for (int t = 0; t < TAGS; t++) begin
        if (u_sequencer.u_stream_properties.ended[t]) begin
          assert (started);
          assert (t % 4 != 3);
          for (int u = 0; u < TAGS; u++) begin
            if (u != t) begin
              assert (!u_sequencer.u_stream_properties.ended[u]);
            end
          end
          assert (int'(u_sequencer.u_stream_properties.since_end[t]) <= u_sequencer.u_stream_properties.DECISION_DELAY);
          assert (!(u_sequencer.loaded && run_tag == 4'(t)));
          if (u_sequencer.loaded) begin
            assert (run_tag == following_tag(4'(t)));
          end else begin
            assert (run_tag == 4'(t));
          end
          assert (int'(u_sequencer.u_stream_properties.since_end[t]) + 2 >= SUBBLOCK_CYCLES * int'(issued));
          if (u_sequencer.u_stream_properties.open) begin
            assert (int'(u_sequencer.u_stream_properties.since_end[t])
                    >= int'(u_sequencer.u_stream_properties.since_job) + SUBBLOCK_CYCLES * int'(u_sequencer.u_stream_properties.next_index));
          end
          if (!u_sequencer.u_stream_properties.open && !u_sequencer.job_valid && int'(u_sequencer.u_stream_properties.since_end[t]) <= 15) begin
            assert (u_sequencer.u_stream_properties.since_job == 4'(u_sequencer.u_stream_properties.since_end[t]));
          end
        end
      end
    end
  end

endmodule

bind stream_harness stream_helpers u_stream_helpers (.*);
