module residual_properties
  import ame_pkg::*;
#(
  parameter int SATD_DELAY = 21
) (
  input logic       clk,
  input logic       reset,
  input logic       job_valid,
  input logic       job_last,
  input logic [3:0] job_pass,
  input logic       satd_valid,
  input logic       pass_valid,
  input logic [3:0] pass_tag,
  input logic [1:0] queue_write,
  input logic [1:0] queue_read,
  input logic       queue_last [4],
  input logic [3:0] queue_pass [4]
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // jobs of the latest cycles, cleared by a reset
  logic       jobs [SATD_DELAY + 2];
  logic       lasts [SATD_DELAY + 2];
  logic [3:0] passes [SATD_DELAY + 2];

  always_comb begin
    jobs[0] = job_valid && !reset;
    lasts[0] = job_last;
    passes[0] = job_pass;
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d < SATD_DELAY + 2; d++) begin
      jobs[d] <= jobs[d - 1] && !reset;
      lasts[d] <= lasts[d - 1];
      passes[d] <= passes[d - 1];
    end
  end

  // the descriptor queue holds the jobs still in the pipeline, oldest first
  always_comb begin
    int outstanding;
    int k;
    outstanding = 0;
    for (int d = 1; d <= SATD_DELAY; d++) begin
      outstanding = outstanding + int'(jobs[d]);
    end
    if (checking) begin
      assert (outstanding <= 3);
      assert (2'(queue_write - queue_read) == 2'(outstanding));
      assert (satd_valid == jobs[SATD_DELAY]);
      assert (pass_valid == (jobs[SATD_DELAY + 1] && lasts[SATD_DELAY + 1]));
      if (pass_valid) begin
        assert (pass_tag == passes[SATD_DELAY + 1]);
      end
      k = 0;
      for (int d = SATD_DELAY; d >= 1; d--) begin
        if (jobs[d]) begin
          assert (queue_last[2'(queue_read + 2'(k))] == lasts[d] && queue_pass[2'(queue_read + 2'(k))] == passes[d]);
          k = k + 1;
        end
      end
    end
  end

endmodule

bind residual_hadamard residual_properties u_residual_properties (.*);
