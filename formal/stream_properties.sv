module stream_properties
  import ame_pkg::*;
#(
  parameter int DECISION_DELAY = ((COLUMNS == 4) ? 26 : 31) + (DEEP_PIPELINE ? 3 : 0)
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     job_valid,
  input logic                     job_first,
  input logic                     job_last,
  input logic [7:0]               job_org_addr,
  input logic [PASS_TAG_BITS-1:0] job_pass,
  input logic [2:0]               pass_size,
  input logic                     vec_full,
  input logic                     vec_unplaced
);

  localparam int TAGS = 1 << PASS_TAG_BITS;

  // the count since a last job reaches 34 at three columns in the 1.5 GHz
  // grade, so it is sized from the delay instead of 5 bits
  localparam int END_BITS = $clog2(DECISION_DELAY + 1);

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic [3:0]               since_job;
  logic                     previous_full;
  logic                     previous_unplaced;
  logic                     open;
  logic [7:0]               next_index;
  logic [7:0]               last_index;
  logic [PASS_TAG_BITS-1:0] open_tag;
  logic [TAGS-1:0]          ended;
  logic [END_BITS-1:0]      since_end [TAGS];

  always_ff @(posedge clk) begin
    previous_full <= vec_full;
    previous_unplaced <= vec_unplaced;
    if (reset) begin
      since_job <= 4'd15;
      open <= 1'b0;
      ended <= '0;
    end else begin
      if (job_valid) begin
        since_job <= 4'd0;
      end else if (since_job != 4'd15) begin
        since_job <= since_job + 4'd1;
      end
      if (job_valid && job_first) begin
        open <= 1'b1;
      end else if (job_valid && job_last) begin
        open <= 1'b0;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (job_valid && job_last && job_pass == PASS_TAG_BITS'(t)) begin
          ended[t] <= 1'b1;
          since_end[t] <= '0;
        end else if (ended[t] && since_end[t] == END_BITS'(DECISION_DELAY)) begin
          ended[t] <= 1'b0;
        end else begin
          since_end[t] <= since_end[t] + 1'b1;
        end
      end
    end
    if (job_valid) begin
      next_index <= job_org_addr + 8'd1;
    end
    if (job_valid && job_first) begin
      last_index <= 8'((9'd4 << pass_size) - 9'd1);
      open_tag <= job_pass;
    end
  end

  // jobs a subblock period apart, none into a full queue, the last of a pass only
  // with every first placed, each pass from index 0 in order, and no job of a
  // tag within DECISION_DELAY cycles of the last job with that tag
  always_comb begin
    if (checking && !reset && job_valid) begin
      assert (since_job >= 4'(SUBBLOCK_CYCLES - 1));
      assert (!previous_full);
      if (job_last) begin
        assert (!previous_unplaced);
      end
      if (job_first) begin
        assert (!open && job_org_addr == 8'd0 && pass_size <= 3'd6 && !job_last);
      end else begin
        assert (open && job_org_addr == next_index && job_pass == open_tag);
        assert (job_last == (job_org_addr == last_index));
      end
      assert (!ended[job_pass]);
    end
  end

endmodule

bind pass_sequencer stream_properties u_stream_properties (.*);
