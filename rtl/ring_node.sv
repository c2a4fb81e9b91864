module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        count_candidate,
  input  logic        count_subblock,
  input  logic        count_clamped,
  input  logic        count_stall
);

  localparam int COUNTS = 4;

  // core side: counts, snapshot sender and clear receiver

  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic        snapshot_acknowledge_core;
  logic        clear_request;
  logic        clear_request_core;
  logic        clear_acknowledge;
  logic        clear_acknowledge_ring;
  logic [31:0] held_count [COUNTS];
  logic        held_mark;

  sync_two_flop snapshot_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_core)
  );

  sync_two_flop clear_request_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_core)
  );

  // the snapshot sender stays quiet for 64 cycles after a core reset, so
  // that the ring sees its request fall even after a reset shorter than a
  // ring cycle
  logic [5:0] quiet_cycles;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_cycles <= 6'd0;
    end else if (quiet) begin
      quiet_cycles <= quiet_cycles + 6'd1;
    end
  end

  assign quiet = quiet_cycles != 6'd63;

  // a clear is taken only between snapshots, and no snapshot leaves while
  // its acknowledge is high, so every marked snapshot reaches the ring after
  // the ring has seen the clear done
  logic sender_idle;
  logic clear_now;
  logic launch;
  logic mark_next;

  always_comb begin
    sender_idle = !quiet && !snapshot_request && !snapshot_acknowledge_core;
    clear_now = sender_idle && clear_request_core && !clear_acknowledge;
    launch = sender_idle && !clear_now && !clear_acknowledge;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end else if (launch) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_core) begin
      snapshot_request <= 1'b0;
    end
  end

  // a core reset counts as a clear for the next snapshot
  always_ff @(posedge clk) begin
    if (reset || clear_now) begin
      mark_next <= 1'b1;
    end else if (launch) begin
      mark_next <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_acknowledge <= 1'b0;
    end else if (clear_now) begin
      clear_acknowledge <= 1'b1;
    end else if (!clear_request_core) begin
      clear_acknowledge <= 1'b0;
    end
  end

  // counts; a count pulse in the cycle of a clear is the first after it
  logic [COUNTS-1:0] count_event;
  logic [31:0]       count [COUNTS];

  assign count_event = {count_stall, count_clamped, count_subblock, count_candidate};

  for (genvar n = 0; n < COUNTS; n++) begin : counter
    logic        count_clock;
    logic [31:0] value;

    clock_gate count_gate (
      .clk         (clk),
      .enable      (count_event[n] || clear_now || reset),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        value <= '0;
      end else if (clear_now) begin
        value <= 32'(count_event[n]);
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[n] = value;
  end

  // held snapshot, never reset, so that a core reset can't change it under
  // a request that the ring still sees
  logic held_clock;

  clock_gate held_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    for (int n = 0; n < COUNTS; n++) begin
      held_count[n] <= count[n];
    end
    held_mark <= mark_next;
  end

  // ring side: snapshot receiver, clear sender, registers and flits

  logic snapshot_request_ring;

  sync_two_flop snapshot_request_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_ring)
  );

  sync_two_flop clear_acknowledge_sync (
    .clk (ring_clk),
    .d   (clear_acknowledge),
    .q   (clear_acknowledge_ring)
  );

  // after a ring reset the node neither takes a snapshot nor raises a clear
  // for three cycles, until its synchronized view of the core's levels is
  // current again; the reset dropped the acknowledge, which the core may
  // already have answered
  logic [1:0] ring_quiet_cycles;
  logic       ring_running;
  logic       capture;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_quiet_cycles <= 2'd0;
    end else if (!ring_running) begin
      ring_quiet_cycles <= ring_quiet_cycles + 2'd1;
    end
  end

  assign ring_running = ring_quiet_cycles == 2'd3;
  assign capture = ring_running && snapshot_request_ring && !snapshot_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_acknowledge <= 1'b0;
    end else if (capture) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_ring) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // snapshot copies, taken only while the synchronized request is high
  logic        copy_clock;
  logic [31:0] copy [COUNTS];

  clock_gate copy_gate (
    .clk         (ring_clk),
    .enable      (capture || ring_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    for (int n = 0; n < COUNTS; n++) begin
      if (ring_reset) begin
        copy[n] <= 32'd0;
      end else begin
        copy[n] <= held_count[n];
      end
    end
  end

  // request decode
  logic        addressed;
  logic        write;
  logic [3:0]  address;
  logic [15:0] write_data;
  logic        command_clear;
  logic        read_low;
  logic [1:0]  read_count;

  always_comb begin
    addressed = ring_in_valid && !ring_in_data[28] && ring_in_data[31:29] == node_id;
    write = ring_in_data[27];
    address = ring_in_data[26:23];
    write_data = ring_in_data[15:0];
    command_clear = addressed && write && address == 4'd9 && write_data[0];
    read_low = addressed && !write && address >= 4'd1 && address <= 4'd7 && address[0];
    read_count = 2'((address - 4'd1) >> 1);
  end

  // clear sender; a write during a clear in progress asks for another
  logic clear_wanted;
  logic clear_done;
  logic clear_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_wanted <= 1'b0;
      clear_request <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (command_clear) begin
        clear_wanted <= 1'b1;
      end else if (ring_running && !clear_request && !clear_acknowledge_ring) begin
        clear_wanted <= 1'b0;
      end
      if (ring_running && clear_wanted && !clear_request && !clear_acknowledge_ring) begin
        clear_request <= 1'b1;
      end else if (clear_acknowledge_ring) begin
        clear_request <= 1'b0;
      end
      if (clear_request && clear_acknowledge_ring) begin
        clear_done <= 1'b1;
      end else if (capture && held_mark) begin
        clear_done <= 1'b0;
      end
    end
  end

  assign clear_pending = clear_wanted || clear_request || clear_done;

  // high halves, latched by each read of the low half
  logic        latch_clock;
  logic [15:0] high_half [COUNTS];

  clock_gate latch_gate (
    .clk         (ring_clk),
    .enable      (read_low || ring_reset),
    .test_enable (scan_en),
    .gated_clk   (latch_clock)
  );

  always_ff @(posedge latch_clock) begin
    for (int n = 0; n < COUNTS; n++) begin
      if (ring_reset) begin
        high_half[n] <= 16'd0;
      end else if (read_low && read_count == 2'(n)) begin
        high_half[n] <= copy[n][31:16];
      end
    end
  end

  // register read and the answer
  logic [15:0] read_data;
  logic [15:0] answer_data;

  always_comb begin
    case (address)
      4'd0: read_data = {8'(ame_pkg::VERSION), 4'd0, 4'(ame_pkg::COLUMNS)};
      4'd1: read_data = copy[0][15:0];
      4'd2: read_data = high_half[0];
      4'd3: read_data = copy[1][15:0];
      4'd4: read_data = high_half[1];
      4'd5: read_data = copy[2][15:0];
      4'd6: read_data = high_half[2];
      4'd7: read_data = copy[3][15:0];
      4'd8: read_data = high_half[3];
      4'd10: read_data = {15'd0, clear_pending};
      default: read_data = 16'd0;
    endcase
    if (write) begin
      answer_data = (address == 4'd9) ? write_data : 16'd0;
    end else begin
      answer_data = read_data;
    end
  end

  // flits leave one ring cycle later; none leave during a ring reset
  logic flit_clock;

  clock_gate flit_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge flit_clock) begin
    if (addressed) begin
      ring_out_data <= {ring_in_data[31:29], 1'b1, ring_in_data[27:16], answer_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
