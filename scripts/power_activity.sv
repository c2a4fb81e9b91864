`timescale 1ns / 1ps

// Bound into the memory models and the clock gates for the workload run. The
// memory's own clock pin is counted, so a clock stopped in the wrapper shows
// as fewer clocked edges.
module power_memory_monitor (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned clocked = 0;
  longint unsigned enabled = 0;
  longint unsigned written = 0;

  always @(posedge clk) begin
    clocked++;
    if (enable === 1'b1) begin
      enabled++;
      if (write === 1'b1) begin
        written++;
      end
    end
  end

  final begin
    $display("POWER memory %m clocked %0d enabled %0d read %0d written %0d", clocked, enabled, enabled - written, written);
  end

endmodule

module power_gate_monitor (
  input logic clk,
  input logic gated_clk
);

  longint unsigned edges = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    edges++;
  end

  always @(posedge gated_clk) begin
    open++;
  end

  final begin
    $display("POWER gate %m edges %0d open %0d", edges, open);
  end

endmodule

module power_run_monitor (
  input logic clk,
  input logic rst_n
);

  longint unsigned cycles = 0;
  longint unsigned reset_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
    end
  end

  final begin
    $display("POWER run %m cycles %0d reset %0d end_ns %0.3f", cycles, reset_cycles, $realtime);
  end

endmodule

bind fakeram_256x128 power_memory_monitor power_monitor (.clk(clk), .enable(ce_in), .write(we_in));
bind fakeram_256x64 power_memory_monitor power_monitor (.clk(clk), .enable(ce_in), .write(we_in));
bind clock_gate power_gate_monitor power_monitor (.clk(clk), .gated_clk(gated_clk));
bind ame power_run_monitor power_monitor (.clk(clk), .rst_n(rst_n));
