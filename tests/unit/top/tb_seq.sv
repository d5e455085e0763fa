// Sequencer bench: synthetic stream 0, lock, slips, occasions, transform issue and the settings hold.
`timescale 1ns / 1ps
module tb_seq;

  import prach_pkg::*;
  import top_sched_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [35:0] smp_data = '0;
  logic cfg_valid = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic cmd_valid;
  logic [7:0] cmd;
  logic commit_pending;
  logic sync_slip;
  logic cfg_hold;

  always #0.4521ns clk = !clk;

  occ_seq dut (.*);

  int errors = 0;
  longint cycle = 0;

  // STREAM 0
  // Two words every nine cycles, or one a cycle when fast is set, antennas in
  // order. The symbol starts of the
  // stream can be moved, and false starts can be added.
  longint sample = 0;             // antenna-0 samples sent
  longint next_start = 1000;      // sample index of the next stream symbol start
  int     stream_symbol = 9;      // symbol that starts at next_start
  int     stream_slot = 0;
  int     shift = 0;              // applied to the next start only once
  longint false_start = -1;
  logic [1:0] ant = 2'd0;
  bit     bad_parity_next = 1'b0;
  longint start_sample [$];
  int     start_symbol [$];
  longint sample_cycle [$];       // cycle of every antenna-0 sample
  int     pace = 0;
  bit     fast = 1'b0;
  int     stall = 0;              // cycles with no word

  function automatic logic [35:0] word(input logic [1:0] a, input logic sos, input logic [31:0] iq, input bit bad);
    logic [34:0] body;
    body = {sos, a, iq};
    return {(^body) ^ bad, body};
  endfunction

  always @(negedge clk) begin
    logic sos;
    pace = (pace == 8) ? 0 : pace + 1;
    if (stall > 0) begin
      stall--;
      smp_valid <= 1'b0;
    end else if (rst_n && (fast || pace == 0 || pace == 4)) begin
      smp_valid <= 1'b1;
      sos = 1'b0;
      if (ant == 2'd0) begin
        sample_cycle.push_back(cycle);
        if (sample == next_start) begin
          sos = 1'b1;
          start_sample.push_back(sample);
          start_symbol.push_back(stream_symbol);
          next_start = next_start + ((stream_symbol == 0) ? 2224 : 2192) + shift;
          shift = 0;
          stream_symbol = (stream_symbol + 1) % 14;
          if (stream_symbol == 0) stream_slot++;
        end
        if (sample == false_start) sos = 1'b1;
        sample++;
      end
      smp_data <= word(ant, sos, $urandom, bad_parity_next && (ant != 2'd0));
      ant <= ant + 2'd1;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // SYMBOL CHECK
  // At every stream start that the sequencer follows, its position must be 0
  // one cycle after the sample, and its symbol must match the stream's.
  bit check_symbols = 1'b0;
  int symbol_offset = 0;

  always @(posedge clk) begin
    if (check_symbols && dut.locked && dut.sample && dut.start_bit && !dut.slip_event) begin
      @(negedge clk);
      if (dut.position != 0 || int'(dut.symbol) != start_symbol[$]) begin
        $error("stream symbol %0d at sample %0d: sequencer symbol %0d position %0d",
               start_symbol[$], start_sample[$], dut.symbol, dut.position);
        errors++;
      end
    end
  end

  // SETTINGS HOLD
  // The hold must be high from 3 cycles before each decide to 4 cycles after
  // it, and no hold may last longer than the stall limit and the tail allow.
  logic [7:0] hold_history = '0;  // bit i: cfg_hold in the cycle i cycles ago
  logic [4:0] decide_history = '0;
  int hold_run = 0;
  int hold_longest = 0;
  int decisions = 0;

  always @(posedge clk) begin
    hold_history = {hold_history[6:0], cfg_hold};
    decide_history = {decide_history[3:0], dut.decide};
    hold_run = cfg_hold ? hold_run + 1 : 0;
    if (hold_run > hold_longest) hold_longest = hold_run;
    if (decide_history[4]) begin
      decisions++;
      if (hold_history != 8'hFF) begin
        $error("hold %b around a decision", hold_history);
        errors++;
      end
    end
  end

  // COMMAND LOG
  typedef struct {
    longint cycle;
    longint at_sample;
    logic [7:0] cmd;
    int symbol;
    int slot;
  } event_t;
  event_t events [$];
  int slips = 0;
  longint overlap_cycles = 0;     // both window trackers running
  logic slip_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cmd_valid) begin
      events.push_back('{cycle, sample, cmd, int'(dut.symbol), stream_slot});
    end
    if (dut.active == 2'b11) overlap_cycles++;
    slip_seen <= sync_slip;
    if (sync_slip && !slip_seen) slips++;
  end

  task automatic write_cfg(input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = addr;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic wait_samples(input longint n);
    longint target = sample + n;
    while (sample < target) @(negedge clk);
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // OCCASION CHECK
  // Every OCC_START must come ARM samples after the start of the symbol
  // before an occasion symbol of a slot that the period and offset select.
  function automatic int dft_length(input logic long_size);
    return long_size ? T_LONG : T_SHORT;
  endfunction

  task automatic check_dft_spacing(input int from);
    longint last = -1;
    int last_len = 0;
    int n = 0;
    for (int i = from; i < events.size(); i++) begin
      if (events[i].cmd[7:5] == BC_DFT_START) begin
        n++;
        if (last >= 0 && events[i].cycle - last < last_len) begin
          $error("DFT_START %0d cycles after the previous, length %0d", events[i].cycle - last, last_len);
          errors++;
        end
        last = events[i].cycle;
        last_len = dft_length(events[i].cmd[2]);
      end
    end
    check(n > 0, "no DFT_START seen");
  endtask

  // BACK-TO-BACK OCCASIONS
  // A short format in every slot, with occasions one after another. Between
  // the first and the last occasion, exactly those must run that start at or
  // after the end of the previous one's repetitions, and the transforms must
  // follow the queue points in order, each at its queue point or T after the
  // one before, whichever is later.
  typedef struct {
    longint at;                   // antenna-0 sample of the queue point
    int antenna;
  } job_t;

  task automatic back_to_back(input int format, input int cp_len, input int first_symbol, input int count,
                              input int reps, input int slots, input int per_slot);
    int first;
    bit wanted [14];
    longint windows [$];
    int prefixes [$];
    longint expected [$];
    job_t jobs [$];
    event_t dfts [$];
    longint due;
    longint latency;
    longint reps_end;
    bit overlaps_due;

    // quiet start
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd15});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 2);
    check(dut.job_count == 0 && dut.active == 2'b00 && !dut.open_pending, "work left before the section");

    first = events.size();
    overlap_cycles = 0;
    write_cfg(CFG_FORMAT, 32'(format));
    write_cfg(CFG_CP_LEN, 32'(cp_len));
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'(count), 4'(first_symbol)});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * slots);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd15});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 2);

    // occasions
    for (int j = 0; j < count; j++) wanted[first_symbol + 2 * j] = 1'b1;
    for (int i = first; i < events.size(); i++) begin
      if (events[i].cmd[7:5] == BC_OCC_START) begin
        int k;
        k = 0;
        while (k < start_sample.size() && start_sample[k] <= events[i].at_sample) k++;
        check(k < start_sample.size(), "OCC_START with no symbol after it");
        windows.push_back(start_sample[k]);
        prefixes.push_back(cp_len + (events[i].cmd[1] ? 32 : 0));
        check(events[i].cmd[1] == (start_symbol[k] == 0), $sformatf("long prefix bit at symbol %0d", start_symbol[k]));
      end else begin
        dfts.push_back(events[i]);
      end
    end
    check(windows.size() >= per_slot * (slots - 1), $sformatf("%0d occasions in %0d slots", windows.size(), slots));
    if (windows.size() == 0) return;
    for (int k = 0; k < start_sample.size(); k++) begin
      if (wanted[start_symbol[k]] && start_sample[k] >= windows[0] && start_sample[k] <= windows[$]) begin
        if (expected.size() == 0 || start_sample[k] >= reps_end) begin
          // the last queue point is 96 samples after the repetitions end
          if (expected.size() != 0 && start_sample[k] < reps_end + 96) overlaps_due = 1'b1;
          expected.push_back(start_sample[k]);
          reps_end = start_sample[k] + cp_len + (start_symbol[k] == 0 ? 32 : 0) + reps * 2048;
        end
      end
    end
    check(overlaps_due == (overlap_cycles > 0), $sformatf("trackers overlapped for %0d cycles", overlap_cycles));
    check(expected == windows, $sformatf("%0d occasions, expected %0d between the first and the last",
                                         windows.size(), expected.size()));

    // jobs in queue order
    for (int w = 0; w < windows.size(); w++) begin
      for (int r = 0; r < reps; r++) begin
        for (int a = 0; a < 4; a++) begin
          job_t job;
          int k;
          job.at = windows[w] + prefixes[w] + (r + 1) * 2048 + 64 + 31;
          job.antenna = a;
          k = jobs.size();
          while (k > 0 && (jobs[k - 1].at > job.at)) k--;
          jobs.insert(k, job);
        end
      end
    end
    check(dfts.size() == jobs.size(), $sformatf("%0d transforms, expected %0d", dfts.size(), jobs.size()));
    if (dfts.size() == 0 || dfts.size() != jobs.size()) return;
    latency = dfts[0].cycle - sample_cycle[jobs[0].at];
    check(latency > 0 && latency <= 8, $sformatf("first transform %0d cycles after its queue point", latency));
    due = 0;
    for (int j = 0; j < jobs.size(); j++) begin
      longint ready;
      ready = sample_cycle[jobs[j].at] + latency;
      due = (j == 0 || ready > due) ? ready : due;
      // an OCC_START in the same cycle delays a transform by one
      if (dfts[j].cycle == due + 1) begin
        bit blocked;
        blocked = 1'b0;
        foreach (events[i]) if (events[i].cycle == due && events[i].cmd[7:5] == BC_OCC_START) blocked = 1'b1;
        check(blocked, $sformatf("transform %0d one cycle late", j));
        due++;
      end
      check(dfts[j].cycle == due && int'(dfts[j].cmd[1:0]) == jobs[j].antenna && dfts[j].cmd[2] == 1'b0,
            $sformatf("transform %0d: antenna %0d at cycle %0d, expected antenna %0d at %0d",
                      j, dfts[j].cmd[1:0], dfts[j].cycle, jobs[j].antenna, due));
      due = dfts[j].cycle + T_SHORT;
    end
    $display("tb_seq: format %0d, %0d back-to-back occasions, %0d transforms", format, windows.size(), dfts.size());
  endtask

  // LONG FORMAT, THEN A SHORT ONE
  // Format 0 at symbol 0, then B1 at symbol 12. The B1 occasion 57,056
  // samples after the format 0 window opens runs unless its chain would start
  // inside the format 0 tail, and then the next one, a slot later, runs.
  function automatic longint window_after(input longint at);
    foreach (start_sample[k]) if (start_sample[k] > at) return start_sample[k];
    return -1;
  endfunction

  task automatic long_then_short(input int long_cp, input longint distance);
    int first;
    longint windows [$];
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd15});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 2);
    first = events.size();
    write_cfg(CFG_FORMAT, 32'd0);
    write_cfg(CFG_CP_LEN, 32'(long_cp));
    write_cfg(CFG_OCC, 32'h0);
    write_cfg(CFG_COMMIT, 32'd0);
    while (events.size() == first) @(negedge clk);
    write_cfg(CFG_FORMAT, 32'd11);
    write_cfg(CFG_CP_LEN, 32'd216);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd1, 4'd12});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 3);
    foreach (events[i]) begin
      if (i >= first && events[i].cmd[7:5] == BC_OCC_START) windows.push_back(window_after(events[i].at_sample));
    end
    check(windows.size() >= 2 && windows[1] - windows[0] == distance,
          $sformatf("format 0 prefix %0d: B1 window %0d samples after format 0, expected %0d",
                    long_cp, (windows.size() >= 2) ? windows[1] - windows[0] : -1, distance));
  endtask

  initial begin
    int first;
    int occ_count;
    int dft_count;
    longint lock_sample;
    // SCHEDULE FIGURES OF THE SPECIFICATION
    if (LANES == 2) begin
      check(S_FILT_LONG == 5717 && S_POST_LONG == 12565 && T_LONG == 13001, "839-point schedule");
      check(S_FILT_SHORT == 1239 && S_POST_SHORT == 2807 && T_SHORT == 2893, "139-point schedule");
    end else begin
      check(S_FILT_LONG == 11257 && S_POST_LONG == 24761 && T_LONG == 25617, "839-point schedule");
      check(S_FILT_SHORT == 2333 && S_POST_SHORT == 5309 && T_SHORT == 5465, "139-point schedule");
    end

    repeat (70) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // LOCK
    // Format C0, first symbol 3, two occasions a slot, period 2, offset 1.
    // Settings before the commit start nothing.
    write_cfg(CFG_FORMAT, 32'd13);
    write_cfg(CFG_CP_LEN, 32'd1240);
    write_cfg(CFG_OCC, {16'h0, 4'd1, 4'd1, 4'd2, 4'd3});
    write_cfg(CFG_CTRL, 32'd1);
    wait_samples(2192 * 8);
    check(dut.locked, "no lock after a slot boundary");
    check(events.size() == 0, "command issued before any commit");
    check_symbols = 1'b1;

    write_cfg(CFG_COMMIT, 32'd0);
    check(commit_pending, "commit not pending");
    wait_samples(2192 * 14 * 4);
    check(!commit_pending, "commit never applied");

    occ_count = 0;
    dft_count = 0;
    for (int i = 0; i < events.size(); i++) begin
      if (events[i].cmd[7:5] == BC_OCC_START) begin
        occ_count++;
        check(events[i].symbol == 2 || events[i].symbol == 4, $sformatf("OCC_START in symbol %0d", events[i].symbol));
        check((events[i].cmd[0] == 1'b1) == (occ_count == 1), "apply bit on the wrong OCC_START");
        check(events[i].cmd[1] == 1'b0, "long prefix away from symbol 0");
        check(events[i].at_sample - start_sample[0] >= 0, "bad sample");
      end else begin
        dft_count++;
        check(events[i].cmd[2] == 1'b0, "long size for C0");
        check(int'(events[i].cmd[1:0]) == (dft_count - 1) % 4, "antenna order");
      end
    end
    // C0 spans 3352 samples, less than two symbols, so every odd slot holds
    // occasions at symbols 3 and 5 and the OCC_STARTs are 4,384 or 57,056
    // samples apart.
    check(occ_count == 4, $sformatf("%0d occasions in four slots, expected 4", occ_count));
    begin
      automatic longint last = -1;
      for (int i = 0; i < events.size(); i++) begin
        if (events[i].cmd[7:5] == BC_OCC_START) begin
          if (last >= 0) begin
            check(events[i].at_sample - last == 4384 || events[i].at_sample - last == 57056,
                  $sformatf("OCC_STARTs %0d samples apart", events[i].at_sample - last));
          end
          last = events[i].at_sample;
        end
      end
    end
    check(dft_count == 4 * occ_count || dft_count == 4 * occ_count - 4, $sformatf("%0d transforms", dft_count));
    check_dft_spacing(0);

    // OCC_START POSITION
    for (int i = 0; i < events.size(); i++) begin
      if (events[i].cmd[7:5] == BC_OCC_START) begin
        bit found;
        found = 1'b0;
        for (int s = 0; s < start_sample.size(); s++) begin
          if (events[i].at_sample == start_sample[s] + 33) found = 1'b1;
        end
        check(found, $sformatf("OCC_START at sample %0d is not 32 samples into a symbol", events[i].at_sample));
      end
    end

    // LONG FORMAT, SHORT FORMAT AT SYMBOL 0
    first = events.size();
    write_cfg(CFG_FORMAT, 32'd3);
    write_cfg(CFG_CP_LEN, 32'd6336);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd0});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 3);
    occ_count = 0;
    dft_count = 0;
    for (int i = first; i < events.size(); i++) begin
      if (events[i].cmd[7:5] == BC_OCC_START) begin
        occ_count++;
        check(events[i].symbol == 13, "long occasion not announced in symbol 13");
        check(events[i].cmd[1] == 1'b0, "long prefix on a long format");
      end else if (events[i].cmd[2]) begin
        dft_count++;
      end
    end
    check(occ_count >= 1, "no long occasion");
    check(dft_count >= 4, "no long transforms");
    check_dft_spacing(first);

    write_cfg(CFG_FORMAT, 32'd8);
    write_cfg(CFG_CP_LEN, 32'd288);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd1, 4'd0});
    write_cfg(CFG_COMMIT, 32'd0);
    first = events.size();
    wait_samples(2192 * 14 * 3);
    occ_count = 0;
    for (int i = first; i < events.size(); i++) begin
      if (events[i].cmd[7:5] == BC_OCC_START) begin
        occ_count++;
        check(events[i].symbol == 13 && events[i].cmd[1] == 1'b1, "short occasion at symbol 0 without the long prefix");
      end
    end
    check(occ_count >= 1, "no short occasion at symbol 0");

    // BACK-TO-BACK A1 AND B1
    // A1 from symbol 2 and B1 from symbol 0 fill the slot. Each repetition
    // ends exactly where the next occasion starts or just before it.
    back_to_back(8, 288, 2, 6, 2, 3, 6);
    back_to_back(11, 216, 0, 7, 2, 3, 7);

    // One sample more of prefix makes every second A1 occasion start before
    // the previous one's repetitions end.
    back_to_back(8, 289, 2, 6, 2, 2, 3);

    // Format 0's repetition ends 204 or 54 samples before the B1 window, and
    // its tail ends 100 samples before or 50 samples after the B1 chain would
    // start.
    long_then_short(7700, 57056);
    long_then_short(7850, 87776);

    // JOB QUEUE OVERFLOW
    // With the stream four and a half times faster than the interface allows,
    // A1 occasions queue transforms faster than they run. A repetition loses its jobs from the
    // last antenna backwards, and every loss is reported as a slip.
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd15});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 2);
    first = events.size();
    slips = 0;
    fast = 1'b1;
    write_cfg(CFG_CP_LEN, 32'd288);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd6, 4'd2});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14 * 3);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd15});
    write_cfg(CFG_COMMIT, 32'd0);
    fast = 1'b0;
    wait_samples(2192 * 14 * 2);
    occ_count = 0;
    dft_count = 0;
    begin
      automatic int previous = 3;
      for (int i = first; i < events.size(); i++) begin
        if (events[i].cmd[7:5] == BC_OCC_START) begin
          occ_count++;
        end else begin
          dft_count++;
          check(int'(events[i].cmd[1:0]) == 0 || int'(events[i].cmd[1:0]) == previous + 1,
                $sformatf("antenna %0d after antenna %0d", events[i].cmd[1:0], previous));
          previous = int'(events[i].cmd[1:0]);
        end
      end
    end
    check(occ_count >= 12, $sformatf("%0d occasions on the fast stream", occ_count));
    check(dft_count < 8 * occ_count, "no transform lost on the fast stream");
    check(slips > 0, "lost transforms not reported");
    check_dft_spacing(first);
    $display("tb_seq: fast stream, %0d occasions, %0d of %0d transforms kept", occ_count, dft_count, 8 * occ_count);

    // SLIPS
    // A single false start is ignored. Two late starts at the same offset move
    // the sequencer, and so do two early ones.
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd0, 4'd15});    // first symbol 15: no occasions
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 2);
    slips = 0;
    false_start = sample + 700;
    wait_samples(2192 * 2);
    check(slips == 1, $sformatf("%0d slips for one false start", slips));
    check(dut.locked, "lock lost on a false start");

    slips = 0;
    shift = 40;
    check_symbols = 1'b0;
    wait_samples(2192 * 4);
    check(slips == 2, $sformatf("%0d slips for a late move", slips));
    check_symbols = 1'b1;
    wait_samples(2192 * 3);

    slips = 0;
    shift = -25;
    check_symbols = 1'b0;
    wait_samples(2192 * 4);
    check(slips == 2, $sformatf("%0d slips for an early move", slips));
    check_symbols = 1'b1;
    wait_samples(2192 * 16);

    // BAD PARITY WORDS DO NOT DISTURB THE COUNT
    bad_parity_next = 1'b1;
    wait_samples(2192 * 3);
    bad_parity_next = 1'b0;

    // STALLED STREAM
    // The stream stops for 200 cycles after the sample before a decision.
    // The hold falls during the stop, so the decision waits for the next
    // sample, which raises it again, and the OCC_START comes a sample late.
    write_cfg(CFG_FORMAT, 32'(FMT_A1));
    write_cfg(CFG_CP_LEN, 32'd288);
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd1, 4'd4});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14);
    while (!(dut.locked && dut.symbol == 4'd3 && dut.position == 12'd31)) @(negedge clk);
    first = events.size();
    stall = 200;
    begin
      automatic bit dropped = 1'b0;
      repeat (200) begin
        @(negedge clk);
        if (!cfg_hold) dropped = 1'b1;
      end
      check(dropped, "hold kept through a stalled stream");
    end
    while (events.size() == first) @(negedge clk);
    check(events[first].cmd[7:5] == BC_OCC_START && events[first].at_sample == start_sample[$] + 34,
          $sformatf("OCC_START after the stall at sample %0d of the symbol", events[first].at_sample - start_sample[$]));
    check(hold_longest <= 70, $sformatf("hold lasted %0d cycles", hold_longest));
    check(decisions > 100, $sformatf("hold checked at %0d decisions", decisions));
    $display("tb_seq: hold checked at %0d decisions, longest %0d cycles", decisions, hold_longest);

    // DISABLE
    // A1 in every slot. CTRL[0] is cleared while transforms wait, which must
    // drop them and send exactly one FLUSH, and nothing after it.
    write_cfg(CFG_FORMAT, 32'(FMT_A1));
    write_cfg(CFG_OCC, {16'h0, 4'd0, 4'd0, 4'd1, 4'd2});
    write_cfg(CFG_COMMIT, 32'd0);
    wait_samples(2192 * 14);
    while (dut.job_count < 2) @(negedge clk);
    first = events.size();
    write_cfg(CFG_CTRL, 32'd0);
    repeat (5) @(posedge clk);
    check(!dut.locked, "lock kept after disable");
    check(dut.job_count == 0, "jobs kept after disable");
    check(events.size() > first && events[events.size() - 1].cmd == {BC_FLUSH, 5'd0},
          "no FLUSH after CTRL[0] was cleared");
    wait_samples(2192 * 3);
    write_cfg(CFG_CTRL, 32'd0);
    wait_samples(2192);
    begin
      automatic int flushes = 0;
      automatic int others = 0;
      for (int i = first; i < events.size(); i++) begin
        if (events[i].cmd == {BC_FLUSH, 5'd0}) begin
          flushes++;
        end else if (flushes != 0) begin
          others++;
        end
      end
      check(flushes == 1, $sformatf("%0d FLUSH commands for one disable", flushes));
      check(others == 0, $sformatf("%0d commands after the FLUSH", others));
      $display("tb_seq: disable with %0d jobs waiting, %0d FLUSH", 2, flushes);
    end

    $display("tb_seq: %0d commands, %0d errors", events.size(), errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
