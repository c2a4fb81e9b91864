module fill_read_properties (
  input logic       clk,
  input logic       reset,
  input logic       fill_arm,
  input logic       fill_take,
  input logic       ref_fill_ready,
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

  always_ff @(posedge clk) begin
    every_cycle_word_last <= ref_arm_words - 10'd1;
  end

  // fill_last, read only at a beat taken
  always_comb begin
    if (checking && fill_take) begin
      beat_read: assert (fill_word_last == every_cycle_word_last);
    end
  end

  // port_last, read by the ready logic only while ready is high, and masked
  // by the arm in its cycle
  always_comb begin
    if (checking && ref_fill_ready && !fill_arm) begin
      ready_read: assert (fill_word_last == every_cycle_word_last);
    end
  end

  // both reads reached, the ready one on a one-word fill's guess
  always_comb begin
    if (checking) begin
      cover (ref_fill_ready && !fill_arm && fill_word_last == 10'd0);
      cover (ref_fill_ready && !fill_arm && fill_take && fill_word_last != 10'd0);
    end
  end

endmodule

bind reference_fetch fill_read_properties u_fill_read_properties (.*);
