module fill_properties (
  input logic       clk,
  input logic       reset,
  input logic       fill_take,
  input logic       fill_synced,
  input logic       fill_last,
  input logic [9:0] fill_word_last,
  input logic [9:0] ref_arm_words
);

  logic       checking = 1'b0;
  logic [9:0] every_cycle_word_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // the mutant loads the last word in every cycle, and must agree at every beat taken
  always_ff @(posedge clk) begin
    every_cycle_word_last <= ref_arm_words - 10'd1;
  end

  always_comb begin
    if (checking && fill_take) begin
      assert (fill_word_last == every_cycle_word_last);
    end
  end

  // a fill of more than one word runs to its end
  always_comb begin
    if (checking) begin
      cover (fill_take && fill_synced && fill_last);
    end
  end

endmodule

bind reference_fetch fill_properties u_fill_properties (.*);
