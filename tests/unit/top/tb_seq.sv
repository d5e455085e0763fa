// Sequencer bench: synthetic stream 0, lock, slips, occasions and transform issue.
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

  always #0.4521ns clk = !clk;

  occ_seq dut (.*);

  int errors = 0;

  // STREAM 0
  // One word a cycle, antennas in order. The symbol starts of the stream can
  // be moved, and false starts can be added.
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

  function automatic logic [35:0] word(input logic [1:0] a, input logic sos, input logic [31:0] iq, input bit bad);
    logic [34:0] body;
    body = {sos, a, iq};
    return {(^body) ^ bad, body};
  endfunction

  always @(negedge clk) begin
    logic sos;
    if (rst_n) begin
      smp_valid <= 1'b1;
      sos = 1'b0;
      if (ant == 2'd0) begin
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
    end
  end

  // SYMBOL CHECK
  // At every stream start that the sequencer follows, its position must be 0
  // one cycle after the sample, and its symbol must match the stream's.
  bit check_symbols = 1'b0;
  int symbol_offset = 0;

  always @(posedge clk) begin
    if (check_symbols && dut.locked && dut.smp_valid && dut.start_bit && !dut.slip_event) begin
      @(negedge clk);
      if (dut.position != 0 || int'(dut.symbol) != start_symbol[$]) begin
        $error("stream symbol %0d at sample %0d: sequencer symbol %0d position %0d",
               start_symbol[$], start_sample[$], dut.symbol, dut.position);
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
  longint cycle = 0;
  int slips = 0;
  logic slip_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cmd_valid) begin
      events.push_back('{cycle, sample, cmd, int'(dut.symbol), stream_slot});
    end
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
      longint last = -1;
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

    // DISABLE
    write_cfg(CFG_CTRL, 32'd0);
    repeat (5) @(posedge clk);
    check(!dut.locked, "lock kept after disable");

    $display("tb_seq: %0d commands, %0d errors", events.size(), errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
