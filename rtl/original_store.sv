module original_store
  import ame_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic org_fill_valid,
  output logic org_fill_ready,
  input  logic [127:0] org_fill_data,
  input  logic org_arm,
  input  logic [3:0] org_arm_tag,
  input  logic [8:0] org_arm_subblocks,
  input  logic [8:0] org_write_limit,
  input  logic [8:0] org_current_end,
  output logic [8:0] org_written,
  output logic org_filled,

  input  logic job_valid,
  input  logic [7:0] job_org_addr,
  input  logic read_request,
  output logic read_valid,
  output logic [SAMPLE_BITS-1:0] read_samples [4][4]
);

  localparam int LANES = 8;

  // fill control
  logic fill_armed;
  logic fill_synced;
  logic [3:0] fill_tag;
  logic [9:0] fill_beat_last;
  logic [9:0] fill_beat;
  logic fill_accept;
  logic fill_take;
  logic hold_valid;
  logic hold_write;

  assign fill_accept = org_fill_valid && org_fill_ready;

  // held beat
  logic clk_hold;
  logic hold_enable;
  logic hold_last;
  logic hold_bank;
  logic [7:0] hold_address;
  logic [SAMPLE_BITS-1:0] hold_samples [LANES];

  if (DEEP_PIPELINE) begin : port_stage
    logic beat_valid;
    logic beat_first;
    logic [TAG_BITS-1:0] beat_tag;

    // the held beat loads at the port, and the tag compare follows a cycle
    // later, so the port takes at most one beat in three cycles
    assign org_fill_ready = fill_armed && !hold_valid && !beat_valid;
    assign fill_take = beat_valid && (fill_synced || (beat_first && (beat_tag == fill_tag)));
    assign hold_enable = org_fill_ready;

    always_ff @(posedge clk) begin
      if (reset)
        beat_valid <= 1'b0;
      else
        beat_valid <= fill_accept;
    end

    always_ff @(posedge clk_hold) begin
      beat_first <= org_fill_data[ORG_FIRST];
      beat_tag <= org_fill_data[ORG_TAG_LSB +: TAG_BITS];
    end
  end else begin : port_direct
    assign org_fill_ready = fill_armed && !hold_valid;
    assign fill_take = fill_accept && (fill_synced || (org_fill_data[ORG_FIRST] && (org_fill_data[ORG_TAG_LSB +: TAG_BITS] == fill_tag)));
    assign hold_enable = fill_take;
  end

  clock_gate u_gate_hold (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_last <= fill_beat == fill_beat_last;
    hold_bank <= fill_beat[0];
    hold_address <= fill_beat[8:1];
    for (int l = 0; l < LANES; l++)
      hold_samples[l] <= org_fill_data[16 * l +: SAMPLE_BITS];
  end

  // reads of both banks take priority over the held beat
  logic read_now;
  logic [7:0] read_address_now;

  assign hold_write = hold_valid && !read_now && ((9'(hold_address) < org_write_limit) || (9'(hold_address) >= org_current_end));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_armed <= 1'b0;
      hold_valid <= 1'b0;
      org_written <= 9'd0;
      org_filled <= 1'b0;
    end else begin
      org_filled <= hold_write && hold_last;
      if (org_arm) begin
        fill_armed <= 1'b1;
        fill_synced <= 1'b0;
        fill_tag <= org_arm_tag;
        fill_beat_last <= {org_arm_subblocks, 1'b1} - 10'd2;
        fill_beat <= 10'd0;
        org_written <= 9'd0;
      end else begin
        if (fill_take) begin
          fill_synced <= 1'b1;
          fill_beat <= fill_beat + 10'd1;
        end
        if (hold_write) begin
          fill_armed <= !hold_last;
          if (hold_bank)
            org_written <= org_written + 9'd1;
        end
      end
      if (fill_take)
        hold_valid <= 1'b1;
      else if (hold_write)
        hold_valid <= 1'b0;
    end
  end

  // read address of the job
  logic clk_job;
  logic [7:0] read_address;

  clock_gate u_gate_job (
    .clk(clk),
    .enable(job_valid),
    .test_enable(scan_en),
    .gated_clk(clk_job)
  );

  always_ff @(posedge clk_job)
    read_address <= job_org_addr;

  if (DEEP_PIPELINE) begin : read_deep
    // The read is made two cycles after the request, because the columns'
    // added stages deliver the prediction two cycles later. The address is
    // kept, since the next job can load read_address before the delayed read.
    logic clk_request;
    logic [1:0] request_delay;
    logic [7:0] request_address;

    clock_gate u_gate_request (
      .clk(clk),
      .enable(read_request),
      .test_enable(scan_en),
      .gated_clk(clk_request)
    );

    always_ff @(posedge clk) begin
      if (reset)
        request_delay <= 2'b00;
      else
        request_delay <= {request_delay[0], read_request};
    end

    always_ff @(posedge clk_request)
      request_address <= read_address;

    assign read_now = request_delay[1];
    assign read_address_now = request_address;
  end else begin : read_direct
    assign read_now = read_request;
    assign read_address_now = read_address;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_now;
  end

  // bank 0 holds rows 0 and 1 of each subblock, bank 1 rows 2 and 3
  logic [127:0] write_data;

  always_comb begin
    write_data = 128'd0;
    for (int l = 0; l < LANES; l++)
      write_data[16 * l +: SAMPLE_BITS] = hold_samples[l];
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    logic write_here;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_here = hold_write && (hold_bank == 1'(b));

    sram_256x128 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(read_now || write_here),
      .write(write_here),
      .address(read_now ? read_address_now : hold_address),
      .write_data(write_data),
      .read_data(read_data)
    );

    for (genvar l = 0; l < LANES; l++) begin : lane
      assign read_samples[2 * b + l / 4][l % 4] = read_data[16 * l +: SAMPLE_BITS];
    end
  end

endmodule
