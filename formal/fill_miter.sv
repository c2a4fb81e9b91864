module fill_miter
  import ame_pkg::*;
(
  input logic               clk,
  input logic               reset,
  input logic               scan_en,
  input logic               ref_fill_valid,
  input logic [127:0]       ref_fill_data,
  input logic               ref_arm,
  input logic               ref_arm_window,
  input logic [3:0]         ref_arm_tag,
  input logic [9:0]         ref_arm_words,
  input logic [2:0]         ref_arm_groups,
  input logic               job_valid,
  input logic               job_window,
  input logic [2:0]         job_groups,
  input logic [6:0]         job_rows,
  input logic [14:0]        job_x,
  input logic [14:0]        job_y,
  input logic [3:0]         job_xfrac,
  input logic [3:0]         job_yfrac,
  input logic               ref_fill_ready,
  input logic [1:0]         ref_filled
);

  // the mutant's register, which the script wires in place of the copy's own
  (* keep *) logic [9:0] mutant_word_last;

  always_ff @(posedge clk) begin
    mutant_word_last <= ref_arm_words - 10'd1;
  end

  // the fetch again, on the same inputs
  logic       mutant_ready;
  logic [1:0] mutant_filled;

  reference_fetch u_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ref_fill_valid  (ref_fill_valid),
    .ref_fill_ready  (mutant_ready),
    .ref_fill_data   (ref_fill_data),
    .ref_arm         (ref_arm),
    .ref_arm_window  (ref_arm_window),
    .ref_arm_tag     (ref_arm_tag),
    .ref_arm_words   (ref_arm_words),
    .ref_arm_groups  (ref_arm_groups),
    .ref_filled      (mutant_filled),
    .job_valid       (job_valid),
    .job_window      (job_window),
    .job_groups      (job_groups),
    .job_rows        (job_rows),
    .job_x           ($signed(job_x)),
    .job_y           ($signed(job_y)),
    .job_xfrac       (job_xfrac),
    .job_yfrac       (job_yfrac),
    .job_clamped     (),
    .window_busy     (),
    .original_read   (),
    .column_valid    (),
    .column_shared   (),
    .column_index    (),
    .column_samples  (),
    .load_horizontal (),
    .load_vertical   (),
    .phase_x         (),
    .phase_y         ()
  );

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // fill port and fill done
  always_comb begin
    if (checking) begin
      ready_same: assert (mutant_ready == ref_fill_ready);
      filled_same: assert (mutant_filled == ref_filled);
    end
  end

  // window memory writes, the only path from the fill control to the read side
  always_comb begin
    if (checking) begin
      write_same: assert (u_mutant.write_valid == u_fetch.write_valid);
    end
    if (checking && u_fetch.write_valid) begin
      place_same: assert (u_mutant.write_window == u_fetch.write_window && u_mutant.write_bank == u_fetch.write_bank && u_mutant.write_address == u_fetch.write_address);
      samples_same: assert (u_mutant.write_samples == u_fetch.write_samples);
    end
  end

  // the copy's register does hold another value
  always_comb begin
    if (checking) begin
      cover (u_mutant.fill_word_last != u_fetch.fill_word_last);
    end
  end

endmodule

bind fill_harness fill_miter u_miter (.*);
