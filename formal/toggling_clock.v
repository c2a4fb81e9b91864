module toggling_clock (
  input clk
);

  reg last_clk;

  always @($global_clock) begin
    last_clk <= clk;
  end

  always @* begin
    assume (clk != last_clk);
  end

endmodule
