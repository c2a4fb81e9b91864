module order_properties
  import ame_pkg::*;
#(
  parameter int CREDIT_COUNT = 4
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     job_valid,
  input logic                     job_first,
  input logic [PASS_TAG_BITS-1:0] job_pass,
  input logic                     pass_cu_first,
  input logic                     pass_cand_last,
  input logic [1:0]               pass_cu_number,
  input logic [2:0]               pass_size,
  input logic                     credit_return
);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic cu_first_ok;

  cu_tracker u_cu_tracker (
    .clk           (clk),
    .reset         (reset),
    .first         (job_valid && job_first),
    .tag           (job_pass),
    .cu_first      (pass_cu_first),
    .cand_last     (pass_cand_last),
    .cu_number     (pass_cu_number),
    .decide        (1'b0),
    .keep          (1'b0),
    .decided_tag   (PASS_TAG_BITS'(0)),
    .release_valid (1'b0),
    .release_cu    (2'd0),
    .first_ok      (cu_first_ok)
  );

  // pass tags in issue order, and the credits left to the candidates, which
  // count a returned credit a cycle late because a job comes a cycle after its issue
  logic [PASS_TAG_BITS-1:0] next_tag;
  logic [2:0]               credits_left;
  logic                     returned;
  logic                     candidate_last;
  logic [2:0]               cu_size;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= '0;
      credits_left <= 3'(CREDIT_COUNT);
      returned <= 1'b0;
    end else begin
      returned <= credit_return;
      if (job_valid && job_first) begin
        next_tag <= (job_pass[1:0] == 2'd2) ? {job_pass[3:2] + 2'd1, 2'd0} : job_pass + 4'd1;
      end
      credits_left <= credits_left - 3'(job_valid && job_first && job_pass[1:0] == 2'd0) + 3'(returned);
    end
    if (job_valid && job_first && job_pass[1:0] == 2'd0) begin
      candidate_last <= pass_cand_last;
    end
    if (job_valid && job_first && pass_cu_first && job_pass[1:0] == 2'd0) begin
      cu_size <= pass_size;
    end
  end

  // every pass opens a cu exactly after the last pass of the one before, with the
  // next cu number, takes the next tag, starts a candidate only on a credit,
  // carries its candidate's last-in-cu flag, and has the size of its cu
  always_comb begin
    if (checking && !reset && job_valid && job_first) begin
      assert (cu_first_ok);
      assert (job_pass == next_tag);
      if (job_pass[1:0] == 2'd0) begin
        assert (credits_left != 3'd0);
      end else begin
        assert (pass_cand_last == candidate_last);
      end
      if (!(pass_cu_first && job_pass[1:0] == 2'd0)) begin
        assert (pass_size == cu_size);
      end
    end
  end

endmodule

bind pass_sequencer order_properties u_order_properties (.*);
