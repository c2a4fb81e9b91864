module cost_compare
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [PASS_TAG_BITS-1:0] issue_tag,
  input  logic [7:0]   issue_bits,
  input  logic [15:0]  issue_lambda,
  input  logic [15:0]  issue_id,
  input  logic         issue_cand_last,
  input  logic         issue_cu_first,
  input  logic [3:0]   issue_cu_tag,
  input  logic [1:0]   issue_cu_number,

  input  logic         pass_valid,
  input  logic [24:0]  pass_satd,
  input  logic         pass_clamped,
  input  logic [PASS_TAG_BITS-1:0] pass_tag,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [159:0] result_data,
  output logic         credit_return,

  output logic         pass_keep,
  output logic         pass_drop,
  output logic [PASS_TAG_BITS-1:0] decided_tag,
  output logic         readout_release,
  output logic [1:0]   readout_cu,

  output logic         count_candidate,
  output logic         count_clamped
);

  localparam int ENTRIES = 4;

  // rate term of each precision, a shift-and-add product over the eight bits after the pass issues
  logic        product_busy;
  logic [3:0]  product_steps;
  logic [1:0]  product_precision;
  logic [23:0] product;
  logic [23:0] multiplicand;
  logic [7:0]  multiplier;
  logic        product_done;
  logic        product_clk;
  logic [15:0] rate [3];

  assign product_done = product_busy && product_steps == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_busy <= 1'b0;
    end else begin
      product_busy <= issue_valid || (product_busy && !product_done);
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue_valid || product_busy),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (issue_valid) begin
      product <= 24'd0;
      multiplicand <= 24'(issue_lambda);
      multiplier <= issue_bits;
      product_steps <= 4'd8;
      product_precision <= issue_tag[1:0];
    end else begin
      product <= multiplier[0] ? product + multiplicand : product;
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
      product_steps <= product_steps - 4'd1;
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_rate
    logic        rate_clk;
    logic [15:0] held;

    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (product_done && product_precision == 2'(p)),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    // adding 128 before the shift by 8 carries in exactly when bit 7 is set
    always_ff @(posedge rate_clk) begin
      held <= product[23:8] + 16'(product[7]);
    end

    assign rate[p] = held;
  end

  // pass results, registered where they enter
  logic        satd_valid;
  logic [24:0] satd;
  logic [15:0] satd_rate;
  logic [PASS_TAG_BITS-1:0] satd_tag;
  logic        satd_clamped;
  logic        satd_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= pass_valid;
    end
  end

  clock_gate u_satd_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .gated_clk   (satd_clk)
  );

  always_ff @(posedge satd_clk) begin
    satd <= pass_satd;
    case (pass_tag[1:0])
      2'd0: satd_rate <= rate[0];
      2'd1: satd_rate <= rate[1];
      default: satd_rate <= rate[2];
    endcase
    satd_tag <= pass_tag;
    satd_clamped <= pass_clamped;
  end

  // pass cost
  logic                 cost_valid;
  logic [COST_BITS-1:0] cost;
  logic [PASS_TAG_BITS-1:0] cost_tag;
  logic                 cost_clamped;
  logic                 cost_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= satd_valid;
    end
  end

  clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (satd_valid),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost <= COST_BITS'(satd) + COST_BITS'(satd_rate);
    cost_tag <= satd_tag;
    cost_clamped <= satd_clamped;
  end

  // comparisons, a stage ahead of the decisions that use them
  logic                     ranked_valid;
  logic [COST_BITS-1:0]     ranked_cost;
  logic [PASS_TAG_BITS-1:0] ranked_tag;
  logic                     ranked_clamped;
  logic                     below_candidate;
  logic                     below_cu;
  logic                     ranked_clk;
  logic [COST_BITS-1:0]     candidate_cost;
  logic [COST_BITS-1:0]     cu_cost;

  always_ff @(posedge clk) begin
    if (reset) begin
      ranked_valid <= 1'b0;
    end else begin
      ranked_valid <= cost_valid;
    end
  end

  clock_gate u_ranked_gate (
    .clk         (clk),
    .enable      (cost_valid),
    .test_enable (scan_en),
    .gated_clk   (ranked_clk)
  );

  always_ff @(posedge ranked_clk) begin
    ranked_cost <= cost;
    ranked_tag <= cost_tag;
    ranked_clamped <= cost_clamped;
    below_candidate <= cost < candidate_cost;
    below_cu <= cost < cu_cost;
  end

  // result queue, one entry per candidate in flight
  typedef struct packed {
    logic [15:0] id;
    logic        last;
    logic        cu_first;
    logic [3:0]  cu_tag;
    logic [1:0]  cu_number;
  } candidate_t;

  typedef struct packed {
    logic [1:0] best;
    logic       clamped;
    logic       new_best;
  } outcome_t;

  candidate_t           entry [ENTRIES];
  logic [7:0]           entry_bits [ENTRIES][3];
  logic [COST_BITS-1:0] entry_cost [ENTRIES][3];
  outcome_t             entry_outcome [ENTRIES];
  logic [ENTRIES-1:0]   entry_complete;

  // best precision of the candidate and best pass of the cu
  logic [1:0]           slot;
  logic [1:0]           precision;
  logic                 candidate_better;
  logic                 cu_better;
  logic [1:0]           candidate_best;
  logic                 candidate_clamped;
  logic                 candidate_new_best;
  logic [1:0]           final_best;
  logic                 final_clamped;
  logic                 final_new_best;
  logic                 candidate_done;

  assign slot = ranked_tag[3:2];
  assign precision = ranked_tag[1:0];
  assign candidate_better = precision == 2'd0 || below_candidate;
  assign cu_better = (precision == 2'd0 && entry[slot].cu_first) || below_cu;
  assign final_best = candidate_better ? precision : candidate_best;
  assign final_clamped = ranked_clamped || (precision != 2'd0 && candidate_clamped);
  assign final_new_best = cu_better || (precision != 2'd0 && candidate_new_best);
  assign candidate_done = ranked_valid && precision == 2'd2;

  always_ff @(posedge clk) begin
    if (ranked_valid) begin
      candidate_best <= final_best;
      candidate_clamped <= final_clamped;
      candidate_new_best <= final_new_best;
      if (candidate_better) begin
        candidate_cost <= ranked_cost;
      end
      if (cu_better) begin
        cu_cost <= ranked_cost;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       candidate_clk;
    logic       decide_clk;
    candidate_t held;
    outcome_t   held_outcome;

    clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (issue_valid && issue_tag == {2'(e), 2'd0}),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      held <= '{
        id: issue_id,
        last: issue_cand_last,
        cu_first: issue_cu_first,
        cu_tag: issue_cu_tag,
        cu_number: issue_cu_number
      };
    end

    assign entry[e] = held;

    clock_gate u_decide_gate (
      .clk         (clk),
      .enable      (ranked_valid && slot == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
      held_outcome <= '{
        best: final_best,
        clamped: final_clamped,
        new_best: final_new_best
      };
    end

    assign entry_outcome[e] = held_outcome;

    for (genvar p = 0; p < 3; p++) begin : g_pass
      logic                 bits_clk;
      logic                 held_cost_clk;
      logic [7:0]           held_bits;
      logic [COST_BITS-1:0] held_cost;

      clock_gate u_bits_gate (
        .clk         (clk),
        .enable      (issue_valid && issue_tag == {2'(e), 2'(p)}),
        .test_enable (scan_en),
        .gated_clk   (bits_clk)
      );

      always_ff @(posedge bits_clk) begin
        held_bits <= issue_bits;
      end

      clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (ranked_valid && ranked_tag == {2'(e), 2'(p)}),
        .test_enable (scan_en),
        .gated_clk   (held_cost_clk)
      );

      always_ff @(posedge held_cost_clk) begin
        held_cost <= ranked_cost;
      end

      assign entry_bits[e][p] = held_bits;
      assign entry_cost[e][p] = held_cost;
    end
  end

  // result port, driven from its own register
  logic [1:0]   head;
  logic [1:0]   source;
  logic         transfer;
  logic         beat_valid;
  logic         beat_load;
  logic         beat_open;
  logic         beat_clk;
  logic [159:0] beat_next;

  // the register refills from the head, or from the entry after it as the head leaves, so the ready only enables the load
  assign transfer = beat_valid && result_ready;
  assign source = beat_valid ? head + 2'd1 : head;
  assign beat_load = (!beat_valid || result_ready) && entry_complete[source];
  assign result_valid = beat_valid;

  // the deep pipeline opens the gate for any complete entry and holds the
  // register while the port stalls, which keeps result_ready off the gate
  assign beat_open = DEEP_PIPELINE ? entry_complete[source] : beat_load;

  always_comb begin
    beat_next = '0;
    beat_next[RES_ID_LSB +: 16] = entry[source].id;
    for (int p = 0; p < 3; p++) begin
      beat_next[RES_COST_LSB + COST_BITS * p +: COST_BITS] = entry_cost[source][p];
      beat_next[RES_BITS_LSB + MVD_BITS * p +: MVD_BITS] = entry_bits[source][p];
    end
    beat_next[RES_BEST_LSB +: 2] = entry_outcome[source].best;
    beat_next[RES_CLAMPED] = entry_outcome[source].clamped;
    beat_next[RES_NEW_BEST] = entry_outcome[source].new_best;
    beat_next[RES_LAST] = entry[source].last;
    beat_next[RES_TAG_LSB +: TAG_BITS] = entry[source].cu_tag;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_open),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // the bits above the tag are zero in every beat and need no register
  logic [RES_TAG_LSB + TAG_BITS - 1:0] beat_data;

  always_ff @(posedge beat_clk) begin
    if (!DEEP_PIPELINE || beat_load) begin
      beat_data <= beat_next[RES_TAG_LSB + TAG_BITS - 1:0];
    end
  end

  assign result_data = {(160 - RES_TAG_LSB - TAG_BITS)'(0), beat_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (!beat_valid || result_ready) begin
      beat_valid <= entry_complete[source];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_complete <= '0;
      head <= 2'd0;
      credit_return <= 1'b0;
      readout_release <= 1'b0;
      pass_keep <= 1'b0;
      pass_drop <= 1'b0;
      count_candidate <= 1'b0;
      count_clamped <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (candidate_done && slot == 2'(e)) begin
          entry_complete[e] <= 1'b1;
        end else if (transfer && head == 2'(e)) begin
          entry_complete[e] <= 1'b0;
        end
      end
      head <= head + 2'(transfer);
      credit_return <= transfer;
      // the read-out starts as the last result of a cu is loaded into the port
      // register, so that a consumer may hold that result until it has the vectors
      readout_release <= beat_load && entry[source].last;
      pass_keep <= ranked_valid && cu_better;
      pass_drop <= ranked_valid && !cu_better;
      count_candidate <= candidate_done;
      count_clamped <= candidate_done && final_clamped;
    end
  end

  always_ff @(posedge clk) begin
    decided_tag <= ranked_tag;
    readout_cu <= entry[source].cu_number;
  end

endmodule
