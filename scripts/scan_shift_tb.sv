`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam real PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.37;
  localparam int PATTERN_CYCLES = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int ERROR_LIMIT = 20;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cand_ready;
  wire ref_fill_ready;
  wire org_fill_ready;
  wire result_valid;
  wire [159:0] result_data;
  wire vector_valid;
  wire [63:0] vector_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  ame dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .cand_valid     (1'b0),
    .cand_ready     (cand_ready),
    .cand_data      (160'd0),
    .ref_fill_valid (1'b0),
    .ref_fill_ready (ref_fill_ready),
    .ref_fill_data  (128'd0),
    .org_fill_valid (1'b0),
    .org_fill_ready (org_fill_ready),
    .org_fill_data  (128'd0),
    .result_valid   (result_valid),
    .result_ready   (1'b1),
    .result_data    (result_data),
    .vector_valid   (vector_valid),
    .vector_ready   (1'b1),
    .vector_data    (vector_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (3'd5),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain table: index, flip-flops, inverters, end port
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int shortest = MAX_LENGTH;

  initial begin
    string path;
    string port;
    int file;
    int index;
    int flops;
    int inverters;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN FAIL no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d %s", index, flops, inverters, port) != 4 || index != chain || flops < 1 || flops > MAX_LENGTH) begin
        $error("SCAN FAIL %s has no line for chain %0d", path, chain);
        $finish;
      end
      if (port != $sformatf("scan_out[%0d]", chain)) begin
        $error("SCAN FAIL chain %0d ends at %s after %0d flip-flops", chain, port, flops);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = (flops + inverters) % 2 == 1;
      if (flops > longest) longest = flops;
      if (flops < shortest) shortest = flops;
    end
    $fclose(file);
  end

  // stimulus: 0011 repeated, then a one walking through zeros
  function automatic bit pattern(input int cycle);
    if (cycle < PATTERN_CYCLES) return cycle % 4 >= 2;
    return cycle == PATTERN_CYCLES + longest;
  endfunction

  // clocks
  // Both run at the shift period. ring_clk is offset so that its edges never meet clk's.
  initial forever begin
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // shift
  // Chain i holds the bit of cycle k at its output after its k + L(i)th rising
  // edge, inverted once for each flip-flop and each inverter on the way.
  int errors = 0;
  int compared [CHAINS];

  task automatic shift_domain(input bit ring);
    int total;
    total = PATTERN_CYCLES + 2 * longest + 2;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (ring) @(negedge ring_clk); else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        bit expected;
        if ((chain == RING_CHAIN) != ring) continue;
        sent = cycle - length[chain];
        if (sent >= 0) begin
          expected = pattern(sent) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("SCAN chain %0d: scan_out is %b where %b was due, bit %0d of the pattern after %0d flip-flops", chain, scan_out[chain], expected, sent, length[chain]);
            end
          end
        end
        scan_in[chain] = pattern(cycle);
      end
    end
  endtask

  initial begin
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < PATTERN_CYCLES + longest) begin
        errors++;
        $display("SCAN chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d to %0d flip-flops, every bit of the pattern and the walking one arrived", CHAINS, shortest, longest);
    end else begin
      $error("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
