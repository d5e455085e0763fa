// Symbol tracking, occasion placement and transform issue for all partitions.
module occ_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,        // stream 0 after the centre stage
  input  logic [35:0] smp_data,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cmd_valid,
  output logic [7:0]  cmd,
  output logic        commit_pending,
  output logic        sync_slip,        // held for several cycles per event
  output logic        cfg_hold          // cfg_cdc passes no configuration write
);

  import prach_pkg::*;
  import top_sched_pkg::*;

  localparam int SYM0_LEN = 2224;
  localparam int SYM_LEN = 2192;
  localparam int ARM_POS = 32;          // antenna-0 samples into the symbol before the occasion
  localparam int ARM_LATEST = 63;       // last sample a held-up decision may take

  // SETTINGS
  logic        enable;
  logic [3:0]  pend_format;
  logic [15:0] pend_cp_len;
  logic [15:0] pend_occ;
  logic [3:0]  cur_format;
  logic [15:0] cur_cp_len;
  logic [15:0] cur_occ;
  logic        has_current;
  logic        apply_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      pend_format <= '0;
      pend_cp_len <= '0;
      pend_occ <= '0;
      cur_format <= '0;
      cur_cp_len <= '0;
      cur_occ <= '0;
      has_current <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (cfg_valid) begin
        case (cfg_addr)
          CFG_FORMAT: pend_format <= cfg_data[3:0];
          CFG_CP_LEN: pend_cp_len <= cfg_data[15:0];
          CFG_OCC: pend_occ <= cfg_data[15:0];
          CFG_CTRL: enable <= cfg_data[0];
          default: ;
        endcase
      end
      if (apply_now) begin
        cur_format <= sel_format;
        cur_cp_len <= sel_cp_len;
        cur_occ <= sel_occ;
        has_current <= 1'b1;
        commit_pending <= 1'b0;
      end
      if (cfg_valid && (cfg_addr == CFG_COMMIT)) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // STREAM 0 PARSE
  // Bad words take the predicted antenna, good words resynchronize the order.
  // The parse is registered, so the sequencer follows the tap a cycle late.
  logic       parity_ok;
  logic [1:0] antenna;
  logic [1:0] antenna_next;
  logic       sample;              // antenna-0 word, registered
  logic       start_bit;           // good antenna-0 word with the symbol-start bit, registered

  assign parity_ok = !(^smp_data);
  assign antenna = parity_ok ? smp_data[SMP_TAG_LSB +: 2] : antenna_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna_next <= '0;
      sample <= 1'b0;
      start_bit <= 1'b0;
    end else begin
      sample <= smp_valid && (antenna == 2'd0);
      start_bit <= smp_valid && (antenna == 2'd0) && parity_ok && smp_data[SMP_SOS_BIT];
      if (smp_valid) begin
        antenna_next <= antenna + 2'd1;
      end
    end
  end

  // SYMBOL TRACKING
  // to_next counts down the samples to the predicted start of the next
  // symbol. The figures that compare the position are registered: antenna-0
  // samples are at least four cycles apart, so they are current at every
  // sample.
  logic         locked;
  logic         seen_start;
  logic [3:0]   symbol;
  logic [11:0]  position;          // antenna-0 samples since the symbol start
  logic [11:0]  to_next;           // symbol length - position
  logic [11:0]  index;
  logic [11:0]  symbol_len;
  logic [11:0]  next_len;          // length of the symbol after this one
  logic         predicted;         // the coming sample starts the next symbol
  logic signed [12:0] offset;      // of the coming sample from the nearest symbol start
  logic         at_arm;            // the coming sample may take the decision
  logic         near_arm;          // the coming sample is the one before
  logic         at_lock;
  logic         at_limit;
  logic         slip_valid;
  logic signed [12:0] slip_offset;
  logic         slip_match;        // a start at the coming sample repeats the last slip
  logic         advance;           // a new symbol starts with this sample
  logic         restart;           // the current symbol restarts with this sample
  logic         slip_event;
  logic         lock_now;
  logic         decided;
  logic         decide_now;
  logic         hold_live;
  logic         decide;            // sample ARM_POS of the symbol
  logic         decide_next;
  logic         decide_late;       // placement

  assign index = position + 12'd1;
  assign symbol_len = (symbol == 4'd0) ? 12'(SYM0_LEN) : 12'(SYM_LEN);
  assign next_len = (symbol == 4'd13) ? 12'(SYM0_LEN) : 12'(SYM_LEN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted <= 1'b0;
      slip_match <= 1'b0;
      offset <= '0;
      at_arm <= 1'b0;
      near_arm <= 1'b0;
      at_lock <= 1'b0;
      at_limit <= 1'b0;
    end else begin
      predicted <= (to_next == 12'd1);
      slip_match <= slip_valid && (slip_offset == offset);
      offset <= (index < (symbol_len >> 1)) ? $signed({1'b0, index}) : 13'sd1 - $signed({1'b0, to_next});
      at_arm <= (index >= 12'(ARM_POS)) && (index <= 12'(ARM_LATEST));
      near_arm <= (index == 12'(ARM_POS - 1));
      at_lock <= (index == 12'(SYM0_LEN));
      at_limit <= (index == 12'hFFF);
    end
  end

  always_comb begin
    advance = 1'b0;
    restart = 1'b0;
    slip_event = 1'b0;
    lock_now = 1'b0;
    if (enable && sample) begin
      if (locked) begin
        if (predicted) begin
          advance = 1'b1;
        end else if (start_bit) begin
          slip_event = 1'b1;
          if (slip_match) begin
            advance = offset[12];
            restart = !offset[12];
          end
        end
      end else begin
        lock_now = start_bit && seen_start && at_lock;
      end
    end
  end

  assign decide_now = enable && sample && locked && !advance && !restart && at_arm && !decided && hold_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      seen_start <= 1'b0;
      symbol <= '0;
      position <= '0;
      to_next <= '0;
      slip_valid <= 1'b0;
      slip_offset <= '0;
      decided <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= 1'b0;
      if (!enable) begin
        locked <= 1'b0;
        seen_start <= 1'b0;
        slip_valid <= 1'b0;
      end else if (sample) begin
        if (locked) begin
          if (advance) begin
            position <= '0;
            to_next <= next_len;
          end else if (restart) begin
            position <= '0;
            to_next <= symbol_len;
          end else begin
            position <= index;
            to_next <= to_next - 12'd1;
          end
          if (advance) begin
            symbol <= (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
            decided <= 1'b0;
          end
          if ((predicted && start_bit) || (slip_event && (advance || restart))) begin
            slip_valid <= 1'b0;
          end else if (slip_event) begin
            slip_valid <= 1'b1;
            slip_offset <= offset;
          end
          if (decide_now) begin
            decide <= 1'b1;
            decided <= 1'b1;
          end
        end else if (start_bit) begin
          seen_start <= 1'b1;
          position <= '0;
          if (lock_now) begin
            locked <= 1'b1;
            symbol <= 4'd1;
            to_next <= 12'(SYM_LEN);
            decided <= 1'b0;
          end
        end else if (seen_start) begin
          position <= index;
          if (at_limit) begin
            seen_start <= 1'b0;
          end
        end
      end
    end
  end

  // SETTINGS HOLD
  // cfg_cdc passes no configuration write while cfg_hold is high, so that each
  // write lands on the same side of an occasion start here and in all eight
  // partitions. A write leaves cfg_cdc 2 cycles before the pending settings
  // here see it and 4 before the partitions' do. The settings here are frozen
  // from the cycle before decide, and the partitions apply theirs 9 cycles
  // after decide, so the hold must be high from 3 cycles before decide to 4
  // after. It is raised at the sample before the decision sample, at least 4
  // cycles ahead. It is dropped if no sample follows within HOLD_WAIT cycles,
  // so that a stalled stream cannot stop the bus, and the decision then waits
  // for the next sample, which raises the hold again.
  localparam int HOLD_WAIT = 63;
  localparam int HOLD_TAIL = 6;         // cycles after the decision sample, one spare

  logic [5:0] hold_count;
  logic [5:0] hold_next;
  logic       hold_arm;
  logic       hold_drop;

  assign hold_live = (hold_count != 6'd0);
  assign hold_arm = enable && sample && locked && !advance && !restart && !decided && (near_arm || at_arm);
  assign hold_drop = enable && sample && locked && (advance || restart) && !decided;

  always_comb begin
    hold_next = hold_live ? hold_count - 6'd1 : 6'd0;
    if (decide_now) begin
      hold_next = 6'(HOLD_TAIL);
    end else if (hold_arm) begin
      hold_next = 6'(HOLD_WAIT);
    end else if (hold_drop) begin
      hold_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      cfg_hold <= 1'b0;
    end else begin
      hold_count <= hold_next;
      cfg_hold <= (hold_next != 6'd0);
    end
  end

  // SLOT COUNTS
  // One counter per slot period keeps slot mod period exact across any change
  // of the period setting.
  logic [15:0][3:0] slot_mod;      // element p counts modulo p + 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_mod <= '0;
    end else if (lock_now) begin
      slot_mod <= '0;
    end else if (locked && sample && advance && (symbol == 4'd13)) begin
      for (int p = 0; p < 16; p++) begin
        slot_mod[p] <= (slot_mod[p] == 4'(p)) ? 4'd0 : slot_mod[p] + 4'd1;
      end
    end
  end

  // FORMAT TABLE
  // The chosen settings and their decode are registered, so the placement
  // starts from flops. They follow the settings a cycle late and hold still
  // from decide to the placement, so the placement and an applied occasion
  // see the same values that the symbol and slot checks saw.
  logic        sel_commit;
  logic [3:0]  sel_format;
  logic [15:0] sel_cp_len;
  logic [15:0] sel_occ;
  logic        sel_valid;
  logic signed [17:0] sel_chain;  // CP - P, where the chain starts in the window
  logic [3:0]  pick_format;
  logic [15:0] pick_cp_len;
  logic        fmt_known;
  logic        fmt_long;
  logic [3:0]  fmt_reps;
  logic [15:0] fmt_rep_len;
  logic [17:0] fmt_all_reps;
  logic [8:0]  fmt_tail;
  logic [3:0]  fmt_spacing;       // symbols per occasion, short formats
  logic        known;
  logic        long;
  logic [3:0]  reps;
  logic [15:0] rep_length;
  logic [17:0] all_reps;
  logic [8:0]  tail;
  logic [3:0]  spacing;

  assign pick_format = commit_pending ? pend_format : cur_format;
  assign pick_cp_len = commit_pending ? pend_cp_len : cur_cp_len;

  always_comb begin
    known = 1'b1;
    long = 1'b0;
    reps = 4'd1;
    rep_length = 16'd2048;
    tail = 9'd64;
    spacing = 4'd2;
    all_reps = 18'd2048;
    case (pick_format)
      FMT_0: begin long = 1'b1; reps = 4'd1; rep_length = 16'd49152; all_reps = 18'd49152; tail = 9'd256; end
      FMT_1: begin long = 1'b1; reps = 4'd2; rep_length = 16'd49152; all_reps = 18'd98304; tail = 9'd256; end
      FMT_2: begin long = 1'b1; reps = 4'd4; rep_length = 16'd49152; all_reps = 18'd196608; tail = 9'd256; end
      FMT_3: begin long = 1'b1; reps = 4'd4; rep_length = 16'd12288; all_reps = 18'd49152; end
      FMT_A1: begin reps = 4'd2; spacing = 4'd2; all_reps = 18'd4096; end
      FMT_A2: begin reps = 4'd4; spacing = 4'd4; all_reps = 18'd8192; end
      FMT_A3: begin reps = 4'd6; spacing = 4'd6; all_reps = 18'd12288; end
      FMT_B1: begin reps = 4'd2; spacing = 4'd2; all_reps = 18'd4096; end
      FMT_B4: begin reps = 4'd12; spacing = 4'd12; all_reps = 18'd24576; end
      FMT_C0: begin reps = 4'd1; spacing = 4'd2; all_reps = 18'd2048; end
      FMT_C2: begin reps = 4'd4; spacing = 4'd6; all_reps = 18'd8192; end
      default: known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_commit <= 1'b0;
      sel_format <= '0;
      sel_cp_len <= '0;
      sel_occ <= '0;
      sel_valid <= 1'b0;
      sel_chain <= '0;
      fmt_known <= 1'b0;
      fmt_long <= 1'b0;
      fmt_reps <= '0;
      fmt_rep_len <= '0;
      fmt_all_reps <= '0;
      fmt_tail <= '0;
      fmt_spacing <= '0;
    end else if (!decide && !decide_next) begin
      sel_commit <= commit_pending && !apply_now;
      sel_format <= pick_format;
      sel_cp_len <= pick_cp_len;
      sel_occ <= commit_pending ? pend_occ : cur_occ;
      sel_valid <= commit_pending || has_current;
      sel_chain <= $signed({2'b00, pick_cp_len}) - $signed({9'd0, tail});
      fmt_known <= known;
      fmt_long <= long;
      fmt_reps <= reps;
      fmt_rep_len <= rep_length;
      fmt_all_reps <= all_reps;
      fmt_tail <= tail;
      fmt_spacing <= spacing;
    end
  end

  // OCCASION PLACEMENT
  localparam int WB = 19;          // window counts, up to CP' + R·L + T + 32

  logic [3:0]    next_symbol;
  logic [3:0]    period_sel;
  logic [3:0]    slot_now;
  logic [3:0]    slot_next;
  logic          symbol_match;
  logic          slot_ok;
  logic          symbol_ok;
  logic          long_prefix;
  logic [WB-1:0] start_distance;
  logic [WB-1:0] next_index [2];   // registered, one more than the window index of the next symbol start
  logic [1:0]    overlap;
  logic [1:0]    chain_early;
  logic          skip;
  logic          place;
  logic          open_pending;
  logic [1:0]    active;
  logic [WB-1:0] window_index [2];  // index of the next sample in the window
  logic [WB-1:0] reps_end [2];      // CP' + R·L
  logic [WB-1:0] tail_end [2];      // CP' + R·L + T
  logic signed [WB+1:0] chain_limit [2];   // tail_end - (CP - P), last next_index whose chain starts too early

  assign next_symbol = (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
  assign period_sel = sel_occ[11:8];
  assign slot_now = slot_mod[period_sel];
  assign slot_next = (symbol != 4'd13) ? slot_now : (slot_now == period_sel) ? 4'd0 : slot_now + 4'd1;

  always_comb begin
    symbol_match = 1'b0;
    if (fmt_long) begin
      symbol_match = (next_symbol == 4'd0);
    end else begin
      for (int j = 0; j < 14; j++) begin
        if ((4'(j) < sel_occ[7:4]) && (8'(sel_occ[3:0]) + 8'(j) * 8'(fmt_spacing) == 8'(next_symbol))) begin
          symbol_match = 1'b1;
        end
      end
    end
  end

  // The symbol and slot checks are registered once a symbol, at decide.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ok <= 1'b0;
      symbol_ok <= 1'b0;
      long_prefix <= 1'b0;
    end else if (decide) begin
      slot_ok <= (slot_next == sel_occ[15:12]);
      symbol_ok <= symbol_match;
      long_prefix <= !fmt_long && (next_symbol == 4'd0);
    end
  end

  // An occasion is skipped when it would open before a running window has
  // ended its repetitions, or when its chain would start (CP - P into the
  // window) before that window's tail has ended. The running window's tail
  // and last queue points may overlap the new prefix, so the two trackers
  // then run side by side. With both trackers busy at the decision the
  // occasion is skipped too, which the symbol lengths rule out unless the
  // stream slips.
  //
  // The index of the next symbol start in each window is registered a cycle
  // after decide and the skip a cycle later, when the occasion is placed.
  // No sample arrives in between, so the trackers hold still.
  assign start_distance = WB'(to_next);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      overlap[t] = active[t] && (next_index[t] <= reps_end[t]);
      chain_early[t] = active[t] && ($signed({2'b00, next_index[t]}) <= chain_limit[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_next <= 1'b0;
      decide_late <= 1'b0;
      next_index <= '{default: '0};
      chain_limit <= '{default: '0};
      skip <= 1'b0;
    end else begin
      decide_next <= decide;
      decide_late <= decide_next;
      for (int t = 0; t < 2; t++) begin
        next_index[t] <= window_index[t] + start_distance;
        chain_limit[t] <= $signed({2'b00, tail_end[t]}) - 21'(sel_chain);
      end
      skip <= open_pending || (overlap != 2'b00) || (chain_early != 2'b00) || (active == 2'b11);
    end
  end

  assign place = decide_late && enable && locked && sel_valid && fmt_known && slot_ok && symbol_ok && !skip;
  assign apply_now = place && sel_commit;

  // PLACED OCCASION
  logic        open_long;
  logic [16:0] open_cp;
  logic [3:0]  open_reps;
  logic [15:0] open_rep_len;
  logic [17:0] open_all_reps;
  logic [8:0]  open_tail;
  logic [WB-1:0] open_reps_end;
  logic [WB-1:0] open_tail_end;
  logic [WB-1:0] open_queue_at;
  logic        window_open;

  assign window_open = open_pending && locked && sample && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      open_long <= 1'b0;
      open_cp <= '0;
      open_reps <= '0;
      open_rep_len <= '0;
      open_all_reps <= '0;
      open_tail <= '0;
    end else if (!enable) begin
      open_pending <= 1'b0;
    end else begin
      if (place) begin
        open_pending <= 1'b1;
        open_long <= fmt_long;
        open_cp <= {1'b0, sel_cp_len} + (long_prefix ? 17'd32 : 17'd0);
        open_reps <= fmt_reps;
        open_rep_len <= fmt_rep_len;
        open_all_reps <= fmt_all_reps;
        open_tail <= fmt_tail;
      end else if (window_open) begin
        open_pending <= 1'b0;
      end
    end
  end

  // The window's end points are summed in the cycles after the placement,
  // long before the window opens at the next symbol start.
  logic [WB-1:0] open_first_queue;  // L + T + 31

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_first_queue <= '0;
      open_reps_end <= '0;
      open_tail_end <= '0;
      open_queue_at <= '0;
    end else begin
      open_first_queue <= WB'(open_rep_len) + WB'(open_tail) + WB'(31);
      open_reps_end <= WB'(open_cp) + WB'(open_all_reps);
      open_tail_end <= open_reps_end + WB'(open_tail);
      open_queue_at <= WB'(open_cp) + open_first_queue;
    end
  end

  // WINDOW TRACKERS
  // A new window goes to a free tracker. newest marks the tracker that opened
  // last, so the other one holds the earlier occasion.
  logic          load_slot;
  logic          newest;
  logic          track_long [2];
  logic [3:0]    reps_left [2];
  logic [15:0]   rep_len [2];
  logic [WB-1:0] queue_at [2];
  logic [1:0]    queue_now;

  assign load_slot = active[0];

  // The queue point compare is registered, as the window index moves only
  // with a sample.
  logic [1:0]    at_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_queue <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        at_queue[t] <= (window_index[t] == queue_at[t]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      queue_now[t] = active[t] && sample && at_queue[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      newest <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        track_long[t] <= 1'b0;
        reps_left[t] <= '0;
        rep_len[t] <= '0;
        window_index[t] <= '0;
        reps_end[t] <= '0;
        tail_end[t] <= '0;
        queue_at[t] <= '0;
      end
    end else if (!enable) begin
      active <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (window_open && (load_slot == 1'(t))) begin
          active[t] <= 1'b1;
          track_long[t] <= open_long;
          reps_left[t] <= open_reps;
          rep_len[t] <= open_rep_len;
          window_index[t] <= WB'(1);
          reps_end[t] <= open_reps_end;
          tail_end[t] <= open_tail_end;
          queue_at[t] <= open_queue_at;
        end else if (active[t] && sample) begin
          window_index[t] <= window_index[t] + WB'(1);
          if (queue_now[t]) begin
            reps_left[t] <= reps_left[t] - 4'd1;
            queue_at[t] <= queue_at[t] + WB'(rep_len[t]);
            if (reps_left[t] == 4'd1) begin
              active[t] <= 1'b0;
            end
          end
        end
      end
      if (window_open) begin
        newest <= load_slot;
      end
    end
  end

  // JOB QUEUE
  // A repetition's four jobs enter in one cycle. Where both trackers queue on
  // the same sample the earlier occasion goes first and the later one is held
  // for a cycle.
  logic [15:0][2:0] jobs;          // {long size, antenna}
  logic [3:0]       job_write;
  logic [3:0]       job_read;
  logic [4:0]       job_count;
  logic [4:0]       job_room;
  logic [2:0]       push_count;    // jobs that fit, antennas from 0
  logic             push;
  logic             push_long;
  logic             push_lost;
  logic             held;
  logic             held_long;
  logic             hold;
  logic             hold_long;
  logic             pop;
  logic [14:0]      dft_wait;

  always_comb begin
    push = 1'b1;
    push_long = 1'b0;
    hold = 1'b0;
    hold_long = 1'b0;
    if (held) begin
      push_long = held_long;
      hold = (queue_now != 2'b00);
      hold_long = queue_now[0] ? track_long[0] : track_long[1];
    end else if (queue_now == 2'b11) begin
      push_long = track_long[!newest];
      hold = 1'b1;
      hold_long = track_long[newest];
    end else if (queue_now[0]) begin
      push_long = track_long[0];
    end else if (queue_now[1]) begin
      push_long = track_long[1];
    end else begin
      push = 1'b0;
    end
  end

  assign job_room = 5'd16 - job_count;
  assign push_count = !push ? 3'd0 : (job_room < 5'd4) ? job_room[2:0] : 3'd4;
  assign push_lost = push && (job_room < 5'd4);
  assign pop = enable && (job_count != 5'd0) && (dft_wait == 15'd0) && !place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs <= '0;
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
      held <= 1'b0;
      held_long <= 1'b0;
      dft_wait <= '0;
    end else begin
      held <= hold;
      held_long <= hold_long;
      for (int a = 0; a < 4; a++) begin
        if (3'(a) < push_count) begin
          jobs[job_write + 4'(a)] <= {push_long, 2'(a)};
        end
      end
      job_write <= job_write + 4'(push_count);
      if (pop) begin
        job_read <= job_read + 4'd1;
        dft_wait <= jobs[job_read][2] ? 15'(T_LONG - 1) : 15'(T_SHORT - 1);
      end else if (dft_wait != 15'd0) begin
        dft_wait <= dft_wait - 15'd1;
      end
      job_count <= job_count + 5'(push_count) - {4'd0, pop};

      // Disabled, the jobs are dropped. The spacing count runs on, because
      // the last transform issued may still be running.
      if (!enable) begin
        held <= 1'b0;
        job_read <= job_write + 4'(push_count);
        job_count <= '0;
      end
    end
  end

  // FLUSH
  // Clearing CTRL[0] sends one FLUSH, so that the partitions drop the
  // repetitions whose jobs were dropped here.
  logic enable_seen;
  logic flush_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  assign flush_due = enable_seen && !enable;

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd <= '0;
    end else begin
      cmd_valid <= place || pop || flush_due;
      if (flush_due) begin
        cmd <= {BC_FLUSH, 5'b00000};
      end else if (place) begin
        cmd <= {BC_OCC_START, 3'b000, long_prefix, sel_commit};
      end else begin
        cmd <= {BC_DFT_START, 2'b00, jobs[job_read]};
      end
    end
  end

  // SLIP REPORT
  // The level leaves from a register of its own, because it crosses to hclk
  // and a decode of the count could glitch as several bits change.
  logic [2:0] slip_hold;
  logic       slip_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_hold <= '0;
      slip_level <= 1'b0;
    end else if (slip_event || push_lost) begin
      slip_hold <= 3'd7;
      slip_level <= 1'b1;
    end else if (slip_hold != 3'd0) begin
      slip_hold <= slip_hold - 3'd1;
      slip_level <= (slip_hold != 3'd1);
    end
  end

  assign sync_slip = slip_level;

endmodule
