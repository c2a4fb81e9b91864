`timescale 1ns/1ps

module ame_tb;

  import ame_pkg::*;

  localparam int CAND_DEPTH = 2048;
  localparam int FILL_DEPTH = 16384;
  localparam int RESULT_DEPTH = 2048;
  localparam int VECTOR_DEPTH = 16384;
  localparam int CU_DEPTH = 512;
  localparam logic [2:0] NODE_ID = 3'd5;
  localparam int ERROR_LIMIT = 12;

  // a reset ends at the fourth rising edge after its input rises, so the first transfer is at the fifth
  localparam int QUIET_AFTER_ASSERT = 8;
  localparam int QUIET_AFTER_RELEASE = 3;
  localparam int RELEASE_EDGES = 4;

  // ring flits present at an edge
  localparam int FLIT_TAKEN = 0;
  localparam int FLIT_MAY_DROP = 1;
  localparam int FLIT_DROPPED = 2;

  // the stall count must pass 16 bits in the ring run; the margin covers the snapshot's age and the reads
  localparam int STALL_FLOOR = 65536;
  localparam int STALL_MARGIN = 300;
  localparam int STALL_HOLD_LIMIT = 76000;
  localparam int HANDSHAKE_HOLD_CYCLES = 4000;

  localparam int SWEEP_RESETS = 16;

  // the full-queue phase lets the read-out of its 64x8 cu take one beat in this many subblock periods
  localparam int TRICKLE_PERIODS = 20;

  // a cu's read-out ends within its subblocks plus this many cycles of its last result being presented
  localparam int READOUT_SLACK = 64;

  // The late-vectors phase opens the held vector port for two beats this many cycles before two passes of its 16x16 cu
  // have followed the 8x8 cu's result, which is a cycle after the second pass is decided. The third pass waits for an
  // area in the 16 cycles before that decision at four columns, and in up to 21 at three columns and in the 1.5 GHz grade.
  localparam int LATE_OPEN_BEATS = 2;
  localparam int LATE_OPEN_LEAD = 11;
  localparam int LATE_RESULT_CYCLES = 8;

  // The reset-areas phase cuts the queue case's 64x8 cu with a one-cycle core reset 0 to 7 cycles after an idle unit takes
  // its candidate, and gives the 64x64 cu after it this many cycles beyond its passes from its candidate to its result.
  localparam int AREA_SWEEP_RESETS = 8;
  localparam int AREA_RESULT_SLACK = 64;

  // cus in each part of the reuse case
  localparam int REUSE_PARTS = 3;
  localparam int REUSE_PART_CUS [REUSE_PARTS] = '{3, 3, 5};

  // ring registers
  localparam logic [3:0] REG_VERSION = 4'd0;
  localparam logic [3:0] REG_CANDIDATES = 4'd1;
  localparam logic [3:0] REG_SUBBLOCKS = 4'd3;
  localparam logic [3:0] REG_CLAMPED = 4'd5;
  localparam logic [3:0] REG_STALLS = 4'd7;
  localparam logic [3:0] REG_COMMAND = 4'd9;
  localparam logic [3:0] REG_STATUS = 4'd10;

  // random streams
  localparam int RANDOM_CAND = 0;
  localparam int RANDOM_REF = 1;
  localparam int RANDOM_ORG = 2;
  localparam int RANDOM_RESULT = 3;
  localparam int RANDOM_VECTOR = 4;
  localparam int RANDOM_RING = 5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cand_valid = 1'b0;
  wire cand_ready;
  logic [159:0] cand_data = '0;
  logic ref_fill_valid = 1'b0;
  wire ref_fill_ready;
  logic [127:0] ref_fill_data = '0;
  logic org_fill_valid = 1'b0;
  wire org_fill_ready;
  logic [127:0] org_fill_data = '0;
  wire result_valid;
  logic result_ready = 1'b0;
  wire [159:0] result_data;
  wire vector_valid;
  logic vector_ready = 1'b0;
  wire [63:0] vector_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic [2:0] ring_node_id = NODE_ID;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  ame dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .ref_fill_valid (ref_fill_valid),
    .ref_fill_ready (ref_fill_ready),
    .ref_fill_data  (ref_fill_data),
    .org_fill_valid (org_fill_valid),
    .org_fill_ready (org_fill_ready),
    .org_fill_data  (org_fill_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .vector_valid   (vector_valid),
    .vector_ready   (vector_ready),
    .vector_data    (vector_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  real period_ns = 0.8417;
  real drive_delay_ns = 0.2;
  int seed = 1;
  int errors = 0;
  int repeats = 1;
  real watchdog_ns = 100000.0;

  // case beats
  logic [159:0] cand_beats [0:CAND_DEPTH-1];
  logic [127:0] ref_beats [0:FILL_DEPTH-1];
  logic [127:0] org_beats [0:FILL_DEPTH-1];
  logic [159:0] result_beats [0:RESULT_DEPTH-1];
  logic [63:0] vector_beats [0:VECTOR_DEPTH-1];
  logic [31:0] count_lines [0:4];
  int cand_total = 0;
  int ref_total = 0;
  int org_total = 0;
  int result_total = 0;
  int vector_total = 0;

  // case index
  int cus = 0;
  int cu_header_beat [0:CU_DEPTH-1];
  int cu_candidates [0:CU_DEPTH-1];
  int cu_subblocks [0:CU_DEPTH-1];
  int cu_width [0:CU_DEPTH-1];
  int cu_height [0:CU_DEPTH-1];
  logic [3:0] cu_tag [0:CU_DEPTH-1];
  int cu_ref_start [0:CU_DEPTH-1];
  int cu_org_start [0:CU_DEPTH-1];
  int cu_ref_first [0:CU_DEPTH-1];
  int cu_org_first [0:CU_DEPTH-1];
  int cu_result_start [0:CU_DEPTH-1];
  int cu_vector_start [0:CU_DEPTH-1];
  int cand_cu [0:CAND_DEPTH-1];
  int ref_cu [0:FILL_DEPTH-1];
  bit ref_fill_last [0:FILL_DEPTH-1];
  int org_cu [0:FILL_DEPTH-1];
  int result_cu [0:RESULT_DEPTH-1];
  int vector_cu [0:VECTOR_DEPTH-1];
  int total_clamped = 0;
  int total_subblock_jobs = 0;
  int jobs_before [0:RESULT_DEPTH];
  int clamped_before [0:RESULT_DEPTH];
  int passes_after_first = 0;

  // sources
  int cand_next = 0;
  int ref_next = 0;
  int org_next = 0;
  int cand_allow = 0;
  int ref_allow = 0;
  int org_allow = 0;
  int cand_gap = 0;
  int ref_gap = 0;
  int org_gap = 0;
  bit sources_enabled = 1'b0;
  bit sources_paused = 1'b0;
  int gap_percent = 0;
  int gap_longest = 1;
  bit cand_taken = 1'b0;
  bit ref_taken = 1'b0;
  bit org_taken = 1'b0;

  // output readies
  bit ready_stretches = 1'b0;
  bit result_hold = 1'b0;
  bit vector_hold = 1'b0;
  int result_stretch = 0;
  int vector_stretch = 0;

  // a consumer that takes the last result of a cu only once it has all the cu's vectors
  bit hold_last_result = 1'b0;
  int hold_given_up_cu = -1;
  int hold_longest = 0;

  // expected streams
  int result_next = 0;
  int vector_next = 0;
  int result_end = 0;
  int vector_end = 0;
  bit resume_pending = 1'b0;
  int resume_cu = -1;
  int resumes = 0;
  int results_since_resume = 0;
  int results_checked = 0;
  int vectors_checked = 0;

  // first cycle in which each result beat was valid
  bit result_presented = 1'b0;
  longint result_presented_cycle = 0;
  longint result_valid_cycle [0:RESULT_DEPTH-1];

  // figures
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  bit latency_pending = 1'b0;
  bit latency_armed = 1'b0;
  longint latency_start = 0;
  int latency_worst = -1;
  int latency_count = 0;

  // core clock bookkeeping
  longint cycle = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  int core_last_low = 0;
  bit core_judged = 1'b0;
  bit core_reset_event = 1'b0;
  bit result_waiting = 1'b0;
  bit vector_waiting = 1'b0;
  logic [159:0] result_waiting_data = '0;
  logic [63:0] vector_waiting_data = '0;

  // event marks for the reset runs
  int ref_fired_position = -1;
  int org_fired_position = -1;
  int vector_fired_position = -1;
  int ref_fired_cu = -1;
  int org_fired_cu = -1;
  int vector_fired_cu = -1;

  // edges left for ref_fill_ready to rise after a beat that was not its fill's last
  int ref_reopen_edges = 0;
  int ref_reopen_beat = 0;

  // ring bookkeeping
  longint ring_cycle = 0;
  int ring_low_cycles = 0;
  int ring_high_cycles = 0;
  int ring_last_low = 0;
  bit ring_judged = 1'b0;
  bit ring_previous_valid = 1'b0;
  logic [31:0] ring_previous_data = '0;
  int ring_previous_rule = FLIT_MAY_DROP;
  int ring_answers = 0;
  logic [31:0] ring_answer_request [0:255];
  logic [31:0] ring_answer_data [0:255];
  logic [31:0] count_value [0:3];
  logic [31:0] count_reference [0:3];

  logic [31:0] random_state [0:5];

  // helpers

  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int draw_gap(input int stream);
    logic [31:0] roll;
    roll = draw(stream);
    if (gap_percent == 0) begin
      return 0;
    end
    if (roll[31:27] == 5'd0) begin
      return 30 + int'(roll[7:0] % 90);
    end
    if (int'(roll[26:0] % 100) < gap_percent) begin
      return 1 + int'(roll[15:8] % gap_longest);
    end
    return 0;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // virtual positions repeat the case when a run plays it more than once
  function automatic int cu_of_cand(input int v);
    return (v / cand_total) * cus + cand_cu[v % cand_total];
  endfunction

  function automatic int cu_of_ref(input int v);
    return (v / ref_total) * cus + ref_cu[v % ref_total];
  endfunction

  function automatic int cu_of_org(input int v);
    return (v / org_total) * cus + org_cu[v % org_total];
  endfunction

  function automatic int cu_of_result(input int v);
    return (v / result_total) * cus + result_cu[v % result_total];
  endfunction

  function automatic int cu_of_vector(input int v);
    return (v / vector_total) * cus + vector_cu[v % vector_total];
  endfunction

  function automatic int cand_start(input int u);
    return (u / cus) * cand_total + cu_header_beat[u % cus];
  endfunction

  function automatic int ref_start(input int u);
    return (u / cus) * ref_total + cu_ref_start[u % cus];
  endfunction

  function automatic int org_start(input int u);
    return (u / cus) * org_total + cu_org_start[u % cus];
  endfunction

  function automatic int result_start(input int u);
    return (u / cus) * result_total + cu_result_start[u % cus];
  endfunction

  function automatic int vector_start(input int u);
    return (u / cus) * vector_total + cu_vector_start[u % cus];
  endfunction

  function automatic logic [31:0] ring_request(input logic [2:0] node, input logic write, input logic [3:0] address, input logic [15:0] data);
    return {node, 1'b0, write, address, 7'd0, data};
  endfunction

  // case loading

  // every line of a case has reserved zero bits, so a line left at all ones was never read
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    count_lines[4] = '1;
    $readmemh({folder, "count.hex"}, count_lines);
    if (count_lines[4] == 32'hffffffff) begin
      $display("BENCH FAIL case %s: %scount.hex missing or short", case_name, folder);
      $finish;
    end
    cand_total = int'(count_lines[0]);
    ref_total = int'(count_lines[1]);
    org_total = int'(count_lines[2]);
    result_total = int'(count_lines[3]);
    vector_total = int'(count_lines[4]);
    if (cand_total < 2 || cand_total > CAND_DEPTH || ref_total < 1 || ref_total > FILL_DEPTH || org_total < 2 || org_total > FILL_DEPTH || result_total < 1 || result_total > RESULT_DEPTH || vector_total < 1 || vector_total > VECTOR_DEPTH) begin
      $display("BENCH FAIL case %s: counts %0d %0d %0d %0d %0d out of range", case_name, cand_total, ref_total, org_total, result_total, vector_total);
      $finish;
    end

    cand_beats[cand_total - 1] = '1;
    ref_beats[ref_total - 1] = '1;
    org_beats[org_total - 1] = '1;
    result_beats[result_total - 1] = '1;
    vector_beats[vector_total - 1] = '1;
    $readmemh({folder, "cand.hex"}, cand_beats, 0, cand_total - 1);
    $readmemh({folder, "ref.hex"}, ref_beats, 0, ref_total - 1);
    $readmemh({folder, "org.hex"}, org_beats, 0, org_total - 1);
    $readmemh({folder, "result.hex"}, result_beats, 0, result_total - 1);
    $readmemh({folder, "vector.hex"}, vector_beats, 0, vector_total - 1);
    if (&cand_beats[cand_total - 1] || &ref_beats[ref_total - 1] || &org_beats[org_total - 1] || &result_beats[result_total - 1] || &vector_beats[vector_total - 1]) begin
      $display("BENCH FAIL case %s: a file of %s is missing or shorter than count.hex says", case_name, folder);
      $finish;
    end
  endtask

  task automatic index_case();
    int fill;
    int position;
    int current;
    bit open;
    logic [159:0] beat;

    // cus and candidates
    cus = 0;
    open = 1'b0;
    for (int i = 0; i < cand_total; i++) begin
      beat = cand_beats[i];
      if (beat[CAND_KIND]) begin
        if (open) begin
          fail($sformatf("case: cu %0d has no last candidate", cus - 1));
        end
        if (cus == CU_DEPTH) begin
          $display("BENCH FAIL case: more than %0d cus", CU_DEPTH);
          $finish;
        end
        cu_header_beat[cus] = i;
        cu_candidates[cus] = 0;
        cu_width[cus] = 8 << beat[HDR_LOG2W_LSB +: 2];
        cu_height[cus] = 8 << beat[HDR_LOG2H_LSB +: 2];
        cu_subblocks[cus] = (cu_width[cus] / 4) * (cu_height[cus] / 4);
        cu_tag[cus] = beat[HDR_TAG_LSB +: TAG_BITS];
        cus = cus + 1;
        open = 1'b1;
      end else begin
        if (!open) begin
          fail($sformatf("case: candidate beat %0d outside a cu", i));
        end else begin
          cu_candidates[cus - 1] = cu_candidates[cus - 1] + 1;
          open = !beat[CAND_LAST];
        end
      end
      cand_cu[i] = (cus > 0) ? cus - 1 : 0;
    end
    if (open || cus == 0 || !cand_beats[0][CAND_KIND]) begin
      fail("case: candidate stream does not start with a header or end with a last candidate");
    end
    for (int u = 0; u < cus; u++) begin
      if (cu_candidates[u] == 0) begin
        fail($sformatf("case: cu %0d has no candidate", u));
      end
    end

    // a fill starts at the first marked beat with its cu's tag and has its header's length, and the unit drops the beats before it
    position = 0;
    for (int u = 0; u < cus; u++) begin
      beat = cand_beats[cu_header_beat[u]];
      cu_ref_start[u] = position;
      while (position < ref_total && !(ref_beats[position][REF_FIRST] && ref_beats[position][REF_TAG_LSB +: TAG_BITS] == cu_tag[u])) begin
        ref_cu[position] = u;
        ref_fill_last[position] = 1'b0;
        position = position + 1;
      end
      cu_ref_first[u] = position;
      fill = int'(beat[HDR_GROUPS_LSB +: 3]) * int'(beat[HDR_ROWS_LSB +: 7]);
      if (fill == 0 || position + fill > ref_total) begin
        fail($sformatf("case: window fill of cu %0d (%0d words) not found whole from beat %0d", u, fill, cu_ref_start[u]));
        break;
      end
      for (int i = position; i < position + fill; i++) begin
        ref_cu[i] = u;
        ref_fill_last[i] = i == position + fill - 1;
      end
      position = position + fill;
    end
    if (errors == 0 && position != ref_total) begin
      fail($sformatf("case: %0d window beats after the last fill", ref_total - position));
    end

    position = 0;
    for (int u = 0; u < cus; u++) begin
      cu_org_start[u] = position;
      while (position < org_total && !(org_beats[position][ORG_FIRST] && org_beats[position][ORG_TAG_LSB +: TAG_BITS] == cu_tag[u])) begin
        org_cu[position] = u;
        position = position + 1;
      end
      cu_org_first[u] = position;
      fill = 2 * cu_subblocks[u];
      if (position + fill > org_total) begin
        fail($sformatf("case: original fill of cu %0d (%0d beats) not found whole from beat %0d", u, fill, cu_org_start[u]));
        break;
      end
      for (int i = position; i < position + fill; i++) begin
        org_cu[i] = u;
      end
      position = position + fill;
    end
    if (errors == 0 && position != org_total) begin
      fail($sformatf("case: %0d original beats after the last fill", org_total - position));
    end

    // results
    current = 0;
    position = 0;
    total_clamped = 0;
    total_subblock_jobs = 0;
    passes_after_first = 0;
    for (int i = 0; i < result_total; i++) begin
      if (current >= cus) begin
        fail("case: more results than cus");
        break;
      end
      if (position == 0) begin
        cu_result_start[current] = i;
      end
      result_cu[i] = current;
      jobs_before[i] = total_subblock_jobs;
      clamped_before[i] = total_clamped;
      if (result_beats[i][RES_TAG_LSB +: TAG_BITS] != cu_tag[current]) begin
        fail($sformatf("case: result %0d has tag %0d", i, result_beats[i][RES_TAG_LSB +: TAG_BITS]));
      end
      if (result_beats[i][RES_CLAMPED]) begin
        total_clamped = total_clamped + 1;
      end
      total_subblock_jobs = total_subblock_jobs + 3 * cu_subblocks[current];
      if (i > 0) begin
        passes_after_first = passes_after_first + 3 * cu_subblocks[current];
      end
      position = position + 1;
      if (result_beats[i][RES_LAST]) begin
        if (position != cu_candidates[current]) begin
          fail($sformatf("case: cu %0d has %0d results for %0d candidates", current, position, cu_candidates[current]));
        end
        current = current + 1;
        position = 0;
      end
    end
    jobs_before[result_total] = total_subblock_jobs;
    clamped_before[result_total] = total_clamped;
    if (current != cus || position != 0) begin
      fail("case: result stream does not match the cus");
    end

    // vectors
    current = 0;
    position = 0;
    for (int i = 0; i < vector_total; i++) begin
      if (current >= cus) begin
        fail("case: more vectors than cus");
        break;
      end
      if (position == 0) begin
        cu_vector_start[current] = i;
      end
      vector_cu[i] = current;
      position = position + 1;
      if (vector_beats[i][VEC_LAST]) begin
        if (position != cu_subblocks[current]) begin
          fail($sformatf("case: cu %0d has %0d vectors for %0d subblocks", current, position, cu_subblocks[current]));
        end
        current = current + 1;
        position = 0;
      end
    end
    if (current != cus || position != 0) begin
      fail("case: vector stream does not match the cus");
    end

    if (errors > 0) begin
      $display("BENCH FAIL case %s is malformed", case_name);
      $finish;
    end
    $display("case %s: %0d cus, %0d results, %0d vectors, %0d clamped", case_name, cus, result_total, vector_total, total_clamped);
  endtask

  // clocks

  initial begin : core_clock
    real high_time;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8417;
    end
    high_time = period_ns / 2.0;
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(high_time) clk = 1'b1;
      #(period_ns - high_time) clk = 1'b0;
    end
  end

  // odd offset so that the two clocks never line up
  initial begin : ring_clock
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_low_cycles = core_low_cycles + 1;
      core_high_cycles = 0;
    end else begin
      if (core_low_cycles != 0) begin
        core_last_low = core_low_cycles;
        core_low_cycles = 0;
      end
      core_high_cycles = core_high_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_low_cycles = ring_low_cycles + 1;
      ring_high_cycles = 0;
    end else begin
      if (ring_low_cycles != 0) begin
        ring_last_low = ring_low_cycles;
        ring_low_cycles = 0;
      end
      ring_high_cycles = ring_high_cycles + 1;
    end
  end

  always @(negedge rst_n) begin
    core_reset_event = 1'b1;
  end

  // inputs change a quarter period after the rising edge and outputs are sampled at the falling edge, so that neither races the dut

  initial begin : cand_source
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (cand_taken) begin
        cand_next = cand_next + 1;
        cand_gap = draw_gap(RANDOM_CAND);
      end
      if (!sources_enabled || sources_paused) begin
        cand_valid <= 1'b0;
      end else if (cand_valid && !cand_taken) begin
        cand_valid <= 1'b1;
      end else if (cand_gap > 0) begin
        cand_gap = cand_gap - 1;
        cand_valid <= 1'b0;
      end else if (cand_next < cand_allow) begin
        cand_valid <= 1'b1;
        cand_data <= cand_beats[cand_next % cand_total];
      end else begin
        cand_valid <= 1'b0;
      end
    end
  end

  initial begin : ref_source
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (ref_taken) begin
        ref_next = ref_next + 1;
        ref_gap = draw_gap(RANDOM_REF);
      end
      if (!sources_enabled || sources_paused) begin
        ref_fill_valid <= 1'b0;
      end else if (ref_fill_valid && !ref_taken) begin
        ref_fill_valid <= 1'b1;
      end else if (ref_gap > 0) begin
        ref_gap = ref_gap - 1;
        ref_fill_valid <= 1'b0;
      end else if (ref_next < ref_allow) begin
        ref_fill_valid <= 1'b1;
        ref_fill_data <= ref_beats[ref_next % ref_total];
      end else begin
        ref_fill_valid <= 1'b0;
      end
    end
  end

  initial begin : org_source
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (org_taken) begin
        org_next = org_next + 1;
        org_gap = draw_gap(RANDOM_ORG);
      end
      if (!sources_enabled || sources_paused) begin
        org_fill_valid <= 1'b0;
      end else if (org_fill_valid && !org_taken) begin
        org_fill_valid <= 1'b1;
      end else if (org_gap > 0) begin
        org_gap = org_gap - 1;
        org_fill_valid <= 1'b0;
      end else if (org_next < org_allow) begin
        org_fill_valid <= 1'b1;
        org_fill_data <= org_beats[org_next % org_total];
      end else begin
        org_fill_valid <= 1'b0;
      end
    end
  end

  // the beat on the result port is a cu's last result and some of the cu's vectors have not been taken; decided from the
  // outputs a quarter period after the edge, so that ready is low at the next edge
  function automatic bit holding_last_result();
    int u;
    if (!hold_last_result || result_valid !== 1'b1 || result_data[RES_LAST] !== 1'b1 || resume_pending || result_next >= result_end) begin
      return 1'b0;
    end
    u = cu_of_result(result_next);
    return u != hold_given_up_cu && vector_next < vector_start(u + 1);
  endfunction

  // output readies
  // draws and levels are kept in variables, never read back from a nonblocking update, so that both simulators make the same sequence
  initial begin : output_readies
    logic [31:0] result_roll;
    logic [31:0] vector_roll;
    logic result_level;
    logic vector_level;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (ready_stretches) begin
        if (result_stretch == 0) begin
          result_roll = draw(RANDOM_RESULT);
          result_level = !result_ready;
          result_ready <= result_level;
          result_stretch = result_level ? 1 + int'(result_roll % 250) : 100 + int'(result_roll % 600);
        end else begin
          result_stretch = result_stretch - 1;
        end
        if (vector_stretch == 0) begin
          vector_roll = draw(RANDOM_VECTOR);
          vector_level = !vector_ready;
          vector_ready <= vector_level;
          vector_stretch = vector_level ? 1 + int'(vector_roll % 200) : 100 + int'(vector_roll % 500);
        end else begin
          vector_stretch = vector_stretch - 1;
        end
        if (result_hold) begin
          result_ready <= 1'b0;
        end
        if (vector_hold) begin
          vector_ready <= 1'b0;
        end
      end else begin
        result_ready <= !result_hold && !holding_last_result();
        vector_ready <= !vector_hold;
      end
    end
  end

  // core port monitor

  function automatic bit core_quiet();
    if (!rst_n) begin
      return core_low_cycles >= QUIET_AFTER_ASSERT;
    end
    if (core_high_cycles == 0) begin
      return core_low_cycles >= QUIET_AFTER_ASSERT;
    end
    return core_high_cycles <= QUIET_AFTER_RELEASE && core_last_low >= QUIET_AFTER_ASSERT;
  endfunction

  task automatic take_resume(input int u);
    if (u < resume_cu) begin
      fail($sformatf("header of cu %0d taken after the reset went back behind cu %0d", u, resume_cu));
    end
    if (result_next > result_start(u) || vector_next > vector_start(u)) begin
      fail($sformatf("cu %0d resumes behind beats already checked", u));
    end
    resume_cu = u;
    resume_pending = 1'b0;
    resumes = resumes + 1;
    results_since_resume = 0;
    result_next = result_start(u);
    vector_next = vector_start(u);
    $display("cycle %0d: core reset over, cu %0d (tag %0d) is the first header taken", cycle, u, cu_tag[u % cus]);
  endtask

  function automatic string result_difference(input logic [159:0] got, input logic [159:0] expected);
    string text;
    text = "";
    if (got[RES_ID_LSB +: 16] !== expected[RES_ID_LSB +: 16]) begin
      text = {text, $sformatf(" id %h/%h", got[RES_ID_LSB +: 16], expected[RES_ID_LSB +: 16])};
    end
    for (int pass = 0; pass < 3; pass++) begin
      if (got[RES_COST_LSB + COST_BITS * pass +: COST_BITS] !== expected[RES_COST_LSB + COST_BITS * pass +: COST_BITS]) begin
        text = {text, $sformatf(" cost%0d %0d/%0d", pass, got[RES_COST_LSB + COST_BITS * pass +: COST_BITS], expected[RES_COST_LSB + COST_BITS * pass +: COST_BITS])};
      end
      if (got[RES_BITS_LSB + MVD_BITS * pass +: MVD_BITS] !== expected[RES_BITS_LSB + MVD_BITS * pass +: MVD_BITS]) begin
        text = {text, $sformatf(" bits%0d %0d/%0d", pass, got[RES_BITS_LSB + MVD_BITS * pass +: MVD_BITS], expected[RES_BITS_LSB + MVD_BITS * pass +: MVD_BITS])};
      end
    end
    if (got[RES_BEST_LSB +: 2] !== expected[RES_BEST_LSB +: 2]) begin
      text = {text, $sformatf(" best %0d/%0d", got[RES_BEST_LSB +: 2], expected[RES_BEST_LSB +: 2])};
    end
    if (got[RES_CLAMPED] !== expected[RES_CLAMPED]) begin
      text = {text, $sformatf(" clamped %b/%b", got[RES_CLAMPED], expected[RES_CLAMPED])};
    end
    if (got[RES_NEW_BEST] !== expected[RES_NEW_BEST]) begin
      text = {text, $sformatf(" new_best %b/%b", got[RES_NEW_BEST], expected[RES_NEW_BEST])};
    end
    if (got[RES_LAST] !== expected[RES_LAST] || got[RES_TAG_LSB +: TAG_BITS] !== expected[RES_TAG_LSB +: TAG_BITS] || got[159:130] !== expected[159:130]) begin
      text = {text, $sformatf(" last, tag and zero bits %h/%h", got[159:125], expected[159:125])};
    end
    return text;
  endfunction

  task automatic check_result();
    logic [159:0] expected;
    if (resume_pending) begin
      fail($sformatf("result beat %h after a core reset and before the next cu header", result_data));
      return;
    end
    if (result_next >= result_end) begin
      fail($sformatf("extra result beat %h", result_data));
      return;
    end
    expected = result_beats[result_next % result_total];
    if (result_data !== expected) begin
      fail($sformatf("result %0d of cu %0d: got %h expected %h, fields got/expected:%s", result_next, cu_of_result(result_next), result_data, expected, result_difference(result_data, expected)));
    end
    if (first_result_cycle < 0) begin
      first_result_cycle = cycle;
    end
    last_result_cycle = cycle;
    result_next = result_next + 1;
    results_checked = results_checked + 1;
    results_since_resume = results_since_resume + 1;
  endtask

  task automatic check_vector();
    logic [63:0] expected;
    int u;
    if (resume_pending) begin
      fail($sformatf("vector beat %h after a core reset and before the next cu header", vector_data));
      return;
    end
    if (vector_next >= vector_end) begin
      fail($sformatf("extra vector beat %h", vector_data));
      return;
    end
    expected = vector_beats[vector_next % vector_total];
    u = cu_of_vector(vector_next);
    if (vector_data !== expected) begin
      fail($sformatf("vector %0d of cu %0d: got %h expected %h", vector_next, u, vector_data, expected));
    end
    vector_fired_cu = u;
    vector_fired_position = vector_next - vector_start(u);
    vector_next = vector_next + 1;
    vectors_checked = vectors_checked + 1;
  endtask

  // The vectors of a cu come only after its last result has been presented, and all of them within the bound of that
  // result being presented, which a consumer that holds that result until it has the vectors needs.
  task automatic check_hold();
    int u;
    int last;
    longint waited;
    if (resume_pending) begin
      return;
    end
    if (vector_valid === 1'b1 && vector_next < vector_end) begin
      u = cu_of_vector(vector_next);
      last = result_start(u + 1) - 1;
      if (result_next < last || (result_next == last && !(result_presented && result_presented_cycle < cycle))) begin
        fail($sformatf("vector %0d of cu %0d offered before the cu's last result was presented", vector_next, u));
      end
    end
    if (result_presented && result_next < result_end && result_beats[result_next % result_total][RES_LAST]) begin
      u = cu_of_result(result_next);
      waited = cycle - result_presented_cycle;
      if (vector_next < vector_start(u + 1) && u != hold_given_up_cu && waited > cu_subblocks[u % cus] + READOUT_SLACK) begin
        fail($sformatf("cu %0d: its last result presented for %0d cycles and %0d of its %0d vectors taken, so a consumer that holds the result for the vectors waits for ever", u, waited, (vector_next > vector_start(u)) ? vector_next - vector_start(u) : 0, cu_subblocks[u % cus]));
        hold_given_up_cu = u;
      end
      if (vector_next == vector_start(u + 1) && waited > hold_longest) begin
        hold_longest = int'(waited);
      end
    end
  endtask

  always @(negedge clk) begin : core_monitor
    bit disturbed;
    int u;
    disturbed = core_reset_event || !rst_n;
    core_reset_event = 1'b0;
    if (!core_judged && !rst_n && core_low_cycles >= QUIET_AFTER_ASSERT) begin
      core_judged = 1'b1;
    end
    cand_taken = (cand_valid === 1'b1) && (cand_ready === 1'b1) && core_judged;
    ref_taken = (ref_fill_valid === 1'b1) && (ref_fill_ready === 1'b1) && core_judged;
    org_taken = (org_fill_valid === 1'b1) && (org_fill_ready === 1'b1) && core_judged;
    ref_fired_position = -1;
    org_fired_position = -1;
    vector_fired_position = -1;

    if (core_judged) begin
      // known levels
      if ($isunknown({cand_ready, ref_fill_ready, org_fill_ready, result_valid, vector_valid})) begin
        fail($sformatf("unknown ready or valid: cand %b ref %b org %b result %b vector %b", cand_ready, ref_fill_ready, org_fill_ready, result_valid, vector_valid));
      end

      // nothing moves in reset
      if (core_quiet() && (cand_ready !== 1'b0 || ref_fill_ready !== 1'b0 || org_fill_ready !== 1'b0 || result_valid !== 1'b0 || vector_valid !== 1'b0)) begin
        fail($sformatf("port active in core reset: cand %b ref %b org %b result %b vector %b", cand_ready, ref_fill_ready, org_fill_ready, result_valid, vector_valid));
      end

      // outputs hold until taken
      if (!disturbed && result_waiting && (result_valid !== 1'b1 || result_data !== result_waiting_data)) begin
        fail("result beat withdrawn or changed before it was taken");
      end
      if (!disturbed && vector_waiting && (vector_valid !== 1'b1 || vector_data !== vector_waiting_data)) begin
        fail("vector beat withdrawn or changed before it was taken");
      end
      result_waiting = (result_valid === 1'b1) && (result_ready === 1'b0);
      result_waiting_data = result_data;
      vector_waiting = (vector_valid === 1'b1) && (vector_ready === 1'b0);
      vector_waiting_data = vector_data;

      // candidates
      if (cand_taken) begin
        u = cu_of_cand(cand_next);
        if (cand_data[CAND_KIND] && resume_pending && rst_n) begin
          take_resume(u);
        end
        if (!cand_data[CAND_KIND] && latency_pending) begin
          latency_pending = 1'b0;
          latency_armed = 1'b1;
          latency_start = cycle;
        end
      end

      // no beat of a cu from before a core reset
      if (resume_pending && rst_n && core_high_cycles > QUIET_AFTER_RELEASE && (result_valid === 1'b1 || vector_valid === 1'b1)) begin
        fail($sformatf("beat offered after a core reset and before the next cu header: result %b vector %b", result_valid, vector_valid));
      end

      // ref_fill_ready back by the second edge after a beat that is not its fill's last
      if (ref_reopen_edges > 0) begin
        if (disturbed || ref_fill_ready === 1'b1) begin
          ref_reopen_edges = 0;
        end else begin
          ref_reopen_edges = ref_reopen_edges - 1;
          if (ref_reopen_edges == 0) begin
            fail($sformatf("ref_fill_ready low at the second edge after window beat %0d, which is not the last of a fill", ref_reopen_beat));
          end
        end
      end
      if (ref_taken && !disturbed && core_high_cycles > QUIET_AFTER_ASSERT && !ref_fill_last[ref_next % ref_total]) begin
        ref_reopen_edges = 2;
        ref_reopen_beat = ref_next;
      end

      // fills
      if (ref_taken) begin
        ref_fired_cu = cu_of_ref(ref_next);
        ref_fired_position = ref_next - ref_start(ref_fired_cu) - (cu_ref_first[ref_fired_cu % cus] - cu_ref_start[ref_fired_cu % cus]);
      end
      if (org_taken) begin
        org_fired_cu = cu_of_org(org_next);
        org_fired_position = org_next - org_start(org_fired_cu) - (cu_org_first[org_fired_cu % cus] - cu_org_start[org_fired_cu % cus]);
      end

      // latency
      if (latency_armed && result_valid === 1'b1) begin
        latency_armed = 1'b0;
        latency_count = latency_count + 1;
        $display("latency %0d: %0d cycles", latency_count, cycle - latency_start);
        if (int'(cycle - latency_start) > latency_worst) begin
          latency_worst = int'(cycle - latency_start);
        end
      end

      // first valid cycle of the beat on the result port
      if (disturbed || result_valid !== 1'b1) begin
        result_presented = 1'b0;
      end else if (!result_presented) begin
        result_presented = 1'b1;
        result_presented_cycle = cycle;
      end

      if (hold_last_result) begin
        check_hold();
      end

      // results and vectors
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (result_next < result_end) begin
          result_valid_cycle[result_next % RESULT_DEPTH] = result_presented_cycle;
        end
        check_result();
        result_presented = 1'b0;
      end
      if (vector_valid === 1'b1 && vector_ready === 1'b1) begin
        check_vector();
      end
    end
  end

  // ring monitor

  function automatic bit ring_quiet();
    if (!ring_rst_n) begin
      return ring_low_cycles >= QUIET_AFTER_ASSERT;
    end
    if (ring_high_cycles == 0) begin
      return ring_low_cycles >= QUIET_AFTER_ASSERT;
    end
    return ring_high_cycles <= RELEASE_EDGES && ring_last_low >= QUIET_AFTER_ASSERT;
  endfunction

  // what must become of the flit present at the coming edge of ring_clk
  function automatic int ring_flit_rule();
    int low;
    if (!ring_judged) begin
      return FLIT_MAY_DROP;
    end
    if (!ring_rst_n) begin
      return (ring_low_cycles >= QUIET_AFTER_ASSERT) ? FLIT_DROPPED : FLIT_MAY_DROP;
    end
    low = (ring_high_cycles == 0) ? ring_low_cycles : ring_last_low;
    if (low == 0 || ring_high_cycles >= RELEASE_EDGES) begin
      return FLIT_TAKEN;
    end
    return (low >= QUIET_AFTER_ASSERT) ? FLIT_DROPPED : FLIT_MAY_DROP;
  endfunction

  task automatic check_answer(input logic [31:0] request, input logic [31:0] answer);
    logic [15:0] expected;
    bit known;
    if (answer[31:23] !== {request[31:29], 1'b1, request[27:23]} || answer[22:16] !== 7'd0) begin
      fail($sformatf("ring answer %h to request %h has wrong fields", answer, request));
      return;
    end
    known = 1'b1;
    expected = 16'd0;
    if (request[27]) begin
      expected = (request[26:23] == REG_COMMAND) ? request[15:0] : 16'd0;
    end else if (request[26:23] == REG_VERSION) begin
      known = 1'b0;
      if (answer[15:8] !== VERSION[7:0] || answer[3:0] !== COLUMNS[3:0]) begin
        fail($sformatf("version register reads %h", answer[15:0]));
      end
    end else if (request[26:23] == REG_STATUS) begin
      known = 1'b0;
      if (answer[15:1] !== 15'd0) begin
        fail($sformatf("status register reads %h", answer[15:0]));
      end
    end else if (request[26:23] >= REG_CANDIDATES && request[26:23] <= 4'd8) begin
      known = 1'b0;
    end
    if (known && answer[15:0] !== expected) begin
      fail($sformatf("ring answer %h to request %h, data should be %h", answer, request, expected));
    end
    ring_answer_request[ring_answers % 256] = request;
    ring_answer_data[ring_answers % 256] = answer;
    ring_answers = ring_answers + 1;
  endtask

  always @(negedge ring_clk) begin : ring_monitor
    if (ring_judged) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (ring_quiet() && ring_out_valid) begin
        fail("ring_out_valid high in ring reset");
      end else if (ring_out_valid) begin
        if (!ring_previous_valid) begin
          fail($sformatf("ring flit %h out of nothing", ring_out_data));
        end else if (ring_previous_rule == FLIT_DROPPED) begin
          fail($sformatf("ring flit %h taken in ring reset", ring_previous_data));
        end else if (ring_previous_data[31:29] == ring_node_id && !ring_previous_data[28]) begin
          check_answer(ring_previous_data, ring_out_data);
        end else if (ring_out_data !== ring_previous_data) begin
          fail($sformatf("ring flit %h forwarded as %h", ring_previous_data, ring_out_data));
        end
      end else if (ring_previous_valid && ring_previous_rule == FLIT_TAKEN) begin
        fail($sformatf("ring flit %h dropped", ring_previous_data));
      end
    end
    if (!ring_judged && !ring_rst_n && ring_low_cycles >= QUIET_AFTER_ASSERT) begin
      ring_judged = 1'b1;
    end
    ring_previous_valid = ring_in_valid;
    ring_previous_data = ring_in_data;
    ring_previous_rule = ring_flit_rule();
  end

  // ring access

  task automatic ring_send(input logic [31:0] flit);
    @(posedge ring_clk);
    #2.5;
    ring_in_valid <= 1'b1;
    ring_in_data <= flit;
  endtask

  task automatic ring_stop();
    @(posedge ring_clk);
    #2.5;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_access(input logic write, input logic [3:0] address, input logic [15:0] data, output bit answered, output logic [15:0] value);
    ring_send(ring_request(ring_node_id, write, address, data));
    ring_stop();
    @(negedge ring_clk);
    answered = (ring_out_valid === 1'b1) && (ring_out_data[28] === 1'b1);
    value = ring_out_data[15:0];
  endtask

  task automatic ring_read(input logic [3:0] address, output logic [15:0] value);
    bit answered;
    ring_access(1'b0, address, 16'd0, answered, value);
    if (!answered) begin
      fail($sformatf("ring read of address %0d not answered", address));
    end
  endtask

  task automatic ring_write(input logic [3:0] address, input logic [15:0] data);
    bit answered;
    logic [15:0] value;
    ring_access(1'b1, address, data, answered, value);
    if (!answered) begin
      fail($sformatf("ring write of address %0d not answered", address));
    end
  endtask

  task automatic read_count(input logic [3:0] low_address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(low_address, low);
    ring_read(low_address + 4'd1, high);
    value = {high, low};
  endtask

  task automatic read_counts();
    read_count(REG_CANDIDATES, count_value[0]);
    read_count(REG_SUBBLOCKS, count_value[1]);
    read_count(REG_CLAMPED, count_value[2]);
    read_count(REG_STALLS, count_value[3]);
  endtask

  task automatic read_status(output logic pending);
    logic [15:0] value;
    ring_read(REG_STATUS, value);
    pending = value[0];
  endtask

  // a clear is complete once the status bit falls
  task automatic clear_counts();
    logic pending;
    ring_write(REG_COMMAND, 16'h0001);
    read_status(pending);
    if (pending !== 1'b1) begin
      fail("status shows no clear pending right after the clear");
    end
    wait_clear_done();
  endtask

  task automatic wait_clear_done();
    logic pending;
    pending = 1'b1;
    for (int i = 0; i < 100 && pending === 1'b1; i++) begin
      read_status(pending);
    end
    if (pending !== 1'b0) begin
      fail("clear still pending after 100 status reads");
    end
  endtask

  task automatic expect_counts(input int candidates, input int subblocks, input int clamped, input string where);
    if (count_value[0] != candidates || count_value[1] != subblocks || count_value[2] != clamped) begin
      fail($sformatf("%s: counts read %0d candidates, %0d subblocks, %0d clamped; expected %0d, %0d, %0d", where, count_value[0], count_value[1], count_value[2], candidates, subblocks, clamped));
    end
  endtask

  task automatic expect_stalls(input longint floor, input longint ceiling, input string where);
    if (longint'(count_value[3]) < floor || longint'(count_value[3]) > ceiling) begin
      fail($sformatf("%s: %0d stall cycles, expected %0d to %0d", where, count_value[3], floor, ceiling));
    end
  endtask

  // resets

  task automatic start_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #101.3;
    ring_rst_n = 1'b1;
    #7.9;
    rst_n = 1'b1;
  endtask

  // the ring is used once its reset has ended
  task automatic settle_ring();
    wait_ring_cycles(RELEASE_EDGES + 2);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one cycle on, after the monitor has sampled it
  task automatic step();
    @(negedge clk);
    #0.001;
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // realign moves every source to the first cu whose header was not taken, so that after the reset each offers that cu from its start
  task automatic core_reset_pulse(input int cycles, input bit realign);
    int u;
    #0.137;
    rst_n = 1'b0;
    if (realign) begin
      sources_paused = 1'b1;
      @(posedge clk);
      @(negedge clk);
      u = cu_of_cand(cand_next);
      if (cand_next != cand_start(u)) begin
        u = u + 1;
      end
      cand_next = cand_start(u);
      ref_next = ref_start(u);
      org_next = org_start(u);
      cand_gap = 0;
      ref_gap = 0;
      org_gap = 0;
    end
    repeat (cycles) @(posedge clk);
    #0.291;
    rst_n = 1'b1;
    resume_pending = 1'b1;
    sources_paused = 1'b0;
  endtask

  task automatic ring_reset_pulse(input int cycles, input real offset_ns);
    #(offset_ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #2.3;
    ring_rst_n = 1'b1;
  endtask

  // run control

  task automatic free_run();
    cand_allow = repeats * cand_total;
    ref_allow = repeats * ref_total;
    org_allow = repeats * org_total;
    sources_enabled = 1'b1;
  endtask

  task automatic wait_results(input int results, input int vectors);
    while (result_next < results || vector_next < vectors) begin
      step();
    end
  endtask

  task automatic wait_all();
    wait_results(result_end, vector_end);
  endtask

  task automatic finish_run();
    wait_core_cycles(20);
    if (resume_pending) begin
      fail("no cu header was taken after the last core reset");
    end
    if (result_next != result_end || vector_next != vector_end) begin
      fail($sformatf("%0d of %0d results and %0d of %0d vectors arrived", result_next, result_end, vector_next, vector_end));
    end
    $display("%0d results and %0d vectors checked in %0d cycles", results_checked, vectors_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    free_run();
    wait_all();
    $display("FIGURE columns %0d", COLUMNS);
    if (passes_after_first == 0) begin
      fail("workload has a single candidate, no rate to measure");
    end else begin
      $display("FIGURE subblock_cycles %0.3f", real'(last_result_cycle - first_result_cycle) / real'(passes_after_first));
    end
  endtask

  task automatic run_latency();
    int first;
    sources_enabled = 1'b1;
    for (int u = 0; u < cus; u++) begin
      if (cu_width[u] != 8 || cu_height[u] != 8) begin
        fail($sformatf("latency cu %0d is %0dx%0d", u, cu_width[u], cu_height[u]));
      end
      first = cand_start(u);
      cand_allow = first + 1;
      ref_allow = ref_start(u + 1);
      org_allow = org_start(u + 1);
      while (cand_next < cand_allow || ref_next < ref_allow || org_next < org_allow) begin
        step();
      end
      for (int k = 0; k < cu_candidates[u]; k++) begin
        wait_results(result_start(u) + k, vector_start(u));
        wait_core_cycles(32);
        latency_pending = 1'b1;
        cand_allow = first + 2 + k;
        while (latency_pending || latency_armed) begin
          step();
        end
      end
    end
    wait_all();
    if (latency_count != result_total) begin
      fail($sformatf("%0d latencies measured for %0d candidates", latency_count, result_total));
    end
    $display("FIGURE latency_8x8_cycles %0d", latency_worst);
  endtask

  task automatic run_backpressure();
    gap_percent = 30;
    gap_longest = 10;
    ready_stretches = 1'b1;
    free_run();
    wait_all();
  endtask

  task automatic wait_for(input string what, input int point);
    if (result_next >= result_end) begin
      fail($sformatf("stream ended before the %s (reset %0d)", what, point));
      finish_run();
    end
    step();
  endtask

  task automatic wait_resumed(input int point);
    while (resume_pending || results_since_resume == 0) begin
      wait_for("next result after a reset", point);
    end
  endtask

  task automatic run_core_reset();
    int u;
    repeat_case(2);
    free_run();

    // mid window fill
    while (!(ref_fired_position > 0 && 2 * ref_fired_position >= ref_start(ref_fired_cu + 1) - ref_start(ref_fired_cu))) begin
      wait_for("middle of a window fill", 1);
    end
    $display("cycle %0d: core reset in the window fill of cu %0d", cycle, ref_fired_cu);
    core_reset_pulse(20, 1'b1);
    wait_resumed(1);

    // mid original fill
    while (!(org_fired_position > 0 && 2 * org_fired_position >= org_start(org_fired_cu + 1) - org_start(org_fired_cu))) begin
      wait_for("middle of an original fill", 2);
    end
    $display("cycle %0d: core reset in the original fill of cu %0d", cycle, org_fired_cu);
    core_reset_pulse(20, 1'b1);
    wait_resumed(2);

    // mid vector read-out, held there by vector_ready
    while (!(vector_fired_position == 0 && cu_subblocks[vector_fired_cu % cus] >= 4)) begin
      wait_for("start of a vector read-out", 3);
    end
    vector_hold = 1'b1;
    wait_core_cycles(3);
    $display("cycle %0d: core reset in the vector read-out of cu %0d", cycle, vector_fired_cu);
    core_reset_pulse(20, 1'b1);
    vector_hold = 1'b0;
    wait_resumed(3);

    // a result beat waiting at its port, with the passes behind it stalled
    result_hold = 1'b1;
    while (!result_waiting) begin
      wait_for("result beat waiting at its port", 4);
    end
    wait_core_cycles(40);
    $display("cycle %0d: core reset with result %0d waiting at its port", cycle, result_next);
    core_reset_pulse(20, 1'b1);
    wait_core_cycles(8);
    result_hold = 1'b0;
    wait_resumed(4);

    // the original of a cu waits at its port while its window is taken, and every source carries on
    forever begin
      u = cu_of_org(org_next);
      if (org_fill_valid === 1'b1 && org_fill_ready === 1'b0 && org_next == org_start(u) && ref_next > ref_start(u) && ref_next < ref_start(u + 1)) begin
        break;
      end
      wait_for("window fill beside a waiting original", 5);
    end
    $display("cycle %0d: core reset in the window fill of cu %0d with its original waiting", cycle, u);
    core_reset_pulse(20, 1'b0);

    wait_all();
    if (resumes != 5) begin
      fail($sformatf("%0d resumes after 5 core resets", resumes));
    end
  endtask

  // header and fills of cu u, then its candidates once an idle unit has both fills
  task automatic offer_cu(input int u);
    cand_allow = cand_start(u) + 1;
    ref_allow = ref_start(u + 1);
    org_allow = org_start(u + 1);
    while (cand_next < cand_allow || ref_next < ref_allow || org_next < org_allow) begin
      step();
    end
    wait_core_cycles(32);
    cand_allow = cand_start(u + 1);
    while (cand_next < cand_allow) begin
      step();
    end
  endtask

  // the shortest core reset, one cycle, at each of the first cycles after an idle unit takes a candidate, so that one lands on
  // every step of a pass start; each cu so cut is the first after a reset, and so is the next, which has the same pass tags and
  // runs to its end; the sources are idle at each reset and wait for the fifth edge after it, because a port may take a beat
  // before so short a reset has acted
  task automatic short_reset();
    core_reset_pulse(1, 1'b0);
    repeat (RELEASE_EDGES) @(posedge clk);
  endtask

  task automatic run_reset_sweep();
    int u;
    repeat_case(SWEEP_RESETS * 2 / cus + 1);
    sources_enabled = 1'b1;
    u = 0;
    for (int offset = 0; offset < SWEEP_RESETS; offset++) begin
      short_reset();
      offer_cu(u);
      wait_core_cycles(offset);
      short_reset();
      offer_cu(u + 1);
      wait_results(result_start(u + 2), vector_start(u + 2));
      u = u + 2;
    end
    free_run();
    wait_all();
    if (resumes != 2 * SWEEP_RESETS) begin
      fail($sformatf("%0d resumes after %0d core resets", resumes, 2 * SWEEP_RESETS));
    end
  endtask

  // the read-out of a 64x64 cu holds both areas of one vector memory, and the next 64x64 cu needs a whole memory again
  task automatic run_readout_reset();
    repeat_case(2);
    free_run();
    while (!(vector_fired_position == 0 && cu_subblocks[vector_fired_cu % cus] == 256)) begin
      wait_for("start of a 64x64 vector read-out", 1);
    end
    vector_hold = 1'b1;
    wait_core_cycles(3);
    $display("cycle %0d: core reset in the vector read-out of cu %0d", cycle, vector_fired_cu);
    core_reset_pulse(20, 1'b1);
    vector_hold = 1'b0;

    // the read-out of a 64x8 cu held while the 64x64 cu after it runs, whose second pass then finds no whole vector memory
    // free and fills the vector queue
    while (!(vector_fired_position == 0 && cu_width[vector_fired_cu % cus] == 64 && cu_height[vector_fired_cu % cus] == 8)) begin
      wait_for("start of a 64x8 vector read-out", 1);
    end
    vector_hold = 1'b1;
    wait_core_cycles(3500);
    vector_hold = 1'b0;
    wait_all();
    if (resumes != 1) begin
      fail($sformatf("%0d resumes after 1 core reset", resumes));
    end
  endtask

  task automatic repeat_case(input int times);
    repeats = times;
    result_end = repeats * result_total;
    vector_end = repeats * vector_total;
  endtask

  // a further case on the idle unit, every source and expected stream from its start
  task automatic next_case(input string name);
    sources_enabled = 1'b0;
    wait_core_cycles(8);
    case_name = name;
    load_case();
    index_case();
    repeat_case(1);
    cand_next = 0;
    ref_next = 0;
    org_next = 0;
    cand_allow = 0;
    ref_allow = 0;
    org_allow = 0;
    cand_gap = 0;
    ref_gap = 0;
    org_gap = 0;
    result_next = 0;
    vector_next = 0;
    vector_fired_cu = -1;
    $display("cycle %0d: case %s from its start", cycle, case_name);
  endtask

  // The read-out of the 64x8 cu is slowed from its first beat to one beat in TRICKLE_PERIODS subblock periods while the 64x64
  // cu after it runs, so that it lasts into the second pass of that cu. The second pass, the one read out, fills the vector
  // queue, so the eighth entry's load shows, and once its writes reach the words of the slow read-out they must wait for
  // each word to be read, so a write that replaces a word before it is read shows in the 64x8 cu's vectors. The stall count
  // read on the ring confirms that issue stopped for the queue.
  task automatic run_full_queue();
    logic [31:0] stalls_before;
    logic [31:0] stalls_held;
    longint slow_start;
    if (errors > 0) begin
      return;
    end
    next_case("queue");
    gap_percent = 0;
    free_run();
    while (!(vector_fired_position == 0 && vector_fired_cu == 0)) begin
      wait_for("start of the 64x8 vector read-out", 1);
    end
    vector_hold = 1'b1;
    slow_start = cycle;
    read_count(REG_STALLS, stalls_before);
    for (int beat = 1; beat < cu_subblocks[0]; beat++) begin
      wait_core_cycles(TRICKLE_PERIODS * SUBBLOCK_CYCLES - 1);
      vector_hold = 1'b0;
      wait_core_cycles(1);
      vector_hold = 1'b1;
    end
    read_count(REG_STALLS, stalls_held);
    vector_hold = 1'b0;
    $display("cycle %0d: %0d stall cycles in a vector read-out of one beat in %0d cycles, for %0d cycles", cycle, stalls_held - stalls_before, TRICKLE_PERIODS * SUBBLOCK_CYCLES, cycle - slow_start);
    if (stalls_held - stalls_before < 32'd500) begin
      fail($sformatf("%0d stall cycles in the slow read-out, so the 64x64 cu did not fill the vector queue", stalls_held - stalls_before));
    end
    wait_all();
  endtask

  // every cu of the hold case to its end, with the last result of each cu held until all its vectors are taken
  task automatic play_result_hold();
    gap_percent = 0;
    ready_stretches = 1'b0;
    result_hold = 1'b0;
    vector_hold = 1'b0;
    hold_last_result = 1'b1;
    free_run();
    wait_all();
    hold_last_result = 1'b0;
    $display("cycle %0d: the longest hold of a last result for its cu's vectors was %0d cycles", cycle, hold_longest);
  endtask

  task automatic run_result_hold();
    if (errors > 0) begin
      return;
    end
    next_case("hold");
    play_result_hold();
  endtask

  // Each part of the reuse case is a 64x64 cu and the cus behind it, one candidate each. The 64x64 cu's header and fills
  // go first and its candidate once they are in; every later beat is offered as soon as the port takes the one before, and
  // each window fits within the passes before it. Each result must then follow the one before by exactly its own passes,
  // and the stall count must not grow.
  task automatic play_area_reuse();
    int first;
    int next;
    int part_total;
    int u;
    longint spacing;
    longint passes;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    part_total = 0;
    for (int part = 0; part < REUSE_PARTS; part++) begin
      part_total = part_total + REUSE_PART_CUS[part];
    end
    if (part_total != cus) begin
      fail($sformatf("the reuse parts hold %0d cus and the case %0d", part_total, cus));
      return;
    end
    gap_percent = 0;
    ready_stretches = 1'b0;
    result_hold = 1'b0;
    vector_hold = 1'b0;
    sources_enabled = 1'b1;
    wait_ring_cycles(40);
    read_count(REG_STALLS, stalls_before);
    first = 0;
    for (int part = 0; part < REUSE_PARTS; part++) begin
      next = first + REUSE_PART_CUS[part];
      cand_allow = cand_start(first) + 1;
      ref_allow = ref_start(first + 1);
      org_allow = org_start(first + 1);
      while (cand_next < cand_allow || ref_next < ref_allow || org_next < org_allow) begin
        step();
      end
      wait_core_cycles(32);
      cand_allow = cand_start(next);
      ref_allow = ref_start(next);
      org_allow = org_start(next);
      wait_results(result_start(next), vector_start(next));
      wait_ring_cycles(40);
      read_count(REG_STALLS, stalls_after);

      for (int r = result_start(first + 1); r < result_start(next); r++) begin
        u = cu_of_result(r);
        spacing = result_valid_cycle[r % RESULT_DEPTH] - result_valid_cycle[(r - 1) % RESULT_DEPTH];
        passes = 3 * cu_subblocks[u % cus] * SUBBLOCK_CYCLES;
        $display("cycle %0d: result of cu %0d (%0dx%0d) %0d cycles after the one before, its passes take %0d", cycle, u, cu_width[u % cus], cu_height[u % cus], spacing, passes);
        if (spacing != passes) begin
          fail($sformatf("result of cu %0d came %0d cycles after the one before, where its passes take %0d", u, spacing, passes));
        end
      end
      $display("cycle %0d: stall count %0d before cu %0d and %0d after cu %0d", cycle, stalls_before, first, stalls_after, next - 1);
      if (stalls_after != stalls_before) begin
        fail($sformatf("%0d stall cycles from cu %0d to cu %0d, with every fill in time and both readies high", stalls_after - stalls_before, first, next - 1));
      end
      stalls_before = stalls_after;
      first = next;
    end
  endtask

  task automatic run_area_reuse();
    if (errors > 0) begin
      return;
    end
    next_case("reuse");
    play_area_reuse();
  endtask

  // The late case's 16x8 cu is read out first, with the port held from its first beat. Two beats taken while the 16x16 cu's
  // third pass waits for an area let that pass into the area under read-out, where its writes wait behind the held read.
  // The port opens again only once the 16x16 cu's result has been presented, so its read-out follows the 8x8 cu's short one
  // while the pass's last vectors may still wait in the vector queue.
  task automatic play_late_vectors();
    longint small_result;
    longint open_cycle;
    int taken;
    if (cus != 3 || cu_subblocks[0] != 8 || cu_subblocks[1] != 4 || cu_subblocks[2] != 16) begin
      fail($sformatf("the late case holds %0d cus, where it should hold three of 8, 4 and 16 subblocks", cus));
      return;
    end
    gap_percent = 0;
    ready_stretches = 1'b0;
    result_hold = 1'b0;
    vector_hold = 1'b1;
    sources_enabled = 1'b1;

    // first cu's header and fills, then every beat as the ports take them
    cand_allow = cand_start(0) + 1;
    ref_allow = ref_start(1);
    org_allow = org_start(1);
    while (cand_next < cand_allow || ref_next < ref_allow || org_next < org_allow) begin
      step();
    end
    wait_core_cycles(32);
    free_run();

    // two beats of the held read-out
    wait_results(result_start(2), 0);
    small_result = result_valid_cycle[(result_start(2) - 1) % RESULT_DEPTH];
    open_cycle = small_result + 2 * cu_subblocks[2] * SUBBLOCK_CYCLES - LATE_OPEN_LEAD;
    while (cycle < open_cycle) begin
      step();
    end
    taken = vectors_checked;
    vector_hold = 1'b0;
    wait_core_cycles(LATE_OPEN_BEATS);
    vector_hold = 1'b1;
    step();
    taken = vectors_checked - taken;
    $display("cycle %0d: %0d beats of cu 0 taken %0d cycles after the result of cu 1", cycle, taken, open_cycle - small_result);
    if (taken != LATE_OPEN_BEATS || vector_next != vector_start(0) + LATE_OPEN_BEATS) begin
      fail($sformatf("%0d vector beats taken in %0d cycles of vector_ready, where the 16x8 cu's read-out should give %0d", taken, LATE_OPEN_BEATS, LATE_OPEN_BEATS));
    end

    // the port held until the 16x16 cu's result has been presented
    wait_results(result_end, 0);
    wait_core_cycles(LATE_RESULT_CYCLES);
    $display("cycle %0d: vector port opened with %0d of %0d vectors taken", cycle, vector_next, vector_end);
    vector_hold = 1'b0;
    wait_all();
  endtask

  task automatic run_late_vectors();
    if (errors > 0) begin
      return;
    end
    next_case("late");
    play_late_vectors();
  endtask

  // Each one-cycle reset of the sweep cuts the 64x8 cu at another step of its first pass's start, one of them in the cycle
  // in which that pass takes a vector area. The reset frees every area, so the 64x64 cu after it has both vector memories,
  // one for its best pass and one for the pass under test, and its result must follow its candidate by its passes alone.
  task automatic play_reset_areas();
    int u;
    int resumes_before;
    longint taken;
    longint passes;
    longint deadline;
    longint latency;
    if (cus != 2 || cu_subblocks[0] > 128 || cu_subblocks[1] != 256 || cu_candidates[1] != 1) begin
      fail($sformatf("the queue case holds %0d cus, where it should hold a cu of at most 128 subblocks and a one-candidate 64x64 cu", cus));
      return;
    end
    gap_percent = 0;
    ready_stretches = 1'b0;
    result_hold = 1'b0;
    vector_hold = 1'b0;
    repeat_case(AREA_SWEEP_RESETS);
    resume_cu = -1;
    resumes_before = resumes;
    passes = 3 * cu_subblocks[1] * SUBBLOCK_CYCLES;
    sources_enabled = 1'b1;
    u = 0;
    for (int offset = 0; offset < AREA_SWEEP_RESETS; offset++) begin
      short_reset();
      offer_cu(u);
      wait_core_cycles(offset);
      short_reset();
      offer_cu(u + 1);
      taken = cycle;
      deadline = taken + passes + AREA_RESULT_SLACK;
      while (result_next <= result_start(u + 1) && cycle < deadline) begin
        step();
      end
      if (result_next <= result_start(u + 1)) begin
        fail($sformatf("no result of cu %0d (64x64) within %0d cycles of its candidate after a core reset %0d cycles into cu %0d, where its passes take %0d", u + 1, passes + AREA_RESULT_SLACK, offset, u, passes));
        finish_run();
        return;
      end
      latency = result_valid_cycle[result_start(u + 1) % RESULT_DEPTH] - taken;
      $display("cycle %0d: result of cu %0d (64x64) %0d cycles after its candidate, after a core reset %0d cycles into cu %0d", cycle, u + 1, latency, offset, u);
      wait_results(result_start(u + 2), vector_start(u + 2));
      u = u + 2;
    end
    if (resumes - resumes_before != 2 * AREA_SWEEP_RESETS) begin
      fail($sformatf("%0d resumes after %0d core resets", resumes - resumes_before, 2 * AREA_SWEEP_RESETS));
    end
  endtask

  task automatic run_reset_areas();
    if (errors > 0) begin
      return;
    end
    next_case("queue");
    play_reset_areas();
  endtask

  // window and original fills from one word and four subblocks to the largest, some after beats that the unit drops, with
  // gaps on every input and stretches of stall on both output readies
  task automatic run_fills();
    if (errors > 0) begin
      return;
    end
    next_case("fills");
    gap_percent = 30;
    gap_longest = 10;
    ready_stretches = 1'b1;
    result_hold = 1'b0;
    vector_hold = 1'b0;
    free_run();
    wait_all();
  endtask

  task automatic check_idle_ring();
    logic [15:0] value;
    bit answered;
    logic [31:0] flit;

    settle_ring();

    // every register after reset
    ring_read(REG_VERSION, value);
    ring_read(4'd2, value);
    if (value !== 16'd0) begin
      fail($sformatf("high half of candidates reads %h before any low read", value));
    end
    read_counts();
    expect_counts(0, 0, 0, "after reset");
    expect_stalls(0, 0, "after reset");
    ring_read(REG_COMMAND, value);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("clear pending after reset");
    end
    for (int address = 11; address < 16; address++) begin
      ring_read(address[3:0], value);
    end

    // writes to read-only addresses change nothing
    ring_access(1'b1, REG_CANDIDATES, 16'h5a5a, answered, value);
    ring_access(1'b1, REG_VERSION, 16'hffff, answered, value);
    ring_read(REG_CANDIDATES, value);
    if (value !== 16'd0) begin
      fail($sformatf("candidates read %h after a write to it", value));
    end

    // flits for other nodes and answered flits go round unchanged, back to back
    for (int i = 0; i < 24; i++) begin
      flit = draw(RANDOM_RING);
      if (i % 3 == 0) begin
        flit[31:29] = ring_node_id;
        flit[28] = 1'b1;
      end else if (flit[31:29] == ring_node_id) begin
        flit[31:29] = ring_node_id + 3'd1;
      end
      ring_send(flit);
    end
    ring_stop();

    // requests back to back
    for (int address = 0; address < 16; address++) begin
      ring_send(ring_request(ring_node_id, 1'b0, address[3:0], 16'hffff));
    end
    ring_send(ring_request(ring_node_id, 1'b1, REG_COMMAND, 16'h0000));
    ring_send(ring_request(ring_node_id, 1'b1, REG_STATUS, 16'h0001));
    ring_stop();
    wait_ring_cycles(2);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("clear pending after writes of zero to the command");
    end
  endtask

  task automatic run_ring();
    logic [15:0] value;
    longint hold_start;
    longint stall_lag;

    check_idle_ring();

    // the result port held from the start leaves candidates waiting, which counts stalls past 16 bits
    result_hold = 1'b1;
    free_run();
    wait_core_cycles(10);
    hold_start = cycle;
    wait_core_cycles(30000);
    read_count(REG_STALLS, count_value[3]);
    $display("cycle %0d: %0d stall cycles in %0d cycles of a held result port", cycle, count_value[3], cycle - hold_start);
    if (count_value[3] >= STALL_FLOOR || longint'(count_value[3]) > cycle - hold_start) begin
      fail($sformatf("%0d stall cycles after 30000 cycles of a held result port", count_value[3]));
    end

    // a stall every cycle from here on, so the count passes 16 bits at a cycle known from this read
    stall_lag = cycle - hold_start - longint'(count_value[3]);
    while (cycle - hold_start < STALL_FLOOR + stall_lag + STALL_MARGIN) begin
      step();
    end
    for (int address = 9; address < 16; address = address + 2) begin
      ring_read(address[3:0], value);
    end
    ring_read(REG_STALLS + 4'd1, value);
    if (value !== count_value[3][31:16]) begin
      fail($sformatf("stall high half reads %h, latched %h at the last low read", value, count_value[3][31:16]));
    end
    read_count(REG_STALLS, count_value[3]);
    while (count_value[3] < STALL_FLOOR && cycle - hold_start < STALL_HOLD_LIMIT) begin
      read_count(REG_STALLS, count_value[3]);
    end
    $display("cycle %0d: %0d stall cycles in %0d cycles of a held result port", cycle, count_value[3], cycle - hold_start);
    expect_stalls(STALL_FLOOR, cycle, "result port held");
    result_hold = 1'b0;
    wait_all();

    // counts once the last snapshot has crossed
    wait_ring_cycles(40);
    read_counts();
    expect_counts(result_total, total_subblock_jobs, total_clamped, "after the stream");
    expect_stalls(STALL_FLOOR, cycle, "after the stream");
    for (int i = 0; i < 4; i++) begin
      count_reference[i] = count_value[i];
    end
    read_counts();
    for (int i = 0; i < 4; i++) begin
      if (count_value[i] != count_reference[i]) begin
        fail($sformatf("count %0d moved from %0d to %0d on an idle unit", i, count_reference[i], count_value[i]));
      end
    end

    // clear and its completion
    clear_counts();
    read_counts();
    expect_counts(0, 0, 0, "after a clear");
    expect_stalls(0, 0, "after a clear");
    ring_read(REG_STALLS + 4'd1, value);
    if (value !== 16'd0) begin
      fail($sformatf("stall high half reads %h after a clear", value));
    end
  endtask

  // reads at the third and fourth edges after ring_rst_n rises are dropped, and the read at the fifth is the first taken, then a clear
  task automatic ring_after_reset();
    int first;
    first = ring_answers;
    repeat (RELEASE_EDGES - 3) @(posedge ring_clk);
    ring_send(ring_request(ring_node_id, 1'b0, REG_STATUS, 16'd0));
    ring_send(ring_request(ring_node_id, 1'b0, REG_STATUS, 16'd0));
    ring_send(ring_request(ring_node_id, 1'b0, REG_CANDIDATES, 16'd0));
    ring_send(ring_request(ring_node_id, 1'b1, REG_COMMAND, 16'h0001));
    ring_send(ring_request(ring_node_id, 1'b0, REG_STATUS, 16'd0));
    ring_stop();
    wait_ring_cycles(2);
    if (ring_answers != first + 3) begin
      fail($sformatf("%0d of the 3 flits after a ring reset answered", ring_answers - first));
    end else begin
      if (ring_answer_data[first % 256][15:0] !== 16'd0) begin
        fail($sformatf("candidates read %h in the first ring cycle after a ring reset", ring_answer_data[first % 256][15:0]));
      end
      if (ring_answer_data[(first + 2) % 256][0] !== 1'b1) begin
        fail("status after a clear shows no clear pending");
      end
    end
    wait_clear_done();
  endtask

  task automatic check_counts_bounded(input string where);
    read_counts();
    if (count_value[0] > repeats * result_total || count_value[1] > repeats * total_subblock_jobs || count_value[2] > repeats * total_clamped || longint'(count_value[3]) > cycle) begin
      fail($sformatf("%s: counts %0d %0d %0d %0d beyond the traffic", where, count_value[0], count_value[1], count_value[2], count_value[3]));
    end
  endtask

  // the clear acknowledge stays high until the ring has taken it, at least one ring cycle, and no snapshot leaves meanwhile, so the
  // first snapshot after a clear in a stall has counted that many stall cycles
  task automatic clear_in_stall();
    logic pending;
    logic [15:0] stalls;
    int floor;
    longint last_cycle;
    logic [31:0] last_stalls;
    bit stalling;
    floor = int'(10.0 / period_ns) - 2;
    result_hold = 1'b1;

    // a stall in most cycles between two reads of the count
    read_count(REG_STALLS, last_stalls);
    last_cycle = cycle;
    stalling = 1'b0;
    for (int i = 0; i < 200 && !stalling; i++) begin
      read_count(REG_STALLS, count_value[3]);
      stalling = 4 * longint'(count_value[3] - last_stalls) >= 3 * (cycle - last_cycle);
      last_stalls = count_value[3];
      last_cycle = cycle;
    end
    if (!stalling) begin
      fail("no steady stall with the result port held");
    end
    ring_write(REG_COMMAND, 16'h0001);
    pending = 1'b1;
    for (int i = 0; i < 100 && pending === 1'b1; i++) begin
      read_status(pending);
    end
    ring_read(REG_STALLS, stalls);
    result_hold = 1'b0;
    if (pending !== 1'b0) begin
      fail("clear in a stall still pending after 100 status reads");
    end else if (int'(stalls) < floor) begin
      fail($sformatf("first snapshot after a clear in a stall counts %0d stall cycles, at least %0d expected", stalls, floor));
    end else begin
      $display("cycle %0d: first snapshot after a clear in a stall counts %0d stall cycles", cycle, stalls);
    end
  endtask

  // The first snapshot after a core reset leaves at the 68th rising edge of clk after rst_n rises, and a clear pending then is
  // taken at that edge instead. The first cu is played twice more from a core reset, the second time with a clear written during
  // the reset, and its pass stalls on the withheld window across that edge. The stall count after the clear must be that of the
  // first play less its first snapshot, so the stall of the clear's own cycle counts.
  task automatic run_clear_event();
    int window_cycle;
    int first_limit;
    int start_cu;
    int v;
    int reads;
    logic [15:0] first_stalls;
    logic [31:0] played [2][4];
    window_cycle = 256;

    // the counts can move only at the 5th to the 67th edge after rst_n rises
    first_limit = 63;

    // from zero counts on an idle unit, after whatever the run has played
    start_cu = repeats * cus;
    repeat_case(repeats + 2);
    result_end = result_start(start_cu + cus + 1);
    vector_end = vector_start(start_cu + cus + 1);
    sources_enabled = 1'b1;
    settle_ring();
    clear_counts();
    first_stalls = 16'd0;

    for (int play = 0; play < 2; play++) begin
      // every source waits at the start of the cu
      v = start_cu + play * cus;
      cand_next = cand_start(v);
      ref_next = ref_start(v);
      org_next = org_start(v);
      cand_allow = cand_next;
      ref_allow = ref_next;
      org_allow = org_next;

      // the clear reaches the core after the reset has acted and before its quiet cycles end
      step();
      if (play == 1) begin
        fork
          begin
            wait_core_cycles(4);
            ring_write(REG_COMMAND, 16'h0001);
          end
        join_none
      end
      core_reset_pulse(20, 1'b0);

      // header, candidates and original at once, the window at a fixed cycle
      cand_allow = cand_start(v + 1);
      org_allow = org_start(v + 1);
      if (play == 0) begin
        reads = 0;
        while (first_stalls == 16'd0 && reads < 100) begin
          ring_read(REG_STALLS, first_stalls);
          reads = reads + 1;
        end
        if (reads < 2 || first_stalls == 16'd0 || int'(first_stalls) > first_limit) begin
          fail($sformatf("first snapshot after a core reset counts %0d stall cycles at read %0d, 1 to %0d expected after a zero", first_stalls, reads, first_limit));
        end
        if (core_high_cycles >= window_cycle) begin
          fail($sformatf("first snapshot read only %0d cycles after the reset", core_high_cycles));
        end
      end
      while (core_high_cycles < window_cycle) begin
        step();
      end
      ref_allow = ref_start(v + 1);
      wait_results(result_start(v + 1), vector_start(v + 1));

      if (play == 1) begin
        wait_clear_done();
      end
      wait_ring_cycles(40);
      read_counts();
      expect_counts(result_start(1), jobs_before[result_start(1)], clamped_before[result_start(1)], $sformatf("play %0d", play));
      for (int n = 0; n < 4; n++) begin
        played[play][n] = count_value[n];
      end
    end

    $display("stall cycles: first snapshot %0d and settled %0d without the clear, settled %0d after it", first_stalls, played[0][3], played[1][3]);
    if (played[1][3] != played[0][3] - 32'(first_stalls)) begin
      fail($sformatf("%0d stall cycles after a clear taken with the first snapshot, %0d expected (%0d less the %0d of the snapshot)", played[1][3], played[0][3] - 32'(first_stalls), played[0][3], first_stalls));
    end
  endtask

  task automatic run_ring_reset();
    logic [15:0] value;
    repeat_case(2);
    gap_percent = 10;
    gap_longest = 6;
    free_run();
    wait_core_cycles(400);
    check_counts_bounded("in traffic");

    // in mid traffic, with a burst of reads on the ring
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          ring_send(ring_request(ring_node_id, 1'b0, REG_SUBBLOCKS, 16'd0));
        end
        ring_stop();
      end
      ring_reset_pulse(10, 23.1);
    join
    ring_after_reset();
    check_counts_bounded("after a ring reset in traffic");

    // in the clear handshake
    ring_write(REG_COMMAND, 16'h0001);
    ring_reset_pulse(10, 1.7);
    ring_after_reset();
    check_counts_bounded("after a ring reset in a clear");

    // in a snapshot handshake
    wait_ring_cycles(3);
    ring_reset_pulse(10, 6.1);
    ring_after_reset();
    check_counts_bounded("after a ring reset in a snapshot");

    clear_in_stall();
    check_counts_bounded("after a clear in a stall");

    wait_all();
    wait_ring_cycles(40);
    check_counts_bounded("after the stream");
    clear_counts();
    read_counts();
    expect_counts(0, 0, 0, "after the last clear");
    expect_stalls(0, 0, "after the last clear");
    ring_read(REG_VERSION, value);
  endtask

  task automatic expect_snapshot(input string where);
    bit old;
    bit zero;
    for (int i = 0; i < 4; i++) begin
      old = count_value[i] == count_reference[i];
      zero = count_value[i] == 32'd0;
      if (!old && !zero) begin
        fail($sformatf("%s: count %0d reads %h, neither the old %h nor zero", where, i, count_value[i], count_reference[i]));
      end
    end
  endtask

  task automatic run_core_reset_handshake();
    int split;
    longint clear_cycle;
    logic [15:0] value;
    bit stable_old;
    bit stable_zero;

    // the first cus with the result port held, so that every count is above zero
    split = cus - 3;
    cand_allow = cand_start(split);
    ref_allow = ref_start(split);
    org_allow = org_start(split);
    result_hold = 1'b1;
    sources_enabled = 1'b1;
    wait_core_cycles(HANDSHAKE_HOLD_CYCLES);
    result_hold = 1'b0;
    wait_results(result_start(split), vector_start(split));
    wait_ring_cycles(40);
    read_counts();
    expect_counts(result_start(split), jobs_before[result_start(split)], clamped_before[result_start(split)], "before the core resets");
    for (int i = 0; i < 4; i++) begin
      count_reference[i] = count_value[i];
    end
    if (count_value[3] == 32'd0) begin
      fail($sformatf("no stall cycles after %0d cycles of a held result port", HANDSHAKE_HOLD_CYCLES));
    end

    // short core resets at different phases of the ring clock, counts read while the snapshot may change
    for (int k = 0; k < 6; k++) begin
      @(posedge ring_clk);
      #(0.9 + 1.45 * k);
      core_reset_pulse(7, 1'b0);
      for (int i = 0; i < 6; i++) begin
        read_counts();
        expect_snapshot($sformatf("core reset %0d", k));
      end
      wait_ring_cycles(30);
      read_counts();
      expect_snapshot($sformatf("core reset %0d, settled", k));
      stable_old = 1'b1;
      stable_zero = 1'b1;
      for (int i = 0; i < 4; i++) begin
        stable_old = stable_old && count_value[i] == count_reference[i];
        stable_zero = stable_zero && count_value[i] == 32'd0;
      end
      if (!stable_old && !stable_zero) begin
        fail($sformatf("core reset %0d: settled counts mix the old snapshot and zero", k));
      end
      $display("core reset %0d: counts settle at the %0s snapshot", k, stable_zero ? "zero" : "old");
    end

    // later clear and read
    clear_counts();
    clear_cycle = cycle;
    read_counts();
    expect_counts(0, 0, 0, "after the clear");
    expect_stalls(0, 0, "after the clear");

    // the last cus
    cand_allow = cand_total;
    ref_allow = ref_total;
    org_allow = org_total;
    wait_all();
    wait_ring_cycles(40);
    read_counts();
    expect_counts(result_total - result_start(split), total_subblock_jobs - jobs_before[result_start(split)], total_clamped - clamped_before[result_start(split)], "after the last cus");
    expect_stalls(0, cycle - clear_cycle, "after the last cus");
    ring_read(REG_VERSION, value);
  endtask

  initial begin : run
    real first_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < 6; i++) begin
      random_state[i] = 32'h9e3779b9 ^ (32'h85ebca6b * (i + 1)) ^ seed;
      if (random_state[i] == 32'd0) begin
        random_state[i] = 32'h1;
      end
    end
    case (test_name)
      "workload": case_name = "workload";
      "latency": case_name = "latency";
      "edges": case_name = "edges";
      "sizes": case_name = "sizes";
      "lambda": case_name = "lambda";
      "readout_reset": case_name = "sizes";
      "reset_sweep": case_name = "resets";
      "result_hold": case_name = "hold";
      "area_reuse": case_name = "reuse";
      "late_vectors": case_name = "late";
      "reset_areas": case_name = "queue";
      default: case_name = "stream";
    endcase
    case (test_name)
      "workload": watchdog_ns = 80000.0;
      "latency": watchdog_ns = 20000.0;
      "edges": watchdog_ns = 60000.0;
      "sizes": watchdog_ns = 60000.0;
      "lambda": watchdog_ns = 20000.0;
      "backpressure": watchdog_ns = 60000.0;
      "core_reset": watchdog_ns = 60000.0;
      "ring": watchdog_ns = 100000.0;
      "ring_reset": watchdog_ns = 60000.0;
      "core_reset_handshake": watchdog_ns = 40000.0;
      "readout_reset": watchdog_ns = 60000.0;
      "reset_sweep": watchdog_ns = 30000.0;
      "result_hold": watchdog_ns = 30000.0;
      "area_reuse": watchdog_ns = 60000.0;
      "late_vectors": watchdog_ns = 10000.0;
      "reset_areas": watchdog_ns = 100000.0;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    if ($test$plusargs("fills")) begin
      watchdog_ns = watchdog_ns + 60000.0;
    end
    if ($test$plusargs("result_hold")) begin
      watchdog_ns = watchdog_ns + 30000.0;
    end
    if ($test$plusargs("area_reuse")) begin
      watchdog_ns = watchdog_ns + 60000.0;
    end
    if ($test$plusargs("reset_areas")) begin
      watchdog_ns = watchdog_ns + 100000.0;
    end
    load_case();
    index_case();
    repeat_case(1);
    $display("test %s, case %s, clk %0.4f ns", test_name, case_name, period_ns);

    start_resets();
    result_ready = 1'b1;
    vector_ready = 1'b1;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "edges": begin
        gap_percent = 35;
        gap_longest = 12;
        free_run();
        wait_all();
      end
      "sizes": begin
        gap_percent = 35;
        gap_longest = 12;
        free_run();
        wait_all();
        if ($test$plusargs("full_queue")) begin
          run_full_queue();
        end
      end
      "lambda": begin
        free_run();
        wait_all();
      end
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "ring_reset": run_ring_reset();
      "core_reset_handshake": run_core_reset_handshake();
      "readout_reset": run_readout_reset();
      "reset_sweep": run_reset_sweep();
      "result_hold": play_result_hold();
      "area_reuse": play_area_reuse();
      "late_vectors": play_late_vectors();
      "reset_areas": play_reset_areas();
      default: ;
    endcase
    if ($test$plusargs("clear_event")) begin
      run_clear_event();
    end
    if ($test$plusargs("fills")) begin
      run_fills();
    end
    if ($test$plusargs("result_hold")) begin
      run_result_hold();
    end
    if ($test$plusargs("area_reuse")) begin
      run_area_reuse();
    end
    if ($test$plusargs("late_vectors")) begin
      run_late_vectors();
    end
    if ($test$plusargs("reset_areas")) begin
      run_reset_areas();
    end
    finish_run();
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns: %0d of %0d results, %0d of %0d vectors", watchdog_ns, result_next, result_end, vector_next, vector_end);
    $display("at the watchdog: %0d of %0d candidate beats, %0d of %0d window words, %0d of %0d original beats taken; valid and ready: cand %b%b ref %b%b org %b%b", cand_next, cand_allow, ref_next, ref_allow, org_next, org_allow, cand_valid, cand_ready, ref_fill_valid, ref_fill_ready, org_fill_valid, org_fill_ready);
    $finish;
  end

endmodule
