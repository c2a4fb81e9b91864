module memory_helpers
  import ame_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic reset_done
);

  localparam logic [1:0] READ = 2'd3;

  // the mutant's stale word is the word watched for the read-out's pass
  always_comb begin
    assume (u_store.u_readout_properties.watched_memory);
    assume (u_store.u_readout_properties.watched_address == u_store.u_memory_properties.watched);
  end

  logic       stale;
  logic [3:0] holds;

  assign stale = u_store.u_memory_properties.stale;
  assign holds = u_store.u_readout_properties.holds;

  // a word holding the vector of a pass stays fresh until the read-out of its
  // cu reads it, because a pass writes only words that no read-out has still to read
  always_comb begin
    logic [7:0] index;
    if (reset_done && !reset) begin
      assert (u_store.u_memory_properties.checking);
      for (int a = 0; a < 4; a++) begin
        index = u_store.area[a].big ? u_store.u_memory_properties.watched : {1'b0, u_store.u_memory_properties.watched[6:0]};
        if (holds[a] && (u_store.area_state[a] != READ || index >= u_store.read_index)
            && ((u_cu_helpers.target && u_cu_helpers.written(2'(a))) || u_store.area_state[a] != 2'd0)) begin
          assert (!stale);
        end
      end
      if (u_store.reading && u_store.read_area[1] && u_store.u_readout_properties.still_to_read(u_store.u_memory_properties.watched)) begin
        assert (!stale);
      end
    end
  end

endmodule

bind store_harness memory_helpers u_memory_helpers (.*);
