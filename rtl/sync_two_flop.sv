module sync_two_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture_stage;
  logic settle_stage;

  always_ff @(posedge clk) begin
    capture_stage <= d;
    settle_stage <= capture_stage;
  end

  assign q = settle_stage;

endmodule
