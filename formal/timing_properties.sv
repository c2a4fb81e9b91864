module timing_properties
  import ame_pkg::*;
#(
  parameter int DECISION_DELAY = ((COLUMNS == 4) ? 26 : 31) + (DEEP_PIPELINE ? 3 : 0)
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     job_valid,
  input logic                     job_last,
  input logic [PASS_TAG_BITS-1:0] job_pass,
  input logic                     pass_keep,
  input logic                     pass_drop,
  input logic [PASS_TAG_BITS-1:0] decided_tag
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // last jobs of the latest cycles, cleared by a reset
  logic                     ended [DECISION_DELAY + 1];
  logic [PASS_TAG_BITS-1:0] ended_tag [DECISION_DELAY + 1];

  always_comb begin
    ended[0] = job_valid && job_last && !reset;
    ended_tag[0] = job_pass;
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d <= DECISION_DELAY; d++) begin
      ended[d] <= ended[d - 1] && !reset;
      ended_tag[d] <= ended_tag[d - 1];
    end
  end

  // the residual helpers start checking at the same reset
  always_comb begin
    assert (checking == u_datapath.u_residual.u_residual_properties.checking);
  end

  // a decision comes exactly DECISION_DELAY cycles after its pass's last job
  always_comb begin
    if (checking && (pass_keep || pass_drop)) begin
      assert (ended[DECISION_DELAY] && ended_tag[DECISION_DELAY] == decided_tag);
    end
  end

endmodule

bind timing_harness timing_properties u_timing_properties (.*);
