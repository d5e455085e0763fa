// Symbol tracking, occasion placement and transform issue for all partitions.
module occ_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,        // stream 0 after its input register
  input  logic [35:0] smp_data,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cmd_valid,
  output logic [7:0]  cmd,
  output logic        commit_pending,
  output logic        sync_slip         // held for several cycles per event
);

  import prach_pkg::*;
  import top_sched_pkg::*;

  localparam int SYM0_LEN = 2224;
  localparam int SYM_LEN = 2192;
  localparam int ARM_POS = 32;          // antenna-0 samples into the symbol before the occasion

  // SETTINGS
  logic        enable;
  logic [3:0]  pend_format;
  logic [13:0] pend_cp_len;
  logic [15:0] pend_occ;
  logic [3:0]  cur_format;
  logic [13:0] cur_cp_len;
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
          CFG_CP_LEN: pend_cp_len <= cfg_data[13:0];
          CFG_OCC: pend_occ <= cfg_data[15:0];
          CFG_CTRL: enable <= cfg_data[0];
          default: ;
        endcase
      end
      if (apply_now) begin
        cur_format <= pend_format;
        cur_cp_len <= pend_cp_len;
        cur_occ <= pend_occ;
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
  logic       parity_ok;
  logic [1:0] antenna;
  logic [1:0] antenna_next;
  logic       sample;
  logic       start_bit;

  assign parity_ok = !(^smp_data);
  assign antenna = parity_ok ? smp_data[SMP_TAG_LSB +: 2] : antenna_next;
  assign sample = smp_valid && (antenna == 2'd0);
  assign start_bit = sample && parity_ok && smp_data[SMP_SOS_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna_next <= '0;
    end else if (smp_valid) begin
      antenna_next <= antenna + 2'd1;
    end
  end

  // SYMBOL TRACKING
  logic         locked;
  logic         seen_start;
  logic [3:0]   symbol;
  logic [11:0]  position;          // antenna-0 samples since the symbol start
  logic [11:0]  index;
  logic [11:0]  symbol_len;
  logic         predicted;
  logic signed [12:0] offset;
  logic         slip_valid;
  logic signed [12:0] slip_offset;
  logic         advance;           // a new symbol starts with this sample
  logic         restart;           // the current symbol restarts with this sample
  logic         slip_event;
  logic         lock_now;
  logic         decided;
  logic         decide;

  assign index = position + 12'd1;
  assign symbol_len = (symbol == 4'd0) ? 12'(SYM0_LEN) : 12'(SYM_LEN);
  assign predicted = (index == symbol_len);
  assign offset = (index < (symbol_len >> 1)) ? $signed({1'b0, index}) : $signed({1'b0, index}) - $signed({1'b0, symbol_len});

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
          if (slip_valid && (slip_offset == offset)) begin
            advance = (offset < 0);
            restart = (offset > 0);
          end
        end
      end else begin
        lock_now = start_bit && seen_start && (index == 12'(SYM0_LEN));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      seen_start <= 1'b0;
      symbol <= '0;
      position <= '0;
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
          if (advance || restart) begin
            position <= '0;
          end else begin
            position <= index;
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
          if (!advance && !restart && (index == 12'(ARM_POS)) && !decided) begin
            decide <= 1'b1;
            decided <= 1'b1;
          end
        end else if (start_bit) begin
          seen_start <= 1'b1;
          position <= '0;
          if (lock_now) begin
            locked <= 1'b1;
            symbol <= 4'd1;
            decided <= 1'b0;
          end
        end else if (seen_start) begin
          position <= index;
          if (index == 12'hFFF) begin
            seen_start <= 1'b0;
          end
        end
      end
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
  logic [3:0]  sel_format;
  logic [13:0] sel_cp_len;
  logic [15:0] sel_occ;
  logic        sel_valid;
  logic        fmt_known;
  logic        fmt_long;
  logic [3:0]  fmt_reps;
  logic [15:0] fmt_rep_len;
  logic [17:0] fmt_all_reps;
  logic [8:0]  fmt_tail;
  logic [3:0]  fmt_spacing;       // symbols per occasion, short formats

  assign sel_format = commit_pending ? pend_format : cur_format;
  assign sel_cp_len = commit_pending ? pend_cp_len : cur_cp_len;
  assign sel_occ = commit_pending ? pend_occ : cur_occ;
  assign sel_valid = commit_pending || has_current;

  always_comb begin
    fmt_known = 1'b1;
    fmt_long = 1'b0;
    fmt_reps = 4'd1;
    fmt_rep_len = 16'd2048;
    fmt_tail = 9'd64;
    fmt_spacing = 4'd2;
    fmt_all_reps = 18'd2048;
    case (sel_format)
      FMT_0: begin fmt_long = 1'b1; fmt_reps = 4'd1; fmt_rep_len = 16'd49152; fmt_all_reps = 18'd49152; fmt_tail = 9'd256; end
      FMT_1: begin fmt_long = 1'b1; fmt_reps = 4'd2; fmt_rep_len = 16'd49152; fmt_all_reps = 18'd98304; fmt_tail = 9'd256; end
      FMT_2: begin fmt_long = 1'b1; fmt_reps = 4'd4; fmt_rep_len = 16'd49152; fmt_all_reps = 18'd196608; fmt_tail = 9'd256; end
      FMT_3: begin fmt_long = 1'b1; fmt_reps = 4'd4; fmt_rep_len = 16'd12288; fmt_all_reps = 18'd49152; end
      FMT_A1: begin fmt_reps = 4'd2; fmt_spacing = 4'd2; fmt_all_reps = 18'd4096; end
      FMT_A2: begin fmt_reps = 4'd4; fmt_spacing = 4'd4; fmt_all_reps = 18'd8192; end
      FMT_A3: begin fmt_reps = 4'd6; fmt_spacing = 4'd6; fmt_all_reps = 18'd12288; end
      FMT_B1: begin fmt_reps = 4'd2; fmt_spacing = 4'd2; fmt_all_reps = 18'd4096; end
      FMT_B4: begin fmt_reps = 4'd12; fmt_spacing = 4'd12; fmt_all_reps = 18'd24576; end
      FMT_C0: begin fmt_reps = 4'd1; fmt_spacing = 4'd2; fmt_all_reps = 18'd2048; end
      FMT_C2: begin fmt_reps = 4'd4; fmt_spacing = 4'd6; fmt_all_reps = 18'd8192; end
      default: fmt_known = 1'b0;
    endcase
  end

  // OCCASION PLACEMENT
  logic [3:0]  next_symbol;
  logic [3:0]  period_sel;
  logic [3:0]  slot_now;
  logic [3:0]  slot_next;
  logic        slot_ok;
  logic        symbol_ok;
  logic        long_prefix;
  logic [17:0] start_distance;
  logic        skip;
  logic        place;
  logic        open_pending;
  logic        window_active;
  logic [17:0] window_index;      // index of the next sample in the window
  logic [17:0] window_end;

  assign next_symbol = (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
  assign period_sel = sel_occ[11:8];
  assign slot_now = slot_mod[period_sel];
  assign slot_next = (symbol != 4'd13) ? slot_now : (slot_now == period_sel) ? 4'd0 : slot_now + 4'd1;
  assign slot_ok = (slot_next == sel_occ[15:12]);

  always_comb begin
    symbol_ok = 1'b0;
    if (fmt_long) begin
      symbol_ok = (next_symbol == 4'd0);
    end else begin
      for (int j = 0; j < 14; j++) begin
        if ((4'(j) < sel_occ[7:4]) && (8'(sel_occ[3:0]) + 8'(j) * 8'(fmt_spacing) == 8'(next_symbol))) begin
          symbol_ok = 1'b1;
        end
      end
    end
  end

  assign long_prefix = !fmt_long && (next_symbol == 4'd0);

  // The tracker of an earlier occasion runs until its last transforms are
  // queued. An occasion whose window would open before that is skipped.
  assign start_distance = 18'(symbol_len - position);
  assign skip = open_pending || (window_active && (window_index + start_distance <= window_end));
  assign place = decide && enable && locked && sel_valid && fmt_known && slot_ok && symbol_ok && !skip;
  assign apply_now = place && commit_pending;

  // WINDOW TRACKER
  logic        open_long;
  logic [14:0] open_cp;
  logic [3:0]  open_reps;
  logic [15:0] open_rep_len;
  logic [17:0] open_all_reps;
  logic [8:0]  open_tail;
  logic [3:0]  reps_left;
  logic [17:0] queue_at;
  logic        queue_now;
  logic        window_open;

  assign window_open = open_pending && locked && sample && advance;
  assign queue_now = window_active && sample && (window_index == queue_at);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      open_long <= 1'b0;
      open_cp <= '0;
      open_reps <= '0;
      open_rep_len <= '0;
      open_all_reps <= '0;
      open_tail <= '0;
      window_active <= 1'b0;
      window_index <= '0;
      window_end <= '0;
      reps_left <= '0;
      queue_at <= '0;
    end else if (!enable) begin
      open_pending <= 1'b0;
      window_active <= 1'b0;
    end else begin
      if (place) begin
        open_pending <= 1'b1;
        open_long <= fmt_long;
        open_cp <= {1'b0, sel_cp_len} + (long_prefix ? 15'd32 : 15'd0);
        open_reps <= fmt_reps;
        open_rep_len <= fmt_rep_len;
        open_all_reps <= fmt_all_reps;
        open_tail <= fmt_tail;
      end
      if (window_open) begin
        open_pending <= 1'b0;
        window_active <= 1'b1;
        window_index <= 18'd1;
        window_end <= 18'(open_cp) + open_all_reps + 18'(open_tail) + 18'd32;
        reps_left <= open_reps;
        queue_at <= 18'(open_cp) + 18'(open_rep_len) + 18'(open_tail) + 18'd31;
      end else if (window_active && sample) begin
        window_index <= window_index + 18'd1;
        if (queue_now) begin
          reps_left <= reps_left - 4'd1;
          queue_at <= queue_at + 18'(open_rep_len);
          if (reps_left == 4'd1) begin
            window_active <= 1'b0;
          end
        end
      end
    end
  end

  // JOB QUEUE
  logic [15:0][2:0] jobs;          // {long size, antenna}
  logic [3:0]       job_write;
  logic [3:0]       job_read;
  logic [4:0]       job_count;
  logic [2:0]       push_left;
  logic             push_long;
  logic             push;
  logic             push_lost;
  logic             pop;
  logic [14:0]      dft_wait;
  logic [1:0]       push_antenna;

  assign push_antenna = 2'(3'd4 - push_left);
  assign push = (push_left != 3'd0) && (job_count != 5'd16);
  assign push_lost = (push_left != 3'd0) && (job_count == 5'd16);
  assign pop = (job_count != 5'd0) && (dft_wait == 15'd0) && !place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs <= '0;
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
      push_left <= '0;
      push_long <= 1'b0;
      dft_wait <= '0;
    end else begin
      if (queue_now) begin
        push_left <= 3'd4;
        push_long <= open_long;
      end else if (push_left != 3'd0) begin
        push_left <= push_left - 3'd1;
      end
      if (push) begin
        jobs[job_write] <= {push_long, push_antenna};
        job_write <= job_write + 4'd1;
      end
      if (pop) begin
        job_read <= job_read + 4'd1;
        dft_wait <= jobs[job_read][2] ? 15'(T_LONG - 1) : 15'(T_SHORT - 1);
      end else if (dft_wait != 15'd0) begin
        dft_wait <= dft_wait - 15'd1;
      end
      job_count <= job_count + {4'd0, push} - {4'd0, pop};
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd <= '0;
    end else begin
      cmd_valid <= place || pop;
      if (place) begin
        cmd <= {BC_OCC_START, 3'b000, long_prefix, commit_pending};
      end else begin
        cmd <= {BC_DFT_START, 2'b00, jobs[job_read]};
      end
    end
  end

  // SLIP REPORT
  logic [2:0] slip_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_hold <= '0;
    end else if (slip_event || push_lost) begin
      slip_hold <= 3'd7;
    end else if (slip_hold != 3'd0) begin
      slip_hold <= slip_hold - 3'd1;
    end
  end

  assign sync_slip = (slip_hold != 3'd0);

endmodule
