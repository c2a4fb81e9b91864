module vector_store
  import ame_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        vec_valid,
  input  logic        vec_first,
  input  logic [7:0]  vec_index,
  input  logic [17:0] vec_mvx,
  input  logic [17:0] vec_mvy,
  input  logic [PASS_TAG_BITS-1:0] vec_tag,
  input  logic [1:0]  vec_cu,
  input  logic [3:0]  vec_cu_tag,
  input  logic [2:0]  vec_size,
  output logic        vec_full,
  output logic        vec_unplaced,

  input  logic        pass_keep,
  input  logic        pass_drop,
  input  logic [PASS_TAG_BITS-1:0] decided_tag,
  input  logic        readout_release,
  input  logic [1:0]  readout_cu,

  output logic        vector_valid,
  input  logic        vector_ready,
  output logic [63:0] vector_data
);

  // a 64x64 cu's first pass can wait ten subblocks for a memory behind a 64x64
  // read-out and the best areas of two 8x8 cus, and its vectors wait here
  localparam int ENTRIES = 12;
  localparam int AREAS = 4;
  localparam int WAITING = 3;
  localparam int OUTPUT_DEPTH = WAITING + 1;
  localparam logic [2:0] WHOLE_MEMORY = 3'd6;

  typedef enum logic [1:0] {
    AREA_FREE,
    AREA_PENDING,
    AREA_BEST,
    AREA_READ
  } area_state_t;

  // vector queue
  logic [3:0]  count;
  logic [3:0]  unplaced_count;
  typedef struct packed {
    logic [7:0]  index;
    logic [17:0] mvx;
    logic [17:0] mvy;
    logic        first;
    logic [PASS_TAG_BITS-1:0] tag;
    logic [1:0]  cu;
    logic [3:0]  cu_tag;
    logic [2:0]  size;
  } vector_t;

  typedef struct packed {
    logic [PASS_TAG_BITS-1:0] tag;
    logic [1:0] cu;
    logic [3:0] cu_tag;
    logic       big;
    logic [7:0] last_index;
  } area_t;

  vector_t incoming_vector;
  vector_t entry [ENTRIES];
  vector_t head_entry;

  assign incoming_vector = '{
    index: vec_index,
    mvx: vec_mvx,
    mvy: vec_mvy,
    first: vec_first,
    tag: vec_tag,
    cu: vec_cu,
    cu_tag: vec_cu_tag,
    size: vec_size
  };

  // entries move toward entry 0 as the head is written, so the head needs no select
  logic               write;
  logic [ENTRIES:0]   tail_at;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic    entry_clk;
    logic    take_incoming;
    vector_t held;

    assign take_incoming = vec_valid && (write ? tail_at[e + 1] : tail_at[e]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write || take_incoming),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (e == ENTRIES - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        held <= incoming_vector;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        held <= take_incoming ? incoming_vector : entry[e + 1];
      end
    end

    assign entry[e] = held;
  end

  assign head_entry = entry[0];

  // area allocation for the pass at the head of the queue
  area_state_t area_state [AREAS];
  area_t       area [AREAS];

  logic        head_valid;
  logic        head_big;
  logic        placed;
  logic        place_wanted;
  logic        place;
  logic [1:0]  place_area;
  logic [AREAS-1:0] area_free;
  logic [AREAS-1:0] area_open;
  logic        vector_moving;
  logic [AREAS-1:0] area_taken;
  logic        write_blocked;
  logic [1:0]  write_area;
  logic        write_big;
  logic [7:0]  write_address;
  logic [7:0]  write_last_index;
  logic        write_done;
  logic [AREAS-1:0] area_written;

  assign head_valid = count != 4'd0;
  assign head_big = head_entry.size == WHOLE_MEMORY;
  assign place_wanted = head_valid && head_entry.first && !placed;

  // an area under read-out is open to a new pass while the vector port takes
  // beats, so that no pass waits on a held read-out for an area that its own cu
  // is about to free; the pass's writes wait for the read-out to pass the words
  // they replace
  for (genvar a = 0; a < AREAS; a++) begin : g_free
    assign area_free[a] = area_state[a] == AREA_FREE;
    assign area_open[a] = area_free[a] || (area_state[a] == AREA_READ && vector_moving);
  end

  // a pass takes a free area before one under read-out, and a small pass takes a
  // free half next to a busy one first, to keep whole memories for large cus
  always_comb begin
    place = 1'b0;
    place_area = 2'd0;
    if (head_big) begin
      for (int m = 1; m >= 0; m--) begin
        if (area_open[2 * m] && area_open[2 * m + 1]) begin
          place = 1'b1;
          place_area = 2'(2 * m);
        end
      end
      for (int m = 1; m >= 0; m--) begin
        if (area_free[2 * m] && area_free[2 * m + 1]) begin
          place_area = 2'(2 * m);
        end
      end
    end else begin
      for (int a = AREAS - 1; a >= 0; a--) begin
        if (area_open[a]) begin
          place = 1'b1;
          place_area = 2'(a);
        end
      end
      for (int a = AREAS - 1; a >= 0; a--) begin
        if (area_free[a]) begin
          place_area = 2'(a);
        end
      end
      for (int a = AREAS - 1; a >= 0; a--) begin
        if (area_free[a] && !area_free[a ^ 1]) begin
          place_area = 2'(a);
        end
      end
    end
    place = place && place_wanted;
  end

  for (genvar a = 0; a < AREAS; a++) begin : g_taken
    assign area_taken[a] = place && (place_area == 2'(a) || (head_big && place_area[1] == 1'(a / 2)));
  end

  assign write = head_valid && (!head_entry.first || placed) && !write_blocked;
  assign write_address = write_big ? head_entry.index : {write_area[0], head_entry.index[6:0]};

  always_ff @(posedge clk) begin
    if (place) begin
      write_area <= place_area;
      write_big <= head_big;
      write_last_index <= 8'((9'd4 << head_entry.size) - 9'd1);
    end
  end

  // a pass can be decided while its last vectors wait behind a held read-out,
  // so a read-out starts only once the pass it reads has written its last one
  assign write_done = write && head_entry.index == write_last_index;

  always_ff @(posedge clk) begin
    for (int a = 0; a < AREAS; a++) begin
      if (reset || area_taken[a]) begin
        area_written[a] <= 1'b0;
      end else if (write_done && (write_big ? write_area[1] == 1'(a / 2) : write_area == 2'(a))) begin
        area_written[a] <= 1'b1;
      end
    end
  end

  for (genvar a = 0; a < AREAS; a++) begin : g_area
    logic  area_clk;
    area_t held;

    clock_gate u_area_gate (
      .clk         (clk),
      .enable      (area_taken[a]),
      .test_enable (scan_en),
      .gated_clk   (area_clk)
    );

    always_ff @(posedge area_clk) begin
      held <= '{
        tag: head_entry.tag,
        cu: head_entry.cu,
        cu_tag: head_entry.cu_tag,
        big: head_big,
        last_index: 8'((9'd4 << head_entry.size) - 9'd1)
      };
    end

    assign area[a] = held;
  end

  // queue occupancy
  logic [3:0] count_next;

  assign count_next = count + 4'(vec_valid) - 4'(write);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
      tail_at <= (ENTRIES + 1)'(1);
      unplaced_count <= 4'd0;
      placed <= 1'b0;
      vec_full <= 1'b0;
    end else begin
      count <= count_next;
      // the fill level, one-hot, so that the entry loads need no compare
      if (vec_valid && !write) begin
        tail_at <= tail_at << 1;
      end else if (write && !vec_valid) begin
        tail_at <= tail_at >> 1;
      end
      unplaced_count <= unplaced_count + 4'(vec_valid && vec_first) - 4'(place);
      placed <= place || (placed && !(write && head_entry.first));
      // no entry is kept spare, because jobs issue at least a subblock apart and
      // each one lands in the cycle after its issue
      vec_full <= count_next >= 4'(ENTRIES);
    end
  end

  assign vec_unplaced = unplaced_count != 4'd0;

  // read-out of one cu after the other, each once its last result is presented
  logic [AREAS-1:0] release_cu;
  logic [1:0]       read_cu;
  logic             reading;
  logic [1:0]       read_area;
  logic             read_big;
  logic [7:0]       read_index;
  logic [7:0]       read_end;
  logic [3:0]       read_tag;
  logic             read_found;
  logic [1:0]       read_found_area;
  logic             read_start;
  logic             read_issue;
  logic             read_done;
  logic [7:0]       read_address;
  logic [7:0]       read_last_address;
  logic             inflight;
  logic             inflight_memory;
  logic [7:0]       inflight_index;
  logic             inflight_last;
  logic [3:0]       inflight_tag;
  logic [2:0]       output_count;

  always_comb begin
    read_found = 1'b0;
    read_found_area = 2'd0;
    for (int a = AREAS - 1; a >= 0; a--) begin
      if (area_state[a] == AREA_BEST && area[a].cu == read_cu && area_written[a]) begin
        read_found = 1'b1;
        read_found_area = 2'(a);
      end
    end
  end

  assign read_start = !reading && release_cu[read_cu] && read_found;
  assign read_issue = reading && (output_count + 3'(inflight)) < 3'(OUTPUT_DEPTH) && !(write && write_area[1] == read_area[1]);
  assign read_done = read_issue && read_index == read_end;
  assign read_address = read_big ? read_index : {read_area[0], read_index[6:0]};

  // the words from the read address to the last one are still to be read, so a
  // write of the pass behind the read-out to one of them waits
  assign write_blocked = reading && write_area[1] == read_area[1]
    && write_address >= read_address && write_address <= read_last_address;

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_area <= read_found_area;
    read_big <= area[read_found_area].big;
    read_end <= area[read_found_area].last_index;
    read_tag <= area[read_found_area].cu_tag;
    read_last_address <= area[read_found_area].big ? area[read_found_area].last_index
      : {read_found_area[0], area[read_found_area].last_index[6:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_cu <= '0;
      read_cu <= 2'd0;
      reading <= 1'b0;
      read_index <= 8'd0;
    end else begin
      for (int c = 0; c < AREAS; c++) begin
        if (readout_release && readout_cu == 2'(c)) begin
          release_cu[c] <= 1'b1;
        end else if (read_start && read_cu == 2'(c)) begin
          release_cu[c] <= 1'b0;
        end
      end
      read_cu <= read_cu + 2'(read_start);
      reading <= read_start || (reading && !read_done);
      read_index <= read_start ? 8'd0 : read_index + 8'(read_issue);
    end
  end

  // area states
  logic [AREAS-1:0] decided;
  logic [1:0]       decided_cu;

  always_comb begin
    decided_cu = 2'd0;
    for (int a = 0; a < AREAS; a++) begin
      decided[a] = area_state[a] == AREA_PENDING && area[a].tag == decided_tag;
      if (decided[a]) begin
        decided_cu = area[a].cu;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < AREAS; a++) begin
      if (reset) begin
        area_state[a] <= AREA_FREE;
      end else if (area_taken[a]) begin
        area_state[a] <= AREA_PENDING;
      end else if (decided[a] && pass_keep) begin
        area_state[a] <= AREA_BEST;
      end else if (decided[a] && pass_drop) begin
        area_state[a] <= AREA_FREE;
      end else if (pass_keep && decided != '0 && area_state[a] == AREA_BEST && area[a].cu == decided_cu) begin
        area_state[a] <= AREA_FREE;
      end else if (read_start && area_state[a] == AREA_BEST && area[a].cu == read_cu) begin
        area_state[a] <= AREA_READ;
      end else if (read_done && area_state[a] == AREA_READ) begin
        area_state[a] <= AREA_FREE;
      end
    end
  end

  // memories, where a write wins over a read-out read
  logic [63:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic write_here;
    logic read_here;

    assign write_here = write && write_area[1] == 1'(m);
    assign read_here = read_issue && read_area[1] == 1'(m);

    sram_256x64 u_memory (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (write_here || read_here),
      .write       (write_here),
      .address     (write_here ? write_address : read_address),
      .write_data  ({28'd0, head_entry.mvy, head_entry.mvx}),
      .read_data   (read_data[m])
    );
  end

  // read data and its beat fields, one cycle behind the read
  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= 1'b0;
    end else begin
      inflight <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      inflight_memory <= read_area[1];
      inflight_index <= read_index;
      inflight_last <= read_done;
      inflight_tag <= read_tag;
    end
  end

  // every beat passes a three-beat queue before the output register, so the port ready only enables that register
  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic                   last;
    logic [7:0]             index;
    logic [VECTOR_BITS-1:0] mvy;
    logic [VECTOR_BITS-1:0] mvx;
  } beat_t;

  beat_t      incoming;
  beat_t      beat;
  beat_t      waiting [WAITING];
  logic       beat_valid;
  logic [1:0] waiting_count;
  logic [1:0] waiting_write;
  logic [1:0] waiting_read;
  logic       refill;
  logic       beat_open;
  logic       beat_clk;
  logic [1:0] count_held;
  logic [1:0] count_drained;

  assign incoming = '{
    tag: inflight_tag,
    last: inflight_last,
    index: inflight_index,
    mvy: read_data[inflight_memory][2 * VECTOR_BITS - 1:VECTOR_BITS],
    mvx: read_data[inflight_memory][VECTOR_BITS - 1:0]
  };

  assign vector_valid = beat_valid;
  assign refill = (!beat_valid || vector_ready) && waiting_count != 2'd0;
  assign output_count = 3'(beat_valid) + 3'(waiting_count);

  // the deep pipeline opens the gate for any waiting beat and holds the
  // register while the port stalls, which keeps vector_ready off the gate
  assign beat_open = DEEP_PIPELINE ? waiting_count != 2'd0 : refill;

  // counts with the output register held and with it refilled, so that the
  // deep pipeline takes vector_ready only in the last select
  assign count_held = waiting_count + 2'(inflight);
  assign count_drained = count_held - 2'(waiting_count != 2'd0);

  for (genvar i = 0; i < WAITING; i++) begin : g_waiting
    logic  waiting_clk;
    beat_t held;

    clock_gate u_waiting_gate (
      .clk         (clk),
      .enable      (inflight && waiting_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      held <= incoming;
    end

    assign waiting[i] = held;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_open),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // the read pointer counts 0 to 2, and code 3 reads entry 2 so that every read is defined
  always_ff @(posedge beat_clk) begin
    if (!DEEP_PIPELINE || refill) begin
      case (waiting_read)
        2'd0: beat <= waiting[0];
        2'd1: beat <= waiting[1];
        default: beat <= waiting[2];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_moving <= 1'b0;
    end else begin
      vector_moving <= beat_valid && vector_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      waiting_count <= 2'd0;
      waiting_write <= 2'd0;
      waiting_read <= 2'd0;
    end else begin
      if (!beat_valid || vector_ready) begin
        beat_valid <= waiting_count != 2'd0;
      end
      if (DEEP_PIPELINE) begin
        waiting_count <= (beat_valid && !vector_ready) ? count_held : count_drained;
      end else begin
        waiting_count <= waiting_count + 2'(inflight) - 2'(refill);
      end
      waiting_write <= !inflight ? waiting_write : (waiting_write == 2'(WAITING - 1)) ? 2'd0 : waiting_write + 2'd1;
      waiting_read <= !refill ? waiting_read : (waiting_read == 2'(WAITING - 1)) ? 2'd0 : waiting_read + 2'd1;
    end
  end

  always_comb begin
    vector_data = '0;
    vector_data[VEC_MVX_LSB +: VECTOR_BITS] = beat.mvx;
    vector_data[VEC_MVY_LSB +: VECTOR_BITS] = beat.mvy;
    vector_data[VEC_INDEX_LSB +: 8] = beat.index;
    vector_data[VEC_LAST] = beat.last;
    vector_data[VEC_TAG_LSB +: TAG_BITS] = beat.tag;
  end

endmodule
