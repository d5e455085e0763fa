// Chirp-z schedule, bank addresses, table timing and block exponent of the DFT engine.
module dft_ctrl
  import prach_pkg::*;
  import engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  output logic                   eng_active,    // pipeline clock enable, registered

  // broadcast, from the partition's input register
  input  logic                   bc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             bc_cmd,        // [4:3] unused
  input  logic [38:0]            bc_word0,      // parity [38] unused
  input  logic [38:0]            bc_word1,
  /* verilator lint_on UNUSEDSIGNAL */

  // repetition queue heads
  input  logic [3:0]             desc_match,    // the head is the repetition of the antenna's next command
  input  logic [3:0][5:0]        desc_page,     // first page
  input  logic [3:0]             desc_long,
  input  logic [3:0][7:0]        desc_occ,
  input  logic [3:0][3:0]        desc_rep,
  input  logic [3:0]             desc_dropped,
  output logic                   desc_pop,
  output logic [1:0]             desc_pop_ant,
  output logic                   desc_discard,  // with the pop: the repetition's pages go back
  input  logic                   discard_busy,
  output logic                   err_overrun,
  input  logic                   job_full,      // result queue has no room for another block

  // page lookup
  output logic [5:0]             eng_page,
  input  logic [5:0]             eng_next_page,

  // finished jobs
  output logic                   job_valid,
  output logic [1:0]             job_ant,
  output logic [5:0]             job_page,
  output logic                   job_long,
  output logic [7:0]             job_occ,
  output logic [3:0]             job_rep,
  output logic [5:0]             job_exp,

  // bank accesses, addresses {group, bank[1:0], row[7:0]}
  output logic                   eng_rd_en,
  output logic [10:0]            eng_rd_addr,
  output logic                   eng_wr_en,
  output logic [10:0]            eng_wr_addr,

  // write assembly
  output logic [1:0]             asm_mode,
  output logic                   asm_hold,
  output logic                   asm_first,
  output logic                   asm_second,
  output logic                   asm_load,
  output logic                   asm_load_b,

  // lanes
  output logic [1:0]             lane_op,
  output logic [1:0]             lane_sh,
  output logic [LANES-1:0][1:0]  lane_a_sel,
  output logic [LANES-1:0][1:0]  lane_b_sel,
  output logic [LANES-1:0]       lane_a_zero,
  output logic [LANES-1:0]       lane_b_zero,
  output logic [LANES-1:0]       lane_diff,
  output logic [LANES-1:0][37:0] lane_tbl,
  input  logic [LANES-1:0][15:0] lane_a_re,
  input  logic [LANES-1:0][15:0] lane_a_im,
  input  logic [LANES-1:0][15:0] lane_b_re,
  input  logic [LANES-1:0][15:0] lane_b_im,

  // twiddles
  output logic [LANES-1:0][9:0]  tw_exp,
  output logic                   tw_conj
);

  localparam int C = CYC_PER_PAIR;
  localparam int READ_TO_LANE = 3;               // step stages ahead of the select register, to meet the read data
  localparam int STEP_TO_WRITE = 9;              // first step register to write controls

  // PHASE TABLE
  localparam logic [1:0] WALK_BY_2 = 2'd0;
  localparam logic [1:0] WALK_BY_4 = 2'd1;
  localparam logic [1:0] WALK_PAIRS = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  asm_mode;
    logic [1:0]  walk;
    logic [3:0]  pair_bit;
    logic [3:0]  swap_bit;
    logic [3:0]  read_bit;
    logic [10:0] pair_mask;                      // index bit p
    logic [10:0] swap_mask;                      // index bit of the pair of steps
    logic [10:0] walk_mask;                      // bits held at 0 while walking pairs
    logic [11:0] step_cycles;
    logic [11:0] last_cycle;
    logic        first_stage;
    logic        ring_read;
    logic        ring_write;
    logic        scaled;
    logic        final_phase;
  } phase_t;

  function automatic phase_t phase_params(logic [4:0] number, logic long_size);
    phase_t      params;
    logic [4:0]  bits;
    logic [4:0]  stage;
    logic [10:0] steps;

    bits = long_size ? 5'd11 : 5'd9;
    params = '0;
    params.op = OP_MUL;
    params.asm_mode = ASM_PAIR;
    params.walk = WALK_BY_2;
    params.read_bit = 4'd1;
    steps = long_size ? 11'd420 : 11'd70;
    if (number == 5'd0) begin
      params.ring_read = 1'b1;
    end else if (number < bits) begin
      stage = number - 5'd1;
      params.op = OP_FWD;
      params.scaled = 1'b1;
      params.pair_bit = 4'(bits - 5'd1 - stage);
      params.swap_bit = 4'(bits - 5'd2 - stage);
      params.read_bit = (stage == 5'd0) ? 4'd1 : params.pair_bit;
      params.first_stage = (stage == 5'd0);
      params.asm_mode = (stage == bits - 5'd2) ? ASM_FWD : ASM_SWAP;
      params.walk = (stage == bits - 5'd2) ? WALK_BY_4 : WALK_PAIRS;
      steps = long_size ? 11'd512 : 11'd128;
    end else if (number == bits) begin
      params.op = OP_FILT;
      params.scaled = 1'b1;
      steps = long_size ? 11'd1024 : 11'd256;
    end else if (number <= 5'd2 * bits) begin
      stage = number - bits - 5'd1;
      params.op = OP_INV;
      params.scaled = 1'b1;
      params.pair_bit = 4'(stage);
      params.swap_bit = (stage == bits - 5'd1) ? 4'd1 : 4'(stage + 5'd1);
      params.read_bit = (stage == 5'd0) ? 4'd1 : 4'(stage);
      params.asm_mode = (stage == 5'd0) ? ASM_INV : ASM_SWAP;
      params.walk = (stage == 5'd0) ? WALK_BY_4 : WALK_PAIRS;
      steps = long_size ? 11'd512 : 11'd128;
    end else begin
      params.ring_write = 1'b1;
      params.final_phase = 1'b1;
    end
    params.pair_mask = 11'd1 << params.pair_bit;
    params.swap_mask = 11'd1 << params.swap_bit;
    params.walk_mask = 11'd1 | params.pair_mask | params.swap_mask;
    params.step_cycles = 12'(steps) * 12'(C);
    params.last_cycle = params.step_cycles + 12'(DRAIN - 1);
    return params;
  endfunction

  // Word number of an index in layout (bit_pos, 0): the index without bits bit_pos and 0.
  function automatic logic [8:0] word_of(logic [10:0] index, logic [3:0] bit_pos);
    logic [10:0] low_mask;
    logic [10:0] high;
    logic [10:0] low;

    low_mask = (11'd1 << (bit_pos - 4'd1)) - 11'd1;
    low = (index >> 1) & low_mask;
    high = (index >> (bit_pos + 4'd1)) << (bit_pos - 4'd1);
    return 9'(high | low);
  endfunction

  function automatic logic magnitude_at_least(logic [15:0] value, logic [15:0] limit);
    return ($signed(value) >= $signed(limit)) || ($signed(value) <= -$signed(limit));
  endfunction

  // COMMAND DECODE
  logic       start;
  logic [1:0] start_ant;
  logic       start_ok;
  logic       start_discard;
  logic       idle;
  logic       run;

  assign start = (bc_cmd[7:5] == BC_DFT_START);
  assign start_ant = bc_cmd[1:0];

  // A DFT_START takes its antenna's oldest repetition only if that is the
  // repetition it was issued for. It is refused and takes nothing otherwise,
  // and also while a transform runs or a discarded repetition's pages are
  // still going back. One that finds the result queue full, or its
  // repetition of the other size, takes the repetition and discards it.
  assign idle = !run && !discard_busy && !(desc_pop && desc_discard);
  assign start_ok = start && idle && !job_full && desc_match[start_ant] && bc_cmd[2] == desc_long[start_ant];
  assign start_discard = start && idle && desc_match[start_ant] && (job_full || bc_cmd[2] != desc_long[start_ant]);

  logic [4:0] phase;
  logic       size_long;
  logic       own_group;                         // antenna bit 1, which sets the order of the working buffers
  logic       dropped;
  /* verilator lint_off UNUSEDSIGNAL */
  phase_t     params;                            // scaled is read from the next phase only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] count;
  logic        phase_end;

  assign phase_end = run && (count == params.last_cycle);

  // CLOCK GATES
  // The pipeline clock runs from the cycle after an accepted command, in time
  // for the first step, until HOLD cycles after the last phase, whose drain
  // has emptied the pipeline by then. The enable is registered to keep the
  // command decode off the gate enables in the lanes and the crossbar.
  localparam int HOLD = 4;

  logic       rst_active;
  logic       engine_clk;
  logic       table_clk;
  logic [2:0] hold_count;

  assign rst_active = !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      eng_active <= 1'b0;
    end else begin
      if (run) begin
        hold_count <= 3'(HOLD);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 3'd1;
      end
      eng_active <= start_ok || run || (hold_count != '0);
    end
  end

  clk_gate u_engine_gate (
    .clk(clk),
    .enable(eng_active),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(engine_clk)
  );

  clk_gate u_table_gate (
    .clk(clk),
    .enable(bc_valid),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(table_clk)
  );

  // TABLE PAIR
  logic [37:0] tbl_even;
  logic [37:0] tbl_odd;

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      tbl_even <= '0;
      tbl_odd <= '0;
    end else begin
      tbl_even <= bc_word0[37:0];
      tbl_odd <= bc_word1[37:0];
    end
  end

  // BLOCK EXPONENT
  logic       above13_q;                         // a value of the last cycle reached 2^13
  logic       above14_q;
  logic       seen13;                            // a value of this phase reached 2^13
  logic       seen14;
  logic [1:0] sh;
  logic [1:0] sh_next;
  logic [5:0] exponent;
  phase_t     params_next;

  assign sh_next = seen14 ? 2'd2 : (seen13 ? 2'd1 : 2'd0);
  assign params_next = phase_params(phase + 5'd1, size_long);

  // PHASE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      phase <= '0;
      size_long <= 1'b0;
      own_group <= 1'b0;
      dropped <= 1'b0;
      params <= '0;
      count <= '0;
      sh <= '0;
      exponent <= '0;
      desc_pop <= 1'b0;
      desc_pop_ant <= '0;
      desc_discard <= 1'b0;
      err_overrun <= 1'b0;
      job_valid <= 1'b0;
      job_ant <= '0;
      job_page <= '0;
      job_long <= 1'b0;
      job_occ <= '0;
      job_rep <= '0;
    end else begin
      desc_pop <= start_ok || start_discard;
      desc_pop_ant <= start_ant;
      desc_discard <= start_discard;
      err_overrun <= start && !start_ok;
      job_valid <= phase_end && params.final_phase && !dropped;
      if (start_ok) begin
        run <= 1'b1;
        phase <= '0;
        size_long <= bc_cmd[2];
        own_group <= start_ant[1];
        dropped <= desc_dropped[start_ant];
        params <= phase_params(5'd0, bc_cmd[2]);
        count <= '0;
        sh <= '0;
        exponent <= 6'd2;
        job_ant <= start_ant;
        job_page <= desc_page[start_ant];
        job_long <= bc_cmd[2];
        job_occ <= desc_occ[start_ant];
        job_rep <= desc_rep[start_ant];
      end else if (phase_end) begin
        count <= '0;
        phase <= phase + 5'd1;
        params <= params_next;
        sh <= sh_next;
        if (params_next.scaled) begin
          exponent <= exponent + 6'(sh_next);
        end
        if (params.final_phase) begin
          run <= 1'b0;
        end
      end else if (run) begin
        count <= count + 12'd1;
      end
    end
  end

  // The lane operation and shift change only between phases. The drain is
  // longer than the lane pipeline, so no step is in flight then.
  assign job_exp = exponent;
  assign lane_op = params.op;
  assign lane_sh = sh;
  assign asm_mode = params.asm_mode;
  assign tw_conj = (params.op == OP_INV);

  // STEP WALK
  // Step k of a phase that starts at S is here in cycle S + k*C (plus the
  // sub-cycle with one lane). Its table pair reaches the lane operand register
  // with it five cycles later. Every step reads its word, so a word that
  // serves two steps is read twice.
  logic        step_valid;
  logic        step_end;
  logic        sub_cycle;
  logic [10:0] index;

  assign step_valid = run && (count < params.step_cycles);
  assign sub_cycle = (C == 2) ? count[0] : 1'b0;
  assign step_end = step_valid && (sub_cycle == 1'(C - 1));

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (phase_end) begin
      index <= '0;
    end else if (step_end) begin
      case (params.walk)
        WALK_BY_2: index <= index + 11'd2;
        WALK_BY_4: index <= index + 11'd4;
        default: begin
          // second step of the pair, then the next index with the pair bit,
          // the swap bit and bit 0 held at 0
          if ((index & params.swap_mask) == '0) begin
            index <= index | params.swap_mask;
          end else begin
            index <= ((index | params.walk_mask) + 11'd1) & ~params.walk_mask;
          end
        end
      endcase
    end
  end

  // RING PAGES
  // The chirp phases follow the repetition's pages in word order. The page
  // before the current one is kept too, because the reads run a cycle and
  // the writes up to twelve cycles behind the step walk.
  logic       ring_phase;
  logic       page_cross;
  logic [5:0] walk_page;
  logic [5:0] walk_prev;

  assign ring_phase = params.ring_read || params.ring_write;
  assign page_cross = step_end && ring_phase && (index[5:0] == 6'd62);
  assign eng_page = walk_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_page <= '0;
      walk_prev <= '0;
    end else if (start_ok) begin
      walk_page <= desc_page[start_ant];
    end else if (phase_end && !params.final_phase && params_next.ring_write) begin
      walk_page <= job_page;
    end else if (page_cross) begin
      walk_prev <= walk_page;
      walk_page <= eng_next_page;
    end
  end

  // STEP REGISTER
  logic        s1_valid;
  logic        s1_sub;
  logic [10:0] s1_index;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sub <= 1'b0;
      s1_index <= '0;
    end else begin
      s1_valid <= step_valid;
      s1_sub <= sub_cycle;
      s1_index <= index;
    end
  end

  // READ ADDRESS
  logic [5:0]  read_page;
  logic [8:0]  read_word;
  logic        read_group;
  logic        read_zero;
  logic [10:0] read_addr;

  assign read_page = (s1_index[9:6] == index[9:6]) ? walk_page : walk_prev;
  assign read_word = word_of(s1_index, params.read_bit);
  assign read_group = own_group ^ phase[0];
  assign read_zero = params.first_stage && (s1_index[10:2] >= (size_long ? 9'd210 : 9'd35));
  assign read_addr = params.ring_read ? {read_page[5], s1_index[3:2], 1'b0, read_page[4:0], s1_index[5:4]}
                                      : {read_group, read_word[1:0], 1'b1, read_word[8:2]};

  logic        s2_rd_en;
  logic [10:0] s2_rd_addr;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      s2_rd_en <= 1'b0;
      s2_rd_addr <= '0;
      eng_rd_en <= 1'b0;
      eng_rd_addr <= '0;
    end else begin
      s2_rd_en <= s1_valid && !read_zero;
      s2_rd_addr <= read_addr;
      eng_rd_en <= s2_rd_en;
      eng_rd_addr <= s2_rd_addr;
    end
  end

  // TWIDDLE EXPONENT
  logic [10:0] low_mask;

  assign low_mask = params.pair_mask - 11'd1;

  for (genvar l = 0; l < LANES; l++) begin : g_twiddle
    logic        virtual_lane;
    logic [10:0] offset;

    assign virtual_lane = (LANES == 2) ? 1'(l) : s1_sub;
    assign offset = (s1_index | 11'(virtual_lane)) & low_mask;

    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        tw_exp[l] <= '0;
      end else begin
        tw_exp[l] <= 10'(offset << (4'd10 - params.pair_bit));
      end
    end
  end

  // OPERAND SELECT
  // Only three bits of the step travel with the read, and the lane selects
  // are decoded from them in the last stage. The phase settings cannot
  // change under a step in flight, because every phase ends with the drain.
  typedef struct packed {
    logic half;
    logic sub;
    logic zero;
  } read_step_t;

  typedef struct packed {
    logic [1:0] a_sel;
    logic [1:0] b_sel;
    logic       a_zero;
    logic       b_zero;
    logic       diff;
    logic       sub;
  } select_t;

  read_step_t [READ_TO_LANE-1:0] read_step_q;
  read_step_t                    read_step;
  select_t [LANES-1:0]           select;
  select_t [LANES-1:0]           select_q;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      read_step_q <= '0;
    end else begin
      read_step_q[0] <= '{half: s1_index[1], sub: s1_sub, zero: read_zero};
      for (int i = 1; i < READ_TO_LANE; i++) begin
        read_step_q[i] <= read_step_q[i - 1];
      end
    end
  end

  assign read_step = read_step_q[READ_TO_LANE - 1];

  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic virtual_lane;

    assign virtual_lane = (LANES == 2) ? 1'(l) : read_step.sub;

    always_comb begin
      select[l] = '0;
      select[l].sub = read_step.sub;
      select[l].b_zero = 1'b1;
      select[l].a_sel = {read_step.half, virtual_lane};
      if (params.op == OP_FILT) begin
        select[l].a_sel = {read_step.half, 1'b0};
        select[l].b_sel = {read_step.half, 1'b1};
        select[l].b_zero = 1'b0;
        select[l].diff = virtual_lane;
      end else if (params.op != OP_MUL) begin
        if (params.first_stage) begin
          select[l].a_zero = read_step.zero;
        end else if (params.pair_bit == 4'd0) begin
          select[l].a_sel = {virtual_lane, 1'b0};
          select[l].b_sel = {virtual_lane, 1'b1};
          select[l].b_zero = 1'b0;
        end else begin
          select[l].a_sel = {1'b0, virtual_lane};
          select[l].b_sel = {1'b1, virtual_lane};
          select[l].b_zero = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= select;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_out
    assign lane_a_sel[l] = select_q[l].a_sel;
    assign lane_b_sel[l] = select_q[l].b_sel;
    assign lane_a_zero[l] = select_q[l].a_zero;
    assign lane_b_zero[l] = select_q[l].b_zero;
    assign lane_diff[l] = select_q[l].diff;
    if (LANES == 2) begin : g_two
      assign lane_tbl[l] = (l == 0) ? tbl_even : tbl_odd;
    end else begin : g_one
      assign lane_tbl[l] = select_q[l].sub ? tbl_odd : tbl_even;
    end
  end

  // WRITE SIDE
  typedef struct packed {
    logic        valid;
    logic        sub;
    logic [10:0] index;
  } step_t;

  step_t [STEP_TO_WRITE-1:0] step_q;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q[0] <= '{valid: s1_valid, sub: s1_sub, index: s1_index};
      for (int i = 1; i < STEP_TO_WRITE; i++) begin
        step_q[i] <= step_q[i - 1];
      end
    end
  end

  step_t       wstep;
  logic        complete;
  logic        odd;
  logic        single;
  logic        pairs;
  logic [5:0]  write_page;
  logic [8:0]  write_word;
  logic [8:0]  second_word;
  logic        write_group;
  logic [10:0] first_addr;
  logic [10:0] second_addr;

  assign wstep = step_q[STEP_TO_WRITE - 1];
  assign complete = wstep.valid && (wstep.sub == 1'(C - 1));
  assign single = (params.asm_mode == ASM_FWD) || (params.asm_mode == ASM_INV);
  assign pairs = (params.asm_mode == ASM_SWAP);
  assign odd = pairs ? ((wstep.index & params.swap_mask) != '0) : wstep.index[1];
  assign write_page = (wstep.index[9:6] == index[9:6]) ? walk_page : walk_prev;
  assign write_word = pairs ? word_of(wstep.index, params.swap_bit) : wstep.index[10:2];
  assign second_word = word_of(wstep.index | params.pair_mask, params.swap_bit);
  assign write_group = !read_group;
  assign first_addr = params.ring_write ? {write_page[5], wstep.index[3:2], 1'b0, write_page[4:0], wstep.index[5:4]}
                                        : {write_group, write_word[1:0], 1'b1, write_word[8:2]};
  assign second_addr = {write_group, second_word[1:0], 1'b1, second_word[8:2]};

  logic        out_valid;
  logic        second_pending;
  logic        second_wait;
  logic [10:0] second_wait_addr;
  logic        first_en;
  logic [10:0] first_wait_addr;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      asm_hold <= 1'b0;
      asm_first <= 1'b0;
      asm_second <= 1'b0;
      asm_load <= 1'b0;
      first_en <= 1'b0;
      first_wait_addr <= '0;
      second_wait <= 1'b0;
      second_wait_addr <= '0;
      second_pending <= 1'b0;
      out_valid <= 1'b0;
      eng_wr_en <= 1'b0;
      eng_wr_addr <= '0;
    end else begin
      out_valid <= wstep.valid;
      asm_hold <= wstep.valid && !wstep.sub;
      asm_first <= complete && !single && !odd;
      asm_second <= complete && pairs && odd;
      asm_load <= complete && (single || odd);
      // A dropped repetition writes nothing back, because its ring words may
      // still hold a block that has not been sent.
      first_en <= complete && (single || odd) && !(params.ring_write && dropped);
      first_wait_addr <= first_addr;
      second_wait <= complete && pairs && odd;
      if (complete && pairs && odd) begin
        second_wait_addr <= second_addr;
      end
      second_pending <= second_wait;
      eng_wr_en <= first_en || second_pending;
      eng_wr_addr <= second_pending ? second_wait_addr : first_wait_addr;
    end
  end

  assign asm_load_b = second_pending;

  // LARGEST VALUE WRITTEN
  logic has_b;
  logic above13;
  logic above14;

  assign has_b = (params.op == OP_FWD) || (params.op == OP_INV);

  always_comb begin
    above13 = 1'b0;
    above14 = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      above13 = above13 || magnitude_at_least(lane_a_re[l], 16'd8192) || magnitude_at_least(lane_a_im[l], 16'd8192);
      above14 = above14 || magnitude_at_least(lane_a_re[l], 16'd16384) || magnitude_at_least(lane_a_im[l], 16'd16384);
      if (has_b) begin
        above13 = above13 || magnitude_at_least(lane_b_re[l], 16'd8192) || magnitude_at_least(lane_b_im[l], 16'd8192);
        above14 = above14 || magnitude_at_least(lane_b_re[l], 16'd16384) || magnitude_at_least(lane_b_im[l], 16'd16384);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      above13_q <= 1'b0;
      above14_q <= 1'b0;
      seen13 <= 1'b0;
      seen14 <= 1'b0;
    end else begin
      above13_q <= out_valid && above13;
      above14_q <= out_valid && above14;
      if (phase_end) begin
        seen13 <= 1'b0;
        seen14 <= 1'b0;
      end else begin
        seen13 <= seen13 || above13_q;
        seen14 <= seen14 || above14_q;
      end
    end
  end

endmodule
