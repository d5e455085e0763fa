// Unit testbench of the DFT engine: ring pages preloaded, broadcast schedule, result reads.
`timescale 1ps / 100fs

module tb_engine;
  import prach_pkg::*;

  localparam int C = CYC_PER_PAIR;
  localparam int MAX_JOBS = 16;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #452.1 clk = !clk;
  end

  // DUT
  logic            rst_n;
  logic            test_mode;
  logic            bc_valid;
  logic [7:0]      bc_cmd;
  logic [38:0]     bc_word0;
  logic [38:0]     bc_word1;
  logic [3:0]      desc_valid;
  logic [3:0][5:0] desc_page;
  logic [3:0]      desc_long;
  logic [3:0][7:0] desc_occ;
  logic [3:0][3:0] desc_rep;
  logic [3:0]      desc_dropped;
  logic            desc_pop;
  logic [1:0]      desc_pop_ant;
  logic            desc_discard;
  logic            discard_busy;
  logic            err_overrun;
  logic            job_full;
  logic [5:0]      eng_page;
  logic [5:0]      eng_next_page;
  logic            job_valid;
  logic [1:0]      job_ant;
  logic [5:0]      job_page;
  logic            job_long;
  logic [7:0]      job_occ;
  logic [3:0]      job_rep;
  logic [5:0]      job_exp;
  logic            cap_req;
  logic [10:0]     cap_addr;
  logic [127:0]    cap_data;
  logic            cap_gnt;
  logic            rd_req;
  logic [10:0]     rd_addr;
  logic            rd_gnt;
  logic            rd_valid;
  logic [127:0]    rd_data;

  engine_harness u_dut (.*);

  // SETTINGS
  string dir;
  int    long_size;
  int    n_points;
  int    size;
  int    bits;
  int    chirp_pairs;
  int    filter_pairs;
  int    words;
  int    s_filt;
  int    s_post;
  int    t_len;
  int    job_count;
  int    out_file;

  logic [77:0]  chirp_tbl [1024];
  logic [77:0]  filter_tbl [1024];
  logic [127:0] ring_mem [MAX_JOBS * 256];
  int           plan_kind [MAX_JOBS];
  int           plan_ant [MAX_JOBS];
  int           plan_pages [MAX_JOBS][14];
  int           plan_dropped [MAX_JOBS];
  int           plan_late [MAX_JOBS];
  int           plan_event [MAX_JOBS];
  int           plan_span [MAX_JOBS];

  // Word x of a job's repetition is word x mod 16 of its page x / 16.
  function automatic logic [10:0] ring_addr(int job, int word);
    logic [5:0] page;
    logic [3:0] w;
    page = 6'(plan_pages[job][word / 16]);
    w = 4'(word % 16);
    return {page[5], w[1:0], 1'b0, page[4:0], w[3:2]};
  endfunction

  // PAGE LOOKUP
  // The capture unit's links, set as each job's ring is loaded, answered in
  // one slot of four.
  logic [5:0] links [64];
  logic [1:0] slot = 2'd0;

  always @(posedge clk) begin
    slot <= slot + 2'd1;
    if (slot == 2'd0) begin
      eng_next_page <= links[eng_page];
    end
  end

  // STATE
  int           cycle;
  int           t0;
  logic [10:0]  cap_queue_addr [$];
  logic [127:0] cap_queue_data [$];
  logic [10:0]  rd_queue_addr [$];
  int           rd_queue_tag [$];
  int           rd_tag_pending [$];
  int           late_jobs [$];
  int           block_jobs [$];
  int           queue_start [4][$];      // first page
  int           queue_dropped [4][$];
  int           queue_occ [4][$];
  int           queue_rep [4][$];
  int           blocks_seen;
  int           words_seen;
  int           trace_t0;
  int           trace_job;
  bit           expect_idle;
  int           idle_cycles;
  int           idle_edges [3];
  int           cap_waits;
  int           rd_waits;
  int           rd_behind_cap;
  bit           full_wanted;
  bit           busy_wanted;
  int           held_accesses;
  int           held_pops;

  task automatic read_plan();
    int fd;
    int code;
    fd = $fopen({dir, "/plan.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no plan in %s", dir);
    end
    code = $fscanf(fd, "%d %d\n", long_size, job_count);
    if (code != 2) begin
      $fatal(1, "bad plan header");
    end
    schedule_figures();
    for (int i = 0; i < job_count; i++) begin
      code = $fscanf(fd, "%d %d %d %d %d %d", plan_kind[i], plan_ant[i], plan_dropped[i], plan_late[i],
                     plan_event[i], plan_span[i]);
      for (int k = 0; k < 14; k++) begin
        code = $fscanf(fd, " %d", plan_pages[i][k]);
      end
      if (plan_kind[i] != 1 && plan_dropped[i] == 0) begin
        $readmemh($sformatf("%s/ring_%0d.hex", dir, i), ring_mem, i * 256, i * 256 + words - 1);
      end
    end
    $fclose(fd);
  endtask

  task automatic schedule_figures();
    int step_cycles;
    n_points = (long_size != 0) ? 839 : 139;
    size = (long_size != 0) ? 2048 : 512;
    bits = (long_size != 0) ? 11 : 9;
    chirp_pairs = (n_points + 1) / 2;
    filter_pairs = size / 2;
    words = (n_points + 3) / 4;
    step_cycles = size / 4 * C;
    s_filt = 1 + chirp_pairs * C + DRAIN + (bits - 1) * (step_cycles + DRAIN);
    s_post = s_filt + filter_pairs * C + DRAIN + bits * (step_cycles + DRAIN);
    t_len = s_post + chirp_pairs * C + DRAIN;
    $readmemh({dir, "/chirp.hex"}, chirp_tbl);
    $readmemh({dir, "/filter.hex"}, filter_tbl);
    $fdisplay(out_file, "schedule %0d %0d %0d", s_filt, s_post, t_len);
  endtask

  // Table pair for the cycle rel after DFT_START, or -1.
  function automatic int pair_index(int rel, int phase_start, int count);
    int d;
    d = rel - phase_start - 4;
    if (d < 0 || d % C != 0 || d / C >= count) begin
      return -1;
    end
    return d / C;
  endfunction

  // ONE CYCLE
  // Inputs are driven at the falling edge, and outputs are sampled just after
  // it, so both belong to the cycle that the next rising edge ends.
  // Command 0 is none, 1 a DFT_START that the schedule follows, 2 a stray one.
  task automatic edge_step(input int command, input int start_ant, output bit granted_all);
    int rel;
    int k;

    @(negedge clk);
    cycle++;
    if (cycle > job_count * (t_len + 1000) + 30000) begin
      $fatal(1, "no progress by cycle %0d", cycle);
    end

    // inputs
    for (int a = 0; a < 4; a++) begin
      desc_valid[a] = (queue_start[a].size() != 0);
      desc_page[a] = (queue_start[a].size() != 0) ? 6'(queue_start[a][0]) : 6'($urandom);
      desc_dropped[a] = (queue_start[a].size() != 0) ? 1'(queue_dropped[a][0]) : 1'b0;
      desc_occ[a] = (queue_start[a].size() != 0) ? 8'(queue_occ[a][0]) : 8'($urandom);
      desc_rep[a] = (queue_start[a].size() != 0) ? 4'(queue_rep[a][0]) : 4'($urandom);
      desc_long[a] = 1'(long_size);
    end
    job_full = full_wanted;
    discard_busy = busy_wanted;

    cap_req = (cap_queue_addr.size() != 0);
    cap_addr = (cap_queue_addr.size() != 0) ? cap_queue_addr[0] : 11'($urandom);
    cap_data = (cap_queue_addr.size() != 0) ? cap_queue_data[0] : {4{$urandom}};
    rd_req = (rd_queue_addr.size() != 0);
    rd_addr = (rd_queue_addr.size() != 0) ? rd_queue_addr[0] : 11'($urandom);

    if (command == 1) begin
      t0 = cycle;
      expect_idle = 1'b0;
    end
    if (command != 0) begin
      bc_cmd = {3'd2, 2'($urandom), 1'(long_size), 2'(start_ant)};
    end else if ($urandom_range(63) == 0) begin
      bc_cmd = {3'd1, 5'($urandom)};
    end else begin
      bc_cmd = 8'h00;
    end

    rel = cycle - t0;
    bc_valid = 1'b0;
    bc_word0 = 39'({$urandom, $urandom});
    bc_word1 = 39'({$urandom, $urandom});
    k = pair_index(rel, 1, chirp_pairs);
    if (k < 0) begin
      k = pair_index(rel, s_post, chirp_pairs);
    end
    if (k >= 0) begin
      bc_valid = 1'b1;
      bc_word0 = chirp_tbl[k][38:0];
      bc_word1 = chirp_tbl[k][77:39];
    end
    k = pair_index(rel, s_filt, filter_pairs);
    if (k >= 0) begin
      bc_valid = 1'b1;
      bc_word0 = filter_tbl[k][38:0];
      bc_word1 = filter_tbl[k][77:39];
    end

    #1;

    // outputs
    cap_waits += int'(cap_req && !cap_gnt);
    rd_waits += int'(rd_req && !rd_gnt);
    rd_behind_cap += int'(rd_req && cap_req && (rd_addr[10:8] == cap_addr[10:8]));
    if (job_full) begin
      held_accesses += int'(u_dut.eng_rd_en) + int'(u_dut.eng_wr_en);
      held_pops += int'(desc_pop);
    end
    // The engine's own accesses are traced through the chosen transforms.
    if (trace_t0 >= 0 && cycle - trace_t0 < t_len) begin
      if (u_dut.eng_rd_en) begin
        $fdisplay(out_file, "rd %0d %0d %0d", trace_job, cycle - trace_t0, u_dut.eng_rd_addr);
      end
      if (u_dut.eng_wr_en) begin
        $fdisplay(out_file, "wr %0d %0d %0d", trace_job, cycle - trace_t0, u_dut.eng_wr_addr);
      end
    end
    // An idle engine makes no access, sends nothing and keeps its clocks stopped.
    if (expect_idle) begin
      idle_cycles++;
      if (u_dut.eng_rd_en || u_dut.eng_wr_en || u_dut.eng_active || job_valid || desc_pop || err_overrun) begin
        $fdisplay(out_file, "busy %0d %0d %0d %0d %0d %0d %0d", cycle, u_dut.eng_rd_en, u_dut.eng_wr_en,
                  u_dut.eng_active, job_valid, desc_pop, err_overrun);
      end
    end
    if (cap_req && cap_gnt) begin
      void'(cap_queue_addr.pop_front());
      void'(cap_queue_data.pop_front());
    end
    if (rd_req && rd_gnt) begin
      void'(rd_queue_addr.pop_front());
      rd_tag_pending.push_back(rd_queue_tag.pop_front());
    end
    if (rd_valid) begin
      $fdisplay(out_file, "word %0d %032h", rd_tag_pending.pop_front(), rd_data);
      words_seen++;
    end
    if (err_overrun) begin
      $fdisplay(out_file, "overrun %0d", cycle);
    end
    if (desc_pop) begin
      $fdisplay(out_file, "pop %0d %0d %0d", desc_pop_ant, cycle, desc_discard);
      void'(queue_start[desc_pop_ant].pop_front());
      void'(queue_dropped[desc_pop_ant].pop_front());
      void'(queue_occ[desc_pop_ant].pop_front());
      void'(queue_rep[desc_pop_ant].pop_front());
    end
    if (job_valid) begin
      int owner;
      owner = block_jobs.pop_front();
      $fdisplay(out_file, "job %0d %0d %0d %0d %0d %0d %0d %0d", owner, job_ant, job_page, job_long,
                job_occ, job_rep, job_exp, cycle);
      blocks_seen++;
      if (plan_late[owner] != 0) begin
        late_jobs.push_back(owner);
      end else begin
        for (int w = 0; w < words; w++) begin
          rd_queue_addr.push_back(ring_addr(owner, w));
          rd_queue_tag.push_back(owner);
        end
      end
    end

    granted_all = (cap_queue_addr.size() == 0);
  endtask

  // GATED CLOCKS
  // Edges of three of the engine's gated clocks while the engine is idle.
  always @(posedge u_dut.u_dft_ctrl.engine_clk) begin
    if (expect_idle) begin
      idle_edges[0]++;
    end
  end

  always @(posedge u_dut.g_lane[0].u_bfly_lane.lane_clk) begin
    if (expect_idle) begin
      idle_edges[1]++;
    end
  end

  always @(posedge u_dut.u_bank_xbar.engine_clk) begin
    if (expect_idle) begin
      idle_edges[2]++;
    end
  end

  // Edges of every gated clock while the reset is asserted, which must be
  // every edge.
  localparam int GATES = 17;

  int reset_edges;
  int gated_reset_edges [GATES];

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
    end
  end

  logic [GATES-1:0] gated_clocks;

  assign gated_clocks[0] = u_dut.u_dft_ctrl.engine_clk;
  assign gated_clocks[1] = u_dut.u_dft_ctrl.table_clk;
  assign gated_clocks[2] = u_dut.g_lane[0].u_bfly_lane.lane_clk;
  assign gated_clocks[3] = u_dut.u_twiddle_rom.rom_clk;
  assign gated_clocks[4] = u_dut.u_bank_xbar.engine_clk;
  assign gated_clocks[5] = u_dut.u_bank_xbar.first_clk;
  assign gated_clocks[6] = u_dut.u_bank_xbar.second_clk;
  assign gated_clocks[7] = u_dut.u_bank_xbar.write_clk;
  assign gated_clocks[8] = u_dut.u_bank_xbar.g_read[0].read_clk;
  assign gated_clocks[9] = u_dut.u_bank_xbar.g_read[1].read_clk;
  assign gated_clocks[10] = u_dut.u_bank_xbar.g_read[2].read_clk;
  assign gated_clocks[11] = u_dut.u_bank_xbar.g_read[3].read_clk;
  assign gated_clocks[12] = u_dut.u_bank_xbar.g_read[4].read_clk;
  assign gated_clocks[13] = u_dut.u_bank_xbar.g_read[5].read_clk;
  assign gated_clocks[14] = u_dut.u_bank_xbar.g_read[6].read_clk;
  assign gated_clocks[15] = u_dut.u_bank_xbar.g_read[7].read_clk;
  assign gated_clocks[16] = u_dut.u_bank_xbar.result_clk;

  for (genvar g = 0; g < GATES; g++) begin : g_gate_count
    always @(posedge gated_clocks[g]) begin
      if (!rst_n) begin
        gated_reset_edges[g]++;
      end
    end
  end

  task automatic write_gate_counts();
    $fwrite(out_file, "reset_edges %0d", reset_edges);
    for (int g = 0; g < GATES; g++) begin
      $fwrite(out_file, " %0d", gated_reset_edges[g]);
    end
    $fwrite(out_file, "\n");
  endtask

  // RESET
  // The bench drops what the reset clears in the partition: the repetition
  // queues and the block of the transform that was cut.
  task automatic core_reset(input int owner, input int span);
    bit done;
    while (rd_queue_addr.size() != 0 || rd_tag_pending.size() != 0 || cap_queue_addr.size() != 0) begin
      edge_step(0, 0, done);
    end
    $fdisplay(out_file, "reset %0d %0d %0d", owner, cycle, span);
    rst_n = 1'b0;
    for (int i = 0; i < span; i++) begin
      edge_step(0, 0, done);
    end
    rst_n = 1'b1;
    for (int a = 0; a < 4; a++) begin
      queue_start[a].delete();
      queue_dropped[a].delete();
      queue_occ[a].delete();
      queue_rep[a].delete();
    end
    if (block_jobs.size() != 0 && block_jobs[$] == owner) begin
      void'(block_jobs.pop_back());
    end
    t0 = -1000000;
    expect_idle = 1'b1;
  endtask

  // SCRIPT
  initial begin
    bit   done;
    int   next_start;
    int   previous_t0;
    int   held_start;
    int   expected_blocks;
    int   expected_words;
    bit   powerup;

    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    powerup = $test$plusargs("powerup");
    out_file = $fopen({dir, powerup ? "/powerup.txt" : "/result.txt"}, "w");
    read_plan();

    cycle = 0;
    t0 = -1000000;
    trace_t0 = -1;
    trace_job = -1;
    expect_idle = 1'b0;
    idle_cycles = 0;
    idle_edges = '{0, 0, 0};
    reset_edges = 0;
    gated_reset_edges = '{default: 0};
    cap_waits = 0;
    rd_waits = 0;
    rd_behind_cap = 0;
    full_wanted = 1'b0;
    busy_wanted = 1'b0;
    held_accesses = 0;
    held_pops = 0;
    blocks_seen = 0;
    words_seen = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    bc_valid = 1'b0;
    bc_cmd = '0;
    bc_word0 = '0;
    bc_word1 = '0;
    desc_valid = '0;
    desc_page = '0;
    desc_long = '0;
    desc_occ = '0;
    desc_rep = '0;
    desc_dropped = '0;
    job_full = 1'b0;
    cap_req = 1'b0;
    cap_addr = '0;
    cap_data = '0;
    rd_req = 1'b0;
    rd_addr = '0;
    for (int i = 0; i < 8; i++) begin
      edge_step(0, 0, done);
    end
    rst_n = 1'b1;
    expect_idle = 1'b1;
    for (int i = 0; i < 4; i++) begin
      edge_step(0, 0, done);
    end

    // only the reset from a random state
    if (powerup) begin
      for (int i = 0; i < 32; i++) begin
        edge_step(0, 0, done);
      end
      $fdisplay(out_file, "idle %0d %0d %0d %0d", idle_cycles, idle_edges[0], idle_edges[1], idle_edges[2]);
      write_gate_counts();
      $fclose(out_file);
      $finish;
    end

    next_start = 0;
    previous_t0 = 0;
    expected_blocks = 0;
    for (int i = 0; i < job_count; i++) begin
      // preload the ring through the capture port, beside the running transform
      if (plan_kind[i] != 1 && plan_dropped[i] == 0) begin
        for (int k = 0; k + 1 < (words + 15) / 16; k++) begin
          links[plan_pages[i][k]] = 6'(plan_pages[i][k + 1]);
        end
        for (int w = 0; w < words; w++) begin
          cap_queue_addr.push_back(ring_addr(i, w));
          cap_queue_data.push_back(ring_mem[i * 256 + w]);
        end
        done = 1'b0;
        while (!done) begin
          edge_step(0, 0, done);
        end
      end
      if (plan_kind[i] != 1) begin
        queue_start[plan_ant[i]].push_back(plan_pages[i][0]);
        queue_dropped[plan_ant[i]].push_back(plan_dropped[i]);
        queue_occ[plan_ant[i]].push_back(i * 17 + 3);
        queue_rep[plan_ant[i]].push_back(i);
        if (plan_dropped[i] == 0) begin
          block_jobs.push_back(i);
          expected_blocks++;
        end
      end
      edge_step(0, 0, done);

      // a stray command into the running transform, then the real one
      if (plan_kind[i] == 3) begin
        if (cycle >= previous_t0 + plan_event[i]) begin
          $fatal(1, "job %0d: stray command at %0d is already past", i, plan_event[i]);
        end
        while (cycle < previous_t0 + plan_event[i] - 1) begin
          edge_step(0, 0, done);
        end
        edge_step(2, plan_ant[i], done);
        $fdisplay(out_file, "stray %0d %0d", i, cycle);
      end

      // A command refused while the result queue is full, from the cycle
      // after the previous transform's length, takes a repetition queued
      // ahead of the job's own and discards it. A second one, while that
      // repetition's pages are still going back, takes nothing. Then the
      // real one.
      if (plan_kind[i] == 4) begin
        while (cycle < next_start - 1) begin
          edge_step(0, 0, done);
        end
        queue_start[plan_ant[i]].push_front(63);
        queue_dropped[plan_ant[i]].push_front(0);
        queue_occ[plan_ant[i]].push_front(255);
        queue_rep[plan_ant[i]].push_front(15);
        full_wanted = 1'b1;
        held_accesses = 0;
        held_pops = 0;
        edge_step(2, plan_ant[i], done);
        held_start = cycle;
        busy_wanted = 1'b1;
        for (int k = 0; k < 4; k++) begin
          edge_step(0, 0, done);
        end
        edge_step(2, plan_ant[i], done);
        $fdisplay(out_file, "busy_stray %0d %0d", i, cycle);
        while (cycle < held_start + plan_event[i] - 1) begin
          edge_step(0, 0, done);
        end
        full_wanted = 1'b0;
        busy_wanted = 1'b0;
        $fdisplay(out_file, "held %0d %0d %0d %0d %0d", i, held_start, held_accesses, held_pops,
                  u_dut.eng_active);
        next_start = cycle + 1;
      end

      // the next command in the cycle after the previous transform's length
      while (cycle < next_start - 1) begin
        edge_step(0, 0, done);
      end
      edge_step(1, plan_ant[i], done);
      $fdisplay(out_file, "start %0d %0d", i, cycle);
      if (trace_t0 < 0 || (i > 0 && plan_kind[i - 1] == 2)) begin
        trace_t0 = cycle;
        trace_job = i;
      end
      previous_t0 = cycle;
      next_start = cycle + t_len;

      // a core reset in the middle of this transform
      if (plan_kind[i] == 2) begin
        while (cycle < previous_t0 + plan_event[i] - 1) begin
          edge_step(0, 0, done);
        end
        core_reset(i, plan_span[i]);
        expected_blocks--;
        for (int k = 0; k < 3; k++) begin
          edge_step(0, 0, done);
        end
        next_start = cycle + 1;
      end
    end

    // late result reads, with the engine idle
    while (cycle < next_start + 8) begin
      edge_step(0, 0, done);
    end
    expect_idle = 1'b1;
    while (late_jobs.size() != 0) begin
      int owner;
      owner = late_jobs.pop_front();
      for (int w = 0; w < words; w++) begin
        rd_queue_addr.push_back(ring_addr(owner, w));
        rd_queue_tag.push_back(owner);
      end
    end
    expected_words = expected_blocks * words;
    while (words_seen < expected_words && cycle < next_start + 20000) begin
      edge_step(0, 0, done);
    end
    $fdisplay(out_file, "end %0d %0d %0d", cycle, blocks_seen, words_seen);
    $fdisplay(out_file, "waits %0d %0d %0d", cap_waits, rd_waits, rd_behind_cap);
    $fdisplay(out_file, "idle %0d %0d %0d %0d", idle_cycles, idle_edges[0], idle_edges[1], idle_edges[2]);
    write_gate_counts();
    $fclose(out_file);
    $finish;
  end

endmodule
