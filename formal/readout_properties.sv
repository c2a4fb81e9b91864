module readout_properties (
  input logic       clk,
  input logic       reset,
  input logic       write,
  input logic [1:0] write_area,
  input logic       write_big,
  input logic [7:0] write_address,
  input logic [7:0] write_index,
  input logic [3:0] area_taken,
  input logic       read_start,
  input logic [1:0] read_found_area,
  input logic       reading,
  input logic       read_issue,
  input logic [1:0] read_area,
  input logic       read_big,
  input logic [7:0] read_index,
  input logic [7:0] read_end,
  input logic [7:0] read_address
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // any word of either memory, the same in every cycle
  logic       watched_memory;
  logic [7:0] watched_address;

  always_ff @(posedge clk) begin
    watched_memory <= watched_memory;
    watched_address <= watched_address;
  end

  // the words that the read-out has still to read
  function automatic logic still_to_read(input logic [7:0] address);
    if (read_big) begin
      return address >= read_index && address <= read_end;
    end
    return address[7] == read_area[0] && address[6:0] >= read_index[6:0] && address[6:0] <= read_end[6:0];
  endfunction

  // whether the watched word holds the vector that the pass in each area wrote
  // there, the index of the vector it holds, and whether it holds the vector of
  // the pass whose area the read-out took at its start
  logic       write_watched;
  logic [3:0] holds;
  logic [7:0] watched_index;
  logic       read_holds;

  assign write_watched = write && write_area[1] == watched_memory && write_address == watched_address;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (area_taken[a]) begin
        holds[a] <= 1'b0;
      end else if (write_watched) begin
        holds[a] <= written(2'(a));
      end
    end
    if (write_watched) begin
      watched_index <= write_index;
    end
    if (read_start) begin
      read_holds <= write_watched ? written(read_found_area) : holds[read_found_area];
    end else if (write_watched) begin
      read_holds <= 1'b0;
    end
  end

  function automatic logic written(input logic [1:0] a);
    return a == write_area || (write_big && a[1] == write_area[1]);
  endfunction

  // no write replaces a word that the read-out has still to read, and every word
  // the read-out reads holds the vector of that index that its cu's best pass wrote
  always_comb begin
    if (checking) begin
      if (write && reading && write_area[1] == read_area[1]) begin
        assert (!still_to_read(write_address));
      end
      if (read_issue && read_area[1] == watched_memory && read_address == watched_address) begin
        assert (read_holds && watched_index == read_index);
      end
    end
  end

endmodule

bind vector_store readout_properties u_readout_properties (.write_index(head_entry.index), .*);
