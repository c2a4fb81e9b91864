module readout_helpers
  import ame_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic reset_done
);

  localparam logic [1:0] READ = 2'd3;

  logic       watched_memory;
  logic [7:0] watched_address;
  logic [3:0] holds;

  assign watched_memory = u_store.u_readout_properties.watched_memory;
  assign watched_address = u_store.u_readout_properties.watched_address;
  assign holds = u_store.u_readout_properties.holds;

  always_comb begin
    logic [7:0] index;
    logic       covers;
    if (reset_done && !reset) begin
      assert (u_store.u_readout_properties.checking);

      // each area's pass holds the watched word once it has written it, until
      // the next pass takes the area; an area under read-out keeps the words
      // that the read-out has still to read
      for (int a = 0; a < 4; a++) begin
        covers = 1'(a / 2) == watched_memory && (u_store.area[a].big || watched_address[7] == 1'(a % 2));
        index = u_store.area[a].big ? watched_address : {1'b0, watched_address[6:0]};
        if ((u_cu_helpers.target && u_cu_helpers.written(2'(a)))
            || (u_store.area_state[a] != 2'd0 && u_store.area_state[a] != READ)) begin
          assert (holds[a] == (covers && 9'(index) < u_cu_helpers.progress[a]));
          if (holds[a]) begin
            assert (u_store.u_readout_properties.watched_index == index);
            if (u_store.reading && watched_memory == u_store.read_area[1]) begin
              assert (!u_store.u_readout_properties.still_to_read(watched_address));
            end
          end
        end
        if (u_store.area_state[a] == READ && covers && index >= u_store.read_index && index <= u_store.area[a].last_index) begin
          assert (holds[a] && u_store.u_readout_properties.watched_index == index);
        end
      end

      // the read-out's pass holds the words it has still to read
      if (u_store.reading && watched_memory == u_store.read_area[1] && u_store.u_readout_properties.still_to_read(watched_address)) begin
        assert (u_store.u_readout_properties.read_holds);
        assert (u_store.u_readout_properties.watched_index == (u_store.read_big ? watched_address : {1'b0, watched_address[6:0]}));
      end
    end
  end

endmodule

bind store_harness readout_helpers u_readout_helpers (.*);
