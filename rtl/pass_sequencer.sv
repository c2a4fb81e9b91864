module pass_sequencer
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic         beat_header,
  input  logic [1:0]   header_log2w,
  input  logic [1:0]   header_log2h,
  input  logic [2:0]   header_groups,
  input  logic [6:0]   header_rows,
  input  logic [6:0]   header_cu_x,
  input  logic [6:0]   header_cu_y,
  input  logic [15:0]  header_lambda,
  input  logic [107:0] header_predictors,
  input  logic [3:0]   header_tag,
  input  logic [107:0] cand_vectors,
  input  logic         cand_six,
  input  logic         cand_last,
  input  logic [15:0]  cand_id,

  output logic         estimate_valid,
  output logic [107:0] estimate_vectors,
  output logic         estimate_six,
  output logic [107:0] estimate_predictors,
  input  logic         rounded_valid,
  // the 1/16 vectors are the candidate's own, taken a cycle before rounding so that the first pass starts at once
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [323:0] rounded,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bits_valid,
  input  logic [23:0]  bits,

  output logic         subblock_start,
  output logic [107:0] subblock_cp,
  output logic         subblock_six,
  output logic [1:0]   subblock_log2w,
  output logic [1:0]   subblock_log2h,
  input  logic         subblock_valid,
  input  logic [17:0]  subblock_mvx,
  input  logic [17:0]  subblock_mvy,
  input  logic [7:0]   subblock_index,
  input  logic         subblock_last,
  output logic         subblock_next,

  output logic         ref_arm,
  output logic         ref_arm_window,
  output logic [3:0]   ref_arm_tag,
  output logic [9:0]   ref_arm_words,
  output logic [2:0]   ref_arm_groups,
  input  logic [1:0]   ref_filled,
  output logic         org_arm,
  output logic [3:0]   org_arm_tag,
  output logic [8:0]   org_arm_subblocks,
  output logic [8:0]   org_write_limit,
  output logic [8:0]   org_current_end,
  input  logic [8:0]   org_written,
  input  logic         org_filled,

  output logic         job_valid,
  output logic         job_window,
  output logic [2:0]   job_groups,
  output logic [6:0]   job_rows,
  output logic [14:0]  job_x,
  output logic [14:0]  job_y,
  output logic [3:0]   job_xfrac,
  output logic [3:0]   job_yfrac,
  output logic [7:0]   job_org_addr,
  output logic         job_first,
  output logic         job_last,
  output logic [PASS_TAG_BITS-1:0] job_pass,
  output logic [17:0]  job_mvx,
  output logic [17:0]  job_mvy,
  input  logic [1:0]   window_busy,

  output logic [7:0]   pass_bits,
  output logic [15:0]  pass_lambda,
  output logic [15:0]  pass_id,
  output logic         pass_cand_last,
  output logic         pass_cu_first,
  output logic [3:0]   pass_cu_tag,
  output logic [1:0]   pass_cu_number,
  output logic [2:0]   pass_size,
  input  logic         credit_return,

  input  logic         vec_full,
  input  logic         vec_unplaced,

  output logic         count_subblock,
  output logic         count_stall
);

  localparam int ENTRIES = 3;
  localparam int CREDITS = 4;
  localparam int READ_DELAY = DEEP_PIPELINE ? 15 : 13;

  function automatic logic [1:0] following(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  function automatic logic [8:0] subblock_count(input logic [1:0] log2w, input logic [1:0] log2h);
    return 9'd4 << (3'(log2w) + 3'(log2h));
  endfunction

  // candidate port
  logic ready_q;
  logic expect_header;
  logic header_window;
  logic first_pending;
  logic beat_taken;
  logic header_taken;
  logic candidate_taken;

  assign beat_taken = cand_valid & ready_q;
  assign header_taken = beat_taken & beat_header & expect_header;
  assign candidate_taken = beat_taken & ~beat_header & ~expect_header;
  assign cand_ready = ready_q;

  // In the deep pipeline the intake gates open whenever the port is ready for
  // their kind of beat, so that no port input reaches a clock gate. The CU
  // slots hold without a header, while the other intake registers may load an
  // idle bus, because the tail entry is free and the estimator has its inputs.
  logic header_open;
  logic candidate_open;

  assign header_open = DEEP_PIPELINE ? ready_q & expect_header : header_taken;
  assign candidate_open = DEEP_PIPELINE ? ready_q & ~expect_header : candidate_taken;

  // cu slots, one per window
  typedef struct packed {
    logic [1:0]   log2w;
    logic [1:0]   log2h;
    logic [2:0]   groups;
    logic [6:0]   rows;
    logic [6:0]   y;
    logic [15:0]  lambda;
    logic [3:0]   tag;
    logic [1:0]   number;
    logic [7:0]   base_x;
    logic [8:0]   subblocks;
    logic [2:0]   size;
  } cu_t;

  logic [1:0] cu_active;
  logic [1:0] header_number;
  cu_t        header;
  cu_t        cu [2];

  assign header = '{
    log2w: header_log2w,
    log2h: header_log2h,
    groups: header_groups,
    rows: header_rows,
    y: header_cu_y,
    lambda: header_lambda,
    tag: header_tag,
    number: header_number,
    base_x: {1'b0, header_cu_x} - 8'd2,
    subblocks: subblock_count(header_log2w, header_log2h),
    size: 3'(header_log2w) + 3'(header_log2h)
  };

  for (genvar w = 0; w < 2; w++) begin : g_slot
    logic slot_clk;
    cu_t  slot;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (header_open && header_window == 1'(w)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= (!DEEP_PIPELINE || header_taken) ? header : slot;
    end

    assign cu[w] = slot;
  end

  // candidate queue of the running candidate and two more
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0] tail;
  logic [1:0] count;
  typedef struct packed {
    logic [107:0] vectors;
    logic         six;
    logic         last;
    logic         cu_first;
    logic         window;
    logic [15:0]  id;
  } candidate_t;

  // rounded vectors without the low bits that rounding clears
  typedef struct packed {
    logic [5:0][13:0] integer_pel;
    logic [5:0][15:0] quarter;
  } rounded_t;

  candidate_t intake;
  candidate_t entry [ENTRIES];
  rounded_t   entry_rounded [ENTRIES];
  logic [23:0] entry_bits [ENTRIES];

  logic [1:0] estimate_entry;
  logic [1:0] rounded_entry;
  logic [1:0] bits_entry_pipe [2];

  assign intake = '{
    vectors: cand_vectors,
    six: cand_six,
    last: cand_last,
    cu_first: first_pending,
    window: ~header_window,
    id: cand_id
  };

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       intake_clk;
    logic       rounded_clk;
    logic       bits_clk;
    candidate_t held;
    rounded_t   held_rounded;
    logic [23:0] held_bits;

    clock_gate u_intake_gate (
      .clk         (clk),
      .enable      (candidate_open && tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (intake_clk)
    );

    always_ff @(posedge intake_clk) begin
      held <= intake;
    end

    clock_gate u_rounded_gate (
      .clk         (clk),
      .enable      (rounded_valid && rounded_entry == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (rounded_clk)
    );

    always_ff @(posedge rounded_clk) begin
      for (int k = 0; k < 6; k++) begin
        held_rounded.quarter[k] <= rounded[110 + 18 * k +: 16];
        held_rounded.integer_pel[k] <= rounded[220 + 18 * k +: 14];
      end
    end

    clock_gate u_bits_gate (
      .clk         (clk),
      .enable      (bits_valid && bits_entry_pipe[1] == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (bits_clk)
    );

    always_ff @(posedge bits_clk) begin
      held_bits <= bits;
    end

    assign entry[e] = held;
    assign entry_rounded[e] = held_rounded;
    assign entry_bits[e] = held_bits;
  end

  // rounding and bit estimate of each candidate as it is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= candidate_taken;
    end
  end

  always_ff @(posedge clk) begin
    estimate_entry <= tail;
    rounded_entry <= estimate_entry;
    bits_entry_pipe[0] <= rounded_entry;
    bits_entry_pipe[1] <= bits_entry_pipe[0];
  end

  // the estimator gets its own copy of the candidate, so that no entry select lies before its first stage
  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (candidate_open),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_vectors <= cand_vectors;
    estimate_six <= cand_six;
  end

  // candidates follow their header, so one copy of the predictors serves the estimator
  logic predictors_clk;

  clock_gate u_predictors_gate (
    .clk         (clk),
    .enable      (header_open),
    .test_enable (scan_en),
    .gated_clk   (predictors_clk)
  );

  always_ff @(posedge predictors_clk) begin
    estimate_predictors <= header_predictors;
  end

  // pass loading
  logic loaded;
  logic [1:0] load_entry;
  logic [1:0] load_pass;
  logic [1:0] load_number;
  logic run_first;
  logic load_window;
  logic load_present;
  candidate_t load_candidate;
  rounded_t load_rounded;

  // the entry pointers count 0 to 2, and code 3 reads entry 2 so that every read is defined
  always_comb begin
    case (load_entry)
      2'd0: begin
        load_present = entry_valid[0];
        load_candidate = entry[0];
        load_rounded = entry_rounded[0];
      end
      2'd1: begin
        load_present = entry_valid[1];
        load_candidate = entry[1];
        load_rounded = entry_rounded[1];
      end
      default: begin
        load_present = entry_valid[2];
        load_candidate = entry[2];
        load_rounded = entry_rounded[2];
      end
    endcase
  end

  assign load_window = load_candidate.window;
  assign subblock_start = ~loaded & load_present;
  assign subblock_six = load_candidate.six;
  assign subblock_log2w = cu[load_window].log2w;
  assign subblock_log2h = cu[load_window].log2h;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      case (load_pass)
        2'd0: subblock_cp[18 * k +: 18] = load_candidate.vectors[18 * k +: 18];
        2'd1: subblock_cp[18 * k +: 18] = {load_rounded.quarter[k], 2'b00};
        default: subblock_cp[18 * k +: 18] = {load_rounded.integer_pel[k], 4'b0000};
      endcase
    end
  end

  // pass constants, held from the start of a pass until the next one starts
  typedef struct packed {
    logic [1:0]  entry;
    logic [1:0]  pass;
    logic [1:0]  number;
    logic        window;
    logic        cu_last;
    logic [1:0]  log2w;
    logic [2:0]  groups;
    logic [6:0]  rows;
    logic [7:0]  base_x;
    logic [8:0]  subblocks;
    logic [15:0] lambda;
    logic [15:0] id;
    logic        cand_last;
    logic        cu_first;
    logic [3:0]  cu_tag;
    logic [1:0]  cu_number;
    logic [2:0]  size;
  } run_t;

  run_t run;
  run_t run_next;
  logic run_clk;

  assign run_next = '{
    entry: load_entry,
    pass: load_pass,
    number: load_number,
    window: load_window,
    cu_last: load_pass == 2'd2 && load_candidate.last,
    log2w: cu[load_window].log2w,
    groups: cu[load_window].groups,
    rows: cu[load_window].rows,
    base_x: cu[load_window].base_x,
    subblocks: cu[load_window].subblocks,
    lambda: cu[load_window].lambda,
    id: load_candidate.id,
    cand_last: load_candidate.last,
    cu_first: load_candidate.cu_first,
    cu_tag: cu[load_window].tag,
    cu_number: cu[load_window].number,
    size: cu[load_window].size
  };

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (subblock_start),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run <= run_next;
  end

  // job issue and its stalls
  logic ref_ok;
  logic org_ok;
  logic credit_ok;
  logic vector_ok;
  logic issue_wanted;
  logic issue;
  logic pass_end;
  logic [3:0] timer;
  logic [2:0] credits;
  logic [1:0] ref_done;
  logic [1:0] org_done;
  logic org_live;
  logic org_arm_slot;
  logic org_partial;

  assign ref_ok = ref_done[run.window];
  assign org_ok = org_done[run.window] || org_partial;
  assign credit_ok = !(run_first && run.pass == 2'd0) || credits != 3'd0;
  assign vector_ok = !vec_full && !(subblock_last && vec_unplaced);
  assign issue_wanted = loaded && subblock_valid && timer == 4'd0;
  assign issue = issue_wanted && ref_ok && org_ok && credit_ok && vector_ok;
  assign pass_end = issue && subblock_last;
  assign subblock_next = issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      load_entry <= 2'd0;
      load_pass <= 2'd0;
      load_number <= 2'd0;
      run_first <= 1'b0;
    end else if (subblock_start) begin
      loaded <= 1'b1;
      load_entry <= (load_pass == 2'd2) ? following(load_entry) : load_entry;
      load_pass <= (load_pass == 2'd2) ? 2'd0 : load_pass + 2'd1;
      load_number <= (load_pass == 2'd2) ? load_number + 2'd1 : load_number;
      run_first <= 1'b1;
    end else begin
      loaded <= loaded && !pass_end;
      run_first <= run_first && !issue;
    end
  end

  // a fill in progress is compared a cycle ahead, which the job interval hides
  always_ff @(posedge clk) begin
    if (reset) begin
      org_partial <= 1'b0;
    end else begin
      org_partial <= org_live && org_arm_slot == run.window && subblock_valid && !issue && org_written > {1'b0, subblock_index};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timer <= 4'd0;
    end else if (issue) begin
      timer <= 4'(SUBBLOCK_CYCLES - 1);
    end else if (timer != 4'd0) begin
      timer <= timer - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(issue && run_first && run.pass == 2'd0) + 3'(credit_return);
    end
  end

  // candidate queue occupancy and the port's ready
  logic dequeue;
  logic [1:0] window_free;
  logic expect_header_next;
  logic header_window_next;

  assign dequeue = pass_end && run.pass == 2'd2;
  assign expect_header_next = header_taken ? 1'b0 : (candidate_taken && cand_last) ? 1'b1 : expect_header;
  assign header_window_next = header_window ^ header_taken;

  for (genvar w = 0; w < 2; w++) begin : g_free
    assign window_free[w] = !cu_active[w] && !window_busy[w] && !(job_valid && job_window == 1'(w));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      expect_header <= 1'b1;
      header_window <= 1'b0;
      header_number <= 2'd0;
      first_pending <= 1'b0;
      entry_valid <= '0;
      tail <= 2'd0;
      count <= 2'd0;
    end else begin
      // a dequeue in this cycle is seen one cycle later, which keeps the ready path short
      ready_q <= expect_header_next ? window_free[header_window_next] : (count + 2'(candidate_taken)) < 2'(ENTRIES);
      expect_header <= expect_header_next;
      header_window <= header_window_next;
      header_number <= header_number + 2'(header_taken);
      first_pending <= header_taken || (first_pending && !candidate_taken);
      for (int e = 0; e < ENTRIES; e++) begin
        if (candidate_taken && tail == 2'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (dequeue && run.entry == 2'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      tail <= candidate_taken ? following(tail) : tail;
      count <= count + 2'(candidate_taken) - 2'(dequeue);
    end
  end

  // window and original fills
  logic [1:0] org_pending;
  logic org_allowed;
  logic org_arm_now;
  logic org_arm_window;
  logic org_arm_q;
  logic [1:0] ref_pending;
  logic ref_filling;
  logic ref_arm_now;
  logic ref_arm_next_window;
  logic ref_arm_select;
  logic [6:0] ref_arm_rows;
  logic last_pass_start;
  logic job_reader;

  assign org_arm_now = org_allowed && org_pending != 2'b00;
  assign org_arm_window = !org_pending[0];
  // one window fill is armed at a time, because both share the fill port and arrive in cu order
  assign ref_arm_now = !ref_filling && ref_pending != 2'b00;
  assign ref_arm_next_window = !ref_pending[0];
  assign last_pass_start = job_valid && job_first && job_reader;

  always_ff @(posedge clk) begin
    if (reset) begin
      cu_active <= 2'b00;
      ref_done <= 2'b00;
      org_done <= 2'b00;
      org_pending <= 2'b00;
      ref_pending <= 2'b00;
      ref_filling <= 1'b0;
      ref_arm_select <= 1'b0;
      org_allowed <= 1'b1;
      org_live <= 1'b0;
      org_arm_q <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (header_taken && header_window == 1'(w)) begin
          cu_active[w] <= 1'b1;
          ref_done[w] <= 1'b0;
          org_done[w] <= 1'b0;
          org_pending[w] <= 1'b1;
          ref_pending[w] <= 1'b1;
        end else begin
          if (pass_end && run.cu_last && run.window == 1'(w)) begin
            cu_active[w] <= 1'b0;
          end
          if (ref_filled[w]) begin
            ref_done[w] <= 1'b1;
          end
          if (org_filled && org_live && org_arm_slot == 1'(w)) begin
            org_done[w] <= 1'b1;
          end
          if (org_arm_now && org_arm_window == 1'(w)) begin
            org_pending[w] <= 1'b0;
          end
          if (ref_arm_now && ref_arm_next_window == 1'(w)) begin
            ref_pending[w] <= 1'b0;
          end
        end
      end
      org_allowed <= last_pass_start || (org_allowed && !org_arm_now);
      // the store clears its written count on the arm, so the count is trusted from the cycle after
      org_live <= org_arm_q || (org_live && !org_filled);
      ref_filling <= ref_arm_now || (ref_filling && ref_filled == 2'b00);
      ref_arm_select <= ref_arm_now;
      org_arm_q <= org_arm_now;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_arm_now) begin
      ref_arm_window <= ref_arm_next_window;
      ref_arm_tag <= cu[ref_arm_next_window].tag;
      ref_arm_groups <= cu[ref_arm_next_window].groups;
      ref_arm_rows <= cu[ref_arm_next_window].rows;
    end
    if (ref_arm_select) begin
      ref_arm_words <= 10'(ref_arm_groups * ref_arm_rows);
    end
    if (org_arm_now) begin
      org_arm_slot <= org_arm_window;
      org_arm_tag <= cu[org_arm_window].tag;
      org_arm_subblocks <= cu[org_arm_window].subblocks;
    end
  end

  // the fetch registers the arm again beside its fill registers, so that the
  // words of the fill are set when it acts
  assign ref_arm = ref_arm_select;
  assign org_arm = org_arm_q;

  // reads of the last pass, counted READ_DELAY cycles late so that each read is made
  logic [READ_DELAY-1:0] read_delay;
  logic reader_active;
  logic [8:0] reader_count;
  logic [8:0] reader_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay <= '0;
      reader_active <= 1'b0;
      reader_count <= 9'd0;
    end else begin
      read_delay <= {read_delay[READ_DELAY-2:0], job_valid && job_reader};
      if (last_pass_start) begin
        reader_active <= 1'b1;
        reader_count <= 9'd0;
      end else if (read_delay[READ_DELAY-1] && reader_active) begin
        reader_active <= reader_count + 9'd1 != reader_end;
        reader_count <= reader_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_pass_start) begin
      reader_end <= run.subblocks;
    end
  end

  // registered for the store, which is armed no sooner than two cycles after a reader starts
  always_ff @(posedge clk) begin
    if (reset) begin
      org_write_limit <= 9'd256;
      org_current_end <= 9'd256;
    end else begin
      org_write_limit <= reader_active ? reader_count : 9'd256;
      org_current_end <= reader_active ? reader_end : 9'd256;
    end
  end

  // job registers
  logic [3:0] columns_left;
  logic [8:0] origin_x;
  logic [8:0] origin_y;
  logic [14:0] position_x;
  logic [14:0] position_y;

  // subblock origin in the window less the two filter taps, stepped in raster order like the vectors
  always_ff @(posedge clk) begin
    if (subblock_start) begin
      columns_left <= 4'((5'd2 << run_next.log2w) - 5'd1);
      origin_x <= {run_next.base_x[7], run_next.base_x};
      origin_y <= {2'd0, cu[load_window].y} - 9'd2;
    end else if (issue && columns_left == 4'd0) begin
      columns_left <= 4'((5'd2 << run.log2w) - 5'd1);
      origin_x <= {run.base_x[7], run.base_x};
      origin_y <= origin_y + 9'd4;
    end else if (issue) begin
      columns_left <= columns_left - 4'd1;
      origin_x <= origin_x + 9'd4;
    end
  end

  assign position_x = {{6{origin_x[8]}}, origin_x} + {subblock_mvx[17], subblock_mvx[17:4]};
  assign position_y = {{6{origin_y[8]}}, origin_y} + {subblock_mvy[17], subblock_mvy[17:4]};

  logic job_clk;
  logic bits_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_window <= run.window;
    job_groups <= run.groups;
    job_rows <= run.rows;
    job_x <= position_x;
    job_y <= position_y;
    job_xfrac <= subblock_mvx[3:0];
    job_yfrac <= subblock_mvy[3:0];
    job_org_addr <= subblock_index;
    job_first <= run_first;
    job_reader <= run.cu_last;
    job_last <= subblock_last;
    job_pass <= {run.number, run.pass};
    job_mvx <= subblock_mvx;
    job_mvy <= subblock_mvy;
  end

  // the bits are ready three cycles after intake, later than a pass of an idle unit starts
  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (issue && run_first),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  logic [23:0] run_bits;

  always_comb begin
    case (run.entry)
      2'd0: run_bits = entry_bits[0];
      2'd1: run_bits = entry_bits[1];
      default: run_bits = entry_bits[2];
    endcase
  end

  always_ff @(posedge bits_clk) begin
    case (run.pass)
      2'd0: pass_bits <= run_bits[7:0];
      2'd1: pass_bits <= run_bits[15:8];
      default: pass_bits <= run_bits[23:16];
    endcase
  end

  assign pass_lambda = run.lambda;
  assign pass_id = run.id;
  assign pass_cand_last = run.cand_last;
  assign pass_cu_first = run.cu_first;
  assign pass_cu_tag = run.cu_tag;
  assign pass_cu_number = run.cu_number;
  assign pass_size = run.size;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      job_valid <= issue;
      count_stall <= issue_wanted && !issue;
    end
  end

  assign count_subblock = job_valid;

endmodule
