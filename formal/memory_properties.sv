module memory_properties (
  input logic       clk,
  input logic       reset,
  input logic       write,
  input logic [1:0] write_area,
  input logic [7:0] write_address,
  input logic       read_issue,
  input logic [1:0] read_area,
  input logic [7:0] read_address
);

  logic       checking = 1'b0;
  logic       stale = 1'b0;
  logic [7:0] watched;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // any address, the same in every cycle
  always_ff @(posedge clk) begin
    watched <= watched;
  end

  // the mutant's read-out read of memory 1 also writes the word, which stays
  // stale until the next write of it
  always_ff @(posedge clk) begin
    if (write && write_area[1] && write_address == watched) begin
      stale <= 1'b0;
    end else if (read_issue && read_area[1] && read_address == watched) begin
      stale <= 1'b1;
    end
  end

  always_comb begin
    if (checking && read_issue && read_area[1] && read_address == watched) begin
      assert (!stale);
    end
  end

  always_comb begin
    if (checking) begin
      cover (read_issue && read_area[1] && read_address == watched && watched == 8'd200);
    end
  end

endmodule

bind vector_store memory_properties u_memory_properties (.*);
