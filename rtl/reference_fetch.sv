module reference_fetch
  import ame_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic ref_fill_valid,
  output logic ref_fill_ready,
  input  logic [127:0] ref_fill_data,
  input  logic ref_arm,
  input  logic ref_arm_window,
  input  logic [3:0] ref_arm_tag,
  input  logic [9:0] ref_arm_words,
  input  logic [2:0] ref_arm_groups,
  output logic [1:0] ref_filled,

  input  logic job_valid,
  input  logic job_window,
  input  logic [2:0] job_groups,
  input  logic [6:0] job_rows,
  input  logic signed [14:0] job_x,
  input  logic signed [14:0] job_y,
  input  logic [3:0] job_xfrac,
  input  logic [3:0] job_yfrac,
  output logic job_clamped,
  output logic [1:0] window_busy,
  output logic original_read,

  output logic column_valid,
  output logic column_shared,
  output logic [3:0] column_index,
  output logic [SAMPLE_BITS-1:0] column_samples [COLUMNS][6],
  output logic load_horizontal,
  output logic load_vertical,
  output logic [3:0] phase_x,
  output logic [3:0] phase_y
);

  localparam int ROWS = 9;
  localparam int GROUP = 12;

  // job decode
  logic [6:0] x_last;
  logic x_low;
  logic x_high;
  logic [6:0] x_beyond;
  logic y_low;
  logic y_high;
  logic y_past;
  logic signed [4:0] x_edge;
  logic [2:0] group_first;
  logic [3:0] group_offset;
  logic [6:0] y_first;

  always_comb begin
    case (job_groups)
      3'd2: x_last = 7'd15;
      3'd3: x_last = 7'd27;
      3'd4: x_last = 7'd39;
      3'd5: x_last = 7'd51;
      3'd6: x_last = 7'd63;
      3'd7: x_last = 7'd75;
      default: x_last = 7'd3;
    endcase
  end

  // compares on the low seven bits, since a window is at most 84 samples wide and 127 rows high
  assign x_low = job_x[14];
  assign x_high = !job_x[14] && ((job_x[13:7] != 7'd0) || (job_x[6:0] > x_last));
  assign x_beyond = job_x[6:0] - x_last;
  assign y_low = job_y[14];
  assign y_high = !job_y[14] && ((job_y[13:7] != 7'd0) || ({1'b0, job_y[6:0]} + 8'd8 >= {1'b0, job_rows}));
  assign y_past = (job_y[13:7] != 7'd0) || (job_y[6:0] >= job_rows);

  // the quotient and remainder by 12 of an in-window start come from constant compares, beside the clip
  logic [2:0] group_inside;
  logic [3:0] offset_inside;

  always_comb begin
    group_inside = 3'd0;
    offset_inside = job_x[3:0];
    for (int g = 1; g < 7; g++) begin
      if (job_x[6:0] >= 7'(GROUP * g)) begin
        group_inside = 3'(g);
        offset_inside = 4'(job_x[6:0] - 7'(GROUP * g));
      end
    end
  end

  always_comb begin
    if (x_low) begin
      group_first = 3'd0;
      group_offset = 4'd0;
      x_edge = (job_x < -15'sd8) ? -5'sd8 : job_x[4:0];
    end else if (x_high) begin
      group_first = job_groups - 3'd1;
      group_offset = 4'd3;
      x_edge = ((job_x[13:7] != 7'd0) || (x_beyond > 7'd8)) ? 5'sd8 : 5'(x_beyond);
    end else begin
      group_first = group_inside;
      group_offset = offset_inside;
      x_edge = 5'sd0;
    end
  end

  always_comb begin
    if (y_low)
      y_first = 7'd0;
    else if (y_past)
      y_first = job_rows - 7'd1;
    else
      y_first = job_y[6:0];
  end

  assign job_clamped = x_low || x_high || y_low || y_high;

  // job registers
  logic clk_job;
  logic [2:0] groups;
  logic [6:0] row_last;
  logic [2:0] first_group;
  logic [3:0] first_offset;
  logic signed [4:0] edge_offset;
  logic window;

  clock_gate u_gate_job (
    .clk(clk),
    .enable(job_valid),
    .test_enable(scan_en),
    .gated_clk(clk_job)
  );

  always_ff @(posedge clk_job) begin
    groups <= job_groups;
    row_last <= job_rows - 7'd1;
    first_group <= group_first;
    first_offset <= group_offset;
    edge_offset <= x_edge;
    window <= job_window;
    phase_x <= job_xfrac;
    phase_y <= job_yfrac;
  end

  // row counter
  logic [3:0] rows_left;
  logic reading;
  logic [3:0] read_row;

  assign reading = rows_left != 4'd0;
  assign read_row = 4'(ROWS) - rows_left;

  always_ff @(posedge clk) begin
    if (reset)
      rows_left <= 4'd0;
    else if (job_valid)
      rows_left <= 4'(ROWS);
    else if (reading)
      rows_left <= rows_left - 4'd1;
  end

  logic clk_row;
  logic [6:0] row_y;
  logic signed [14:0] row_next;
  logic [6:0] row_next_clipped;

  always_comb begin
    if (row_next < 0)
      row_next_clipped = 7'd0;
    else if (row_next > $signed({8'd0, row_last}))
      row_next_clipped = row_last;
    else
      row_next_clipped = row_next[6:0];
  end

  clock_gate u_gate_row (
    .clk(clk),
    .enable(job_valid || reading),
    .test_enable(scan_en),
    .gated_clk(clk_row)
  );

  always_ff @(posedge clk_row) begin
    if (job_valid) begin
      row_y <= y_first;
      row_next <= job_y + 15'sd1;
    end else begin
      row_y <= row_next_clipped;
      row_next <= row_next + 15'sd1;
    end
  end

  // row read addresses
  logic [9:0] word_low;
  logic [7:0] address_high;
  logic low_bank;
  logic [7:0] read_address [2];
  logic read_bank [2];

  assign word_low = 10'(row_y * groups) + 10'(first_group);
  assign address_high = 8'((word_low + 10'd1) >> 1);
  assign low_bank = first_group[0] ^ row_y[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_address[b] = (low_bank == b[0]) ? word_low[8:1] : address_high;
      read_bank[b] = reading && ((low_bank == b[0]) || (first_offset > 4'd3));
    end
  end

  // sample selection indices
  logic [4:0] select_next [ROWS];

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic signed [5:0] reach;
      logic [4:0] position;
      reach = 6'(edge_offset) + 6'(i);
      if (reach < 0)
        position = 5'(first_offset);
      else if (reach > 6'sd8)
        position = 5'(first_offset) + 5'd8;
      else
        position = 5'(first_offset) + 5'(reach);
      if (!low_bank)
        select_next[i] = position;
      else if (position >= 5'(GROUP))
        select_next[i] = position - 5'(GROUP);
      else
        select_next[i] = position + 5'(GROUP);
    end
  end

  logic clk_select;
  logic select_valid;
  logic [3:0] select_row;
  logic select_window;
  logic [4:0] select_index [ROWS];

  clock_gate u_gate_select (
    .clk(clk),
    .enable(reading),
    .test_enable(scan_en),
    .gated_clk(clk_select)
  );

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= reading;
  end

  always_ff @(posedge clk_select) begin
    select_row <= read_row;
    select_window <= window;
    select_index <= select_next;
  end

  // fill control
  logic fill_arm;
  logic fill_armed;
  logic fill_synced;
  logic fill_window;
  logic [3:0] fill_tag;
  logic [9:0] fill_word_last;
  logic [2:0] fill_groups;
  logic [9:0] fill_word;
  logic [2:0] fill_group;
  logic fill_row_odd;
  logic fill_accept;
  logic fill_advance;
  logic fill_start;
  logic fill_take;
  logic fill_last;

  // fill beat, taken straight from the port or from the port registers
  logic beat_valid;
  logic [REF_TAG_LSB + TAG_BITS - 1:0] beat;

  if (DEEP_PIPELINE) begin : port_stage
    logic clk_port;
    logic port_ready;
    logic port_last;
    logic ready_kept;
    logic ready_idle;

    // the tag compare and the counters work on the registered beat, so the
    // port ready has to tell the last beat a cycle ahead of them
    assign port_last = (fill_synced || fill_start) ? (fill_word + 10'(fill_advance) == fill_word_last) : (fill_word_last == 10'd0);
    assign ref_fill_ready = port_ready;

    // Ready falls right after a beat that can be the last, so that no beat of
    // the next fill is taken. A one-word fill can only guess before its tag
    // compare, and ready rises again when the guess was wrong.
    assign ready_kept = fill_arm || (port_ready ? !port_last : fill_armed && beat_valid && !(fill_take && fill_last));
    assign ready_idle = port_ready && port_last;

    // the late port valid at the last gate
    always_ff @(posedge clk) begin
      if (reset)
        port_ready <= 1'b0;
      else
        port_ready <= ready_kept || (ready_idle && !ref_fill_valid);
    end

    always_ff @(posedge clk) begin
      if (reset)
        beat_valid <= 1'b0;
      else
        beat_valid <= ref_fill_valid && port_ready;
    end

    clock_gate u_gate_port (
      .clk(clk),
      .enable(port_ready),
      .test_enable(scan_en),
      .gated_clk(clk_port)
    );

    always_ff @(posedge clk_port)
      beat <= ref_fill_data[REF_TAG_LSB + TAG_BITS - 1:0];
  end else begin : port_direct
    assign ref_fill_ready = fill_armed;
    assign beat_valid = ref_fill_valid && ref_fill_ready;
    assign beat = ref_fill_data[REF_TAG_LSB + TAG_BITS - 1:0];
  end

  // the counters step only on beats after the first, so that the tag compare
  // of the first beat drives a few registers instead of all the counters
  assign fill_accept = beat_valid;
  assign fill_advance = fill_accept && fill_synced;
  assign fill_start = fill_accept && !fill_synced && beat[REF_FIRST] && (beat[REF_TAG_LSB +: TAG_BITS] == fill_tag);
  assign fill_take = fill_advance || fill_start;
  assign fill_last = fill_synced ? (fill_word == fill_word_last) : (fill_word_last == 10'd0);

  always_ff @(posedge clk) begin
    if (reset)
      fill_arm <= 1'b0;
    else
      fill_arm <= ref_arm;
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill_armed <= 1'b0;
    else if (fill_arm)
      fill_armed <= 1'b1;
    else if (fill_take && fill_last)
      fill_armed <= 1'b0;
  end

  // the counters start at the second word
  always_ff @(posedge clk) begin
    if (fill_arm) begin
      fill_synced <= 1'b0;
      fill_window <= ref_arm_window;
      fill_tag <= ref_arm_tag;
      fill_word_last <= ref_arm_words - 10'd1;
      fill_groups <= ref_arm_groups;
      fill_word <= 10'd1;
      fill_group <= (ref_arm_groups == 3'd1) ? 3'd0 : 3'd1;
      fill_row_odd <= ref_arm_groups == 3'd1;
    end else if (fill_start) begin
      fill_synced <= 1'b1;
    end else if (fill_advance) begin
      fill_word <= fill_word + 10'd1;
      if (fill_group == fill_groups - 3'd1) begin
        fill_group <= 3'd0;
        fill_row_odd <= !fill_row_odd;
      end else begin
        fill_group <= fill_group + 3'd1;
      end
    end
  end

  // fill write stage
  logic clk_fill;
  logic write_valid;
  logic write_last;
  logic write_window;
  logic write_bank;
  logic [7:0] write_address;
  logic [119:0] write_samples;

  clock_gate u_gate_fill (
    .clk(clk),
    .enable(fill_take),
    .test_enable(scan_en),
    .gated_clk(clk_fill)
  );

  always_ff @(posedge clk_fill) begin
    write_last <= fill_last;
    write_window <= fill_window;
    write_bank <= fill_synced && (fill_group[0] ^ fill_row_odd);
    write_address <= fill_synced ? fill_word[8:1] : 8'd0;
    write_samples <= beat[119:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      ref_filled <= 2'b00;
    end else begin
      write_valid <= fill_take;
      ref_filled[0] <= write_valid && write_last && !write_window;
      ref_filled[1] <= write_valid && write_last && write_window;
    end
  end

  // window memories, A0 A1 B0 B1
  logic [127:0] bank_data [4];

  for (genvar m = 0; m < 4; m++) begin : bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_window == 1'(m / 2)) && (write_bank == 1'(m % 2));
    assign read_here = read_bank[m % 2] && (window == 1'(m / 2));

    sram_256x128 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(write_here || read_here),
      .write(write_here),
      .address(write_here ? write_address : read_address[m % 2]),
      .write_data({8'd0, write_samples}),
      .read_data(bank_data[m])
    );
  end

  // select shifter and edge replication
  // the indices stop at 23, and the unused entries read zero so that every index is defined
  logic [SAMPLE_BITS-1:0] pair [32];
  logic [SAMPLE_BITS-1:0] row_next_samples [ROWS];

  always_comb begin
    pair = '{default: '0};
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < GROUP; s++)
        pair[b * GROUP + s] = bank_data[select_window ? 2 + b : b][s * SAMPLE_BITS +: SAMPLE_BITS];
    for (int i = 0; i < ROWS; i++)
      row_next_samples[i] = pair[select_index[i]];
  end

  logic clk_samples;
  logic row_valid;
  logic [3:0] row_index;
  logic [SAMPLE_BITS-1:0] row_samples [ROWS];

  clock_gate u_gate_samples (
    .clk(clk),
    .enable(select_valid),
    .test_enable(scan_en),
    .gated_clk(clk_samples)
  );

  always_ff @(posedge clk) begin
    if (reset)
      row_valid <= 1'b0;
    else
      row_valid <= select_valid;
  end

  always_ff @(posedge clk_samples) begin
    row_index <= select_row;
    row_samples <= row_next_samples;
  end

  // coefficient loads, row 0 for the horizontal taps and row 6 for the vertical ones
  assign load_horizontal = select_valid && (select_row == 4'd0);
  assign load_vertical = select_valid && (select_row == 4'd6);
  assign original_read = reading && (read_row == 4'(ROWS - 1));

  // window busy flags
  always_ff @(posedge clk) begin
    if (reset) begin
      window_busy <= 2'b00;
    end else begin
      window_busy[0] <= (job_valid && !job_window) || (reading && !window);
      window_busy[1] <= (job_valid && job_window) || (reading && window);
    end
  end

  // column inputs
  if (COLUMNS == 4) begin : direct
    assign column_valid = row_valid;
    assign column_shared = 1'b0;
    assign column_index = row_index;

    always_comb begin
      for (int c = 0; c < COLUMNS; c++)
        for (int k = 0; k < 6; k++)
          column_samples[c][k] = row_samples[c + k];
    end
  end else begin : shared
    // samples 3 to 8 of every row are kept for output column 3, which the three columns filter in three further cycles
    logic clk_shared;
    logic [1:0] batches_left;
    logic batch_active;
    logic [SAMPLE_BITS-1:0] held [ROWS][6];

    assign batch_active = batches_left != 2'd0;

    always_ff @(posedge clk) begin
      if (reset)
        batches_left <= 2'd0;
      else if (row_valid && (row_index == 4'(ROWS - 1)))
        batches_left <= 2'd3;
      else if (batch_active)
        batches_left <= batches_left - 2'd1;
    end

    clock_gate u_gate_shared (
      .clk(clk),
      .enable(row_valid || batch_active),
      .test_enable(scan_en),
      .gated_clk(clk_shared)
    );

    always_ff @(posedge clk_shared) begin
      if (row_valid) begin
        for (int j = 0; j < ROWS - 1; j++)
          held[j] <= held[j + 1];
        for (int k = 0; k < 6; k++)
          held[ROWS - 1][k] <= row_samples[3 + k];
      end else begin
        for (int j = 0; j < ROWS - 3; j++)
          held[j] <= held[j + 3];
      end
    end

    assign column_valid = row_valid || batch_active;
    assign column_shared = batch_active;
    assign column_index = batch_active ? 4'(2'd3 - batches_left) : row_index;

    always_comb begin
      for (int c = 0; c < COLUMNS; c++)
        for (int k = 0; k < 6; k++)
          column_samples[c][k] = batch_active ? held[c][k] : row_samples[c + k];
    end
  end

endmodule
