module cu_tracker
  import ame_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     first,
  input  logic [PASS_TAG_BITS-1:0] tag,
  input  logic                     cu_first,
  input  logic                     cand_last,
  input  logic [1:0]               cu_number,
  input  logic                     decide,
  input  logic                     keep,
  input  logic [PASS_TAG_BITS-1:0] decided_tag,
  input  logic                     release_valid,
  input  logic [1:0]               release_cu,

  output logic [2:0]               generation,
  output logic                     final_issued,
  output logic [2:0]               tag_generation [1 << PASS_TAG_BITS],
  output logic [(1 << PASS_TAG_BITS)-1:0] tag_opens,
  output logic [(1 << PASS_TAG_BITS)-1:0] pending,
  output logic [2:0]               release_generation,

  output logic                     first_ok,
  output logic                     first_free,
  output logic                     decide_ok,
  output logic                     release_ok
);

  localparam int TAGS = 1 << PASS_TAG_BITS;

  // cus are counted modulo 8 from the last reset, and the count starts at -1 so
  // that the first pass after a reset opens cu 0
  logic opens;
  logic closes;

  assign opens = cu_first && tag[1:0] == 2'd0;
  assign closes = cand_last && tag[1:0] == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 3'd7;
      final_issued <= 1'b1;
      release_generation <= 3'd0;
    end else begin
      if (first) begin
        generation <= generation + 3'(opens);
        final_issued <= closes;
      end
      if (release_valid) begin
        release_generation <= release_generation + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset) begin
        pending[t] <= 1'b0;
      end else if (first && tag == PASS_TAG_BITS'(t)) begin
        pending[t] <= 1'b1;
      end else if (decide && decided_tag == PASS_TAG_BITS'(t)) begin
        pending[t] <= 1'b0;
      end
      if (first && tag == PASS_TAG_BITS'(t)) begin
        tag_generation[t] <= generation + 3'(opens);
        tag_opens[t] <= opens;
      end
    end
  end

  // a pass opens a cu exactly after the previous cu's last pass, and takes the next cu number
  assign first_ok = opens == final_issued && cu_number == 2'(generation + 3'(opens));

  // a tag is reused only once its previous pass is decided
  assign first_free = !pending[tag];

  // every decision is of a pass in flight, and the first pass of a cu is kept
  assign decide_ok = pending[decided_tag] && (keep || !tag_opens[decided_tag]);

  // a release is of the oldest cu not yet released, once all its passes are issued and decided
  always_comb begin
    release_ok = release_cu == release_generation[1:0]
                 && 3'(generation - release_generation) <= 3'd3
                 && (release_generation != generation || final_issued);
    for (int t = 0; t < TAGS; t++) begin
      if (pending[t] && tag_generation[t] == release_generation) begin
        release_ok = 1'b0;
      end
    end
  end

endmodule
