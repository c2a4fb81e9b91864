module residual_properties
  import ame_pkg::*;
#(
  parameter int COLUMN_STAGES = DEEP_PIPELINE ? 2 : 0,
  parameter int ORIGINAL_DELAY = 10 + COLUMN_STAGES,
  parameter int RESULT_DELAY = 13 + COLUMN_STAGES,
  parameter int EXTRA_DELAY = 18 + COLUMN_STAGES,
  parameter int SATD_DELAY = ((COLUMNS == 4) ? 21 : 26) + COLUMN_STAGES + (DEEP_PIPELINE ? 1 : 0)
) (
  input logic       clk,
  input logic       reset,
  input logic       job_valid,
  input logic       job_last,
  input logic [3:0] job_pass,
  input logic       original_valid,
  input logic       column_valid,
  input logic       column_extra,
  input logic [1:0] column_row,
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

  // The original register is loaded the cycle after original_valid. Each
  // prediction row must meet its own job's original there: loaded before the
  // row arrives, and not yet replaced by the next job's.
  always_comb begin
    int age;
    logic expected;
    if (checking) begin
      assert (original_valid == jobs[ORIGINAL_DELAY]);
      expected = 1'b0;
      for (int r = 0; r < 4; r++) begin
        expected = expected || jobs[RESULT_DELAY + r];
        if (COLUMNS == 3) begin
          expected = expected || jobs[EXTRA_DELAY + r];
        end
      end
      assert (column_valid == expected);
      if (column_valid) begin
        age = (column_extra ? EXTRA_DELAY : RESULT_DELAY) + int'(column_row);
        assert (jobs[age]);
        assert (age > ORIGINAL_DELAY);
        for (int d = ORIGINAL_DELAY + 1; d < EXTRA_DELAY + 3; d++) begin
          if (d < age) begin
            assert (!jobs[d]);
          end
        end
      end
    end
  end

endmodule

bind residual_hadamard residual_properties u_residual_properties (.*);
