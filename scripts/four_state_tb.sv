`timescale 1ns / 1ps

module four_state_tb;

  import ame_pkg::*;

  localparam real CLK_PERIOD_NS = 0.8417;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_FIRST_EDGE_NS = 3.37;
  localparam int RESET_CYCLES = 12;
  localparam int RING_RESET_CYCLES = 10;
  localparam int SETTLE_EDGES = 8;
  localparam int BEAT_DEPTH = 4096;
  localparam int ERROR_LIMIT = 10;
  localparam real WATCHDOG_NS = 40000.0;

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
  logic result_ready = 1'b1;
  wire [159:0] result_data;
  wire vector_valid;
  logic vector_ready = 1'b1;
  wire [63:0] vector_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic [2:0] ring_node_id = 3'd5;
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

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // case beats
  logic [159:0] cand_beats [0:BEAT_DEPTH-1];
  logic [127:0] ref_beats [0:BEAT_DEPTH-1];
  logic [127:0] org_beats [0:BEAT_DEPTH-1];
  logic [31:0] counts [0:4];
  int cand_total;
  int ref_total;
  int org_total;
  int result_total;
  int vector_total;

  initial begin
    counts[4] = '1;
    $readmemh("tests/cases/latency/count.hex", counts);
    cand_total = int'(counts[0]);
    ref_total = int'(counts[1]);
    org_total = int'(counts[2]);
    result_total = int'(counts[3]);
    vector_total = int'(counts[4]);
    if (counts[4] === '1 || cand_total > BEAT_DEPTH || ref_total > BEAT_DEPTH || org_total > BEAT_DEPTH) begin
      $error("FOUR-STATE FAIL tests/cases/latency is missing or larger than the bench");
      $finish;
    end
    $readmemh("tests/cases/latency/cand.hex", cand_beats, 0, cand_total - 1);
    $readmemh("tests/cases/latency/ref.hex", ref_beats, 0, ref_total - 1);
    $readmemh("tests/cases/latency/org.hex", org_beats, 0, org_total - 1);
  end

  // checking windows
  // Outputs are judged from the eighth rising edge of a domain's first reset
  // on, and through every later reset.
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;

  task automatic unknown(input string name, input logic [15:0] value);
    errors++;
    $display("FOUR-STATE unknown %s = %h at %0.3f ns", name, value, $realtime);
    if (errors == ERROR_LIMIT) begin
      $error("FOUR-STATE FAIL stopped at %0d unknown control outputs", errors);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (core_judged) begin
      core_checks++;
      if ($isunknown(cand_ready)) unknown("cand_ready", cand_ready);
      if ($isunknown(ref_fill_ready)) unknown("ref_fill_ready", ref_fill_ready);
      if ($isunknown(org_fill_ready)) unknown("org_fill_ready", org_fill_ready);
      if ($isunknown(result_valid)) unknown("result_valid", result_valid);
      if ($isunknown(vector_valid)) unknown("vector_valid", vector_valid);
      if (result_valid === 1'b1 && $isunknown(result_data[129:121])) unknown("result_data[129:121]", result_data[129:121]);
      if (vector_valid === 1'b1 && $isunknown(vector_data[48:44])) unknown("vector_data[48:44]", vector_data[48:44]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data[31:23])) unknown("ring_out_data[31:23]", ring_out_data[31:23]);
    end
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    core_judged = 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    ring_judged = 1'b1;
  end

  // sources
  // Inputs change a quarter period after the rising edge, as in the testbench.
  int cand_index = 0;
  int ref_index = 0;
  int org_index = 0;
  int results = 0;
  int vectors = 0;
  bit sending = 1'b0;

  always @(posedge clk) begin
    if (cand_valid === 1'b1 && cand_ready === 1'b1) cand_index++;
    if (ref_fill_valid === 1'b1 && ref_fill_ready === 1'b1) ref_index++;
    if (org_fill_valid === 1'b1 && org_fill_ready === 1'b1) org_index++;
    if (result_valid === 1'b1 && result_ready === 1'b1) results++;
    if (vector_valid === 1'b1 && vector_ready === 1'b1) vectors++;
    #(CLK_PERIOD_NS / 4.0);
    cand_valid = sending && cand_index < cand_total;
    cand_data = cand_valid ? cand_beats[cand_index] : '0;
    ref_fill_valid = sending && ref_index < ref_total;
    ref_fill_data = ref_fill_valid ? ref_beats[ref_index] : '0;
    org_fill_valid = sending && org_index < org_total;
    org_fill_data = org_fill_valid ? org_beats[org_index] : '0;
  end

  // ring requests: reads of the version, the candidates count and the status, and a clear
  task automatic ring_send(input logic write, input logic [3:0] address);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_in_valid = 1'b1;
    ring_in_data = {ring_node_id, 1'b0, write, address, 7'd0, 16'd1};
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_traffic();
    ring_send(1'b0, 4'd0);
    ring_send(1'b0, 4'd1);
    ring_send(1'b0, 4'd2);
    ring_send(1'b1, 4'd9);
    ring_send(1'b0, 4'd10);
  endtask

  task automatic start_case();
    cand_index = 0;
    ref_index = 0;
    org_index = 0;
    results = 0;
    vectors = 0;
    sending = 1'b1;
  endtask

  task automatic play_case();
    start_case();
    fork
      ring_traffic();
      wait (results == result_total && vectors == vector_total);
    join
    sending = 1'b0;
  endtask

  // resets
  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // sequence: both resets from the all-x start, the latency case with ring
  // traffic, both resets again in traffic, and the case once more
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD_NS / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge ring_clk);
    play_case();

    start_case();
    fork
      ring_send(1'b0, 4'd1);
      begin
        repeat (60) @(posedge clk);
        fork
          core_reset();
          ring_reset();
        join_none
        @(negedge rst_n);
        sending = 1'b0;
        wait fork;
      end
    join
    repeat (8) @(posedge ring_clk);
    play_case();

    if (errors == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("FOUR-STATE PASS %0d core and %0d ring cycles judged, every control output known", core_checks, ring_checks);
    end else begin
      $error("FOUR-STATE FAIL %0d unknown control outputs in %0d core and %0d ring cycles", errors, core_checks, ring_checks);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("FOUR-STATE FAIL watchdog at %0.0f ns: %0d of %0d results and %0d of %0d vectors", WATCHDOG_NS, results, result_total, vectors, vector_total);
    $finish;
  end

endmodule
