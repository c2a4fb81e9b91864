module queue_properties #(
  parameter int ENTRIES
) (
  input logic               clk,
  input logic               reset,
  input logic               vec_valid,
  input logic               vec_full,
  input logic               write,
  input logic [3:0]         count,
  input logic [ENTRIES:0]   tail_at
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // occupancy
  always_comb begin
    if (checking) begin
      assert (count <= 4'(ENTRIES));
      assert (tail_at == (ENTRIES + 1)'(1) << count);
      assert (!(vec_valid && !write && count == 4'(ENTRIES)));
      assert (vec_full == (count == 4'(ENTRIES)));
    end
  end

  // the fill task expects this to fail, with a trace that loads the last entry
`ifdef QUEUE_FILL
  always_comb begin
    if (checking) begin
      assert (count != 4'(ENTRIES));
    end
  end
`endif

endmodule

bind vector_store queue_properties #(.ENTRIES(ENTRIES)) u_queue_properties (.*);
