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

`ifdef AME_DEEP_PIPELINE
module fill_port_properties (
  input logic       clk,
  input logic       reset,
  input logic       ref_fill_valid,
  input logic       ref_fill_ready,
  input logic       beat_valid,
  input logic       fill_armed,
  input logic       fill_synced,
  input logic       fill_take,
  input logic       fill_last,
  input logic [9:0] fill_word_last
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // every registered beat meets an armed fill, so no beat after the last one is taken
  always_comb begin
    if (checking) begin
      assert (!beat_valid || fill_armed);
    end
  end

  // ready is low in a fill only in the cycle after a beat that can be its
  // last, and only a one-word fill takes such a beat that is not
  always_comb begin
    if (checking && fill_armed && !ref_fill_ready) begin
      assert (beat_valid);
      assert ((fill_take && fill_last) || fill_word_last == 10'd0);
    end
  end

  // a beat offered right after the last one, and a one-word fill that opens again
  always_comb begin
    if (checking) begin
      cover (fill_synced && fill_take && fill_last && ref_fill_valid);
      cover (fill_armed && !ref_fill_ready && !fill_take);
    end
  end

endmodule

bind reference_fetch fill_port_properties u_fill_port_properties (.*);
`endif
