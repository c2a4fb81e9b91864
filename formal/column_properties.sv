module column_properties
  import ame_pkg::*;
#(
  parameter bit EXTRA = 1'b0,
  parameter int OWN_AGE = DEEP_PIPELINE ? 4 : 3,
  parameter int EXTRA_AGE = OWN_AGE + 5
) (
  input logic       clk,
  input logic       reset,
  input logic       load_vertical,
  input logic       window_valid,
  input logic       window_extra,
  input logic [1:0] window_row
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // vertical coefficient loads of the latest cycles
  localparam int DEPTH = EXTRA_AGE + 4;

  logic loads [DEPTH];

  always_comb begin
    loads[0] = load_vertical;
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d < DEPTH; d++) begin
      loads[d] <= loads[d - 1];
    end
  end

  // A window's products read the vertical coefficients in the window's cycle.
  // Its own subblock's load must lie exactly its age back, and the next
  // subblock's load no earlier than this cycle, whose load acts after it.
  always_comb begin
    int age;
    if (checking && !reset && window_valid) begin
      age = (window_extra ? EXTRA_AGE : OWN_AGE) + int'(window_row);
      assert (EXTRA || !window_extra);
      assert (loads[age]);
      for (int d = 1; d < DEPTH; d++) begin
        if (d < age) begin
          assert (!loads[d]);
        end
      end
    end
  end

endmodule

bind interpolation_column column_properties #(.EXTRA(EXTRA)) u_column_properties (.*);
