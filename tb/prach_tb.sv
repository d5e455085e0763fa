module prach_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_COMMIT = 16'h008;
  localparam logic [15:0] REG_STATUS = 16'h00C;
  localparam logic [15:0] REG_FORMAT = 16'h010;
  localparam logic [15:0] REG_CP_LEN = 16'h014;
  localparam logic [15:0] REG_OCC = 16'h018;
  localparam logic [15:0] REG_TBL_SEL = 16'h020;
  localparam logic [15:0] REG_TBL_I = 16'h024;
  localparam logic [15:0] REG_TBL_Q = 16'h028;
  localparam logic [15:0] REG_NCO_INC = 16'h100;
  localparam logic [15:0] REG_PART_STS = 16'h200;

  // TIMING
  localparam real HCLK_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AHB_RESET_CYCLES = 16;
  localparam int SLOT_SAMPLES = 30720;
  localparam int MAX_ERRORS = 40;

  // STREAM AND READY MODES
  localparam int STREAM_IDLE = 0;
  localparam int STREAM_NOISE = 1;
  localparam int STREAM_RUN = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_NOISE = 1;
  localparam int READY_STALL = 2;
  localparam int READY_LOW = 3;

  // CLOCKS AND RESETS
  real clk_period;
  real hclk_phase;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  longint cycle;

  // DUT PORTS
  logic        smp_valid [8];
  logic [35:0] smp_data [8];
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready;
  logic        hsel;
  logic [15:0] haddr;
  logic        hwrite;
  logic [1:0]  htrans;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // RUN SETTINGS
  string test_name;
  string case_name;
  string case_dir;
  int seed;
  int ahb_resets;
  int block_limit;                     // blocks per partition after which a workload run ends
  logic armed;
  int errors;
  int error_limit;                     // errors after which a run stops
  int lanes;

  // CASE FILES
  logic [63:0] meta [32];
  logic [47:0] regs [256];
  logic [47:0] regs2 [256];
  logic [47:0] regs3 [256];
  logic [51:0] tables [4096];
  int reg_count;
  int reg2_count;
  int reg3_count;
  int table_count;
  int stream_words;
  int result_words;
  int stream_offset;
  int change_word;
  logic change_written;
  int follow_word;
  int follow_blocks;
  logic follow_written;
  int release_cycles;                  // framer held from the stream's start to this cycle, refuse case
  logic [7:0] silent;                  // partitions whose stream loses its symbol starts
  logic [63:0] silent_flags;           // their status flags at the end, a byte each
  logic [7:0] damaged;                 // partitions whose stream has groups in bad parity
  int lanes2_words;                    // result words of the case's set for two lanes, if it differs

  // STREAM DRIVER STATE
  int stream_mode;
  longint stream_base;                 // cycle in which word 0 is presented
  int stream_length;
  int stream_stop;                     // first word not presented
  longint stream_end_cycle;
  int ready_mode;
  int ready_left;
  int ready_duty;

  // RANDOM NUMBERS
  int unsigned random_state;
  int unsigned ready_state;

  // WATCHDOG
  longint watchdog_cycle;
  longint drain_cycles;

  // RESULT WORDS MOVED
  logic        moved_first;            // next word taken is a block header
  int          moved_part;             // partition of the last block taken
  logic        block_ended;            // a block's last word was taken in the previous cycle
  int          gaps [8];               // block ends seen in test mode, by partition

  // FORKED BRANCHES
  // Forks end in join_none and a count of finished branches, since a fork
  // with join inside a long process does not compile once the simulator splits
  // that process into several functions. For the same reason a wait names
  // only variables of the module, and other conditions are polled each cycle.
  int branches_done;
  int pulses_done;
  logic sweep_done;
  int scramble_cycles;
  int unsigned scramble_state;

  // PROBES
  // Set by tb/prach_probes.sv where it is bound into the design, which only
  // RTL runs do. The bench itself reaches nothing inside the design.
  logic probes_bound;
  int   probe_errors;
  int   probe_free_pages [8];

  // AHB RESET CHECKS
  logic ready_in_reset;                // hreadyout must be high while hresetn is low
  int   reset_low_edges;
  logic ready_reported;

  // SETTINGS RACE
  real  race_offset;                   // clk cycles from the deciding sample to the end of the write
  logic race_whole;                    // wait for every repetition of a format 3 outcome
  logic alt_chosen;                    // the case's other outcome is checked
  realtime clk_rise_time;
  realtime clk_rise_before;
  realtime hclk_rise_time;

  // INTERCONNECT
  // HREADY is the slave's hreadyout in the slave's data phase and high
  // otherwise, also during and right after an AHB reset.
  logic slave_data_phase;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      slave_data_phase <= 1'b0;
    end else if (hready) begin
      slave_data_phase <= hsel;
    end
  end

  assign hready = slave_data_phase ? hreadyout : 1'b1;

  // DESIGN

  prach_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp0_valid(smp_valid[0]),
    .smp0_data(smp_data[0]),
    .smp1_valid(smp_valid[1]),
    .smp1_data(smp_data[1]),
    .smp2_valid(smp_valid[2]),
    .smp2_data(smp_data[2]),
    .smp3_valid(smp_valid[3]),
    .smp3_data(smp_data[3]),
    .smp4_valid(smp_valid[4]),
    .smp4_data(smp_data[4]),
    .smp5_valid(smp_valid[5]),
    .smp5_data(smp_data[5]),
    .smp6_valid(smp_valid[6]),
    .smp6_data(smp_data[6]),
    .smp7_valid(smp_valid[7]),
    .smp7_data(smp_data[7]),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .hsel(hsel),
    .haddr(haddr),
    .hwrite(hwrite),
    .htrans(htrans),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .armed(armed),
    .hsel(hsel),
    .haddr(haddr),
    .hwrite(hwrite),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  tb_result_checker u_check (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed && !alt_chosen),
    .cycle(cycle),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // The other outcome of a case that allows two, checked once it is chosen.
  tb_result_checker #(
    .DEPTH(1 << 14),
    .BLOCKS(64),
    .PEER_DEPTH(16)
  ) u_alt (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed && alt_chosen),
    .cycle(cycle),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  tb_held_outputs u_held (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .armed(armed),
    .test_mode(test_mode),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .hsel(hsel),
    .haddr(haddr),
    .hwrite(hwrite),
    .htrans(htrans),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  for (genvar p = 0; p < 8; p++) begin : gen_stream
    tb_stream_source u_source ();
  end

  function automatic logic [35:0] stream_word(input int part, input int index);
    case (part)
      0: return gen_stream[0].u_source.word(index);
      1: return gen_stream[1].u_source.word(index);
      2: return gen_stream[2].u_source.word(index);
      3: return gen_stream[3].u_source.word(index);
      4: return gen_stream[4].u_source.word(index);
      5: return gen_stream[5].u_source.word(index);
      6: return gen_stream[6].u_source.word(index);
      default: return gen_stream[7].u_source.word(index);
    endcase
  endfunction

  task automatic put_word(input int part, input int index, input logic [35:0] word);
    case (part)
      0: gen_stream[0].u_source.put(index, word);
      1: gen_stream[1].u_source.put(index, word);
      2: gen_stream[2].u_source.put(index, word);
      3: gen_stream[3].u_source.put(index, word);
      4: gen_stream[4].u_source.put(index, word);
      5: gen_stream[5].u_source.put(index, word);
      6: gen_stream[6].u_source.put(index, word);
      default: gen_stream[7].u_source.put(index, word);
    endcase
  endtask

  // Every partition gets the same stream, so the file is read once and copied.
  task automatic load_streams(input string path, input int count);
    gen_stream[0].u_source.load(path, count);
    gen_stream[1].u_source.copy(gen_stream[0].u_source.words, count);
    gen_stream[2].u_source.copy(gen_stream[0].u_source.words, count);
    gen_stream[3].u_source.copy(gen_stream[0].u_source.words, count);
    gen_stream[4].u_source.copy(gen_stream[0].u_source.words, count);
    gen_stream[5].u_source.copy(gen_stream[0].u_source.words, count);
    gen_stream[6].u_source.copy(gen_stream[0].u_source.words, count);
    gen_stream[7].u_source.copy(gen_stream[0].u_source.words, count);
  endtask

  // Flips the parity bit with the symbol-start bit, so that the words keep
  // good parity and set no flag of their own.
  task automatic silence_streams(input logic [7:0] parts);
    logic [35:0] word;
    for (int p = 0; p < 8; p++) begin
      if (parts[p]) begin
        for (int w = 0; w < stream_words; w++) begin
          word = stream_word(p, w);
          if (word[34]) begin
            put_word(p, w, word ^ 36'hC_0000_0000);
          end
        end
      end
    end
  endtask

  // Flips the parity bit of the four words of each listed group.
  task automatic damage_streams(input logic [7:0] parts);
    int first;
    for (int p = 0; p < 8; p++) begin
      if (parts[p]) begin
        for (int g = 0; g < int'(meta[17]) && g < 6; g++) begin
          first = int'(meta[18 + g]);
          for (int w = first; w < first + 4; w++) begin
            put_word(p, w, stream_word(p, w) ^ 36'h8_0000_0000);
          end
        end
      end
    end
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %s at %0t", text, $realtime);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_check.errors + u_alt.errors + u_held.errors + probe_errors;
  endfunction

  task automatic finish_run();
    if (probes_bound) begin
      $display("%s: probes bound, %0d probe errors", test_name, probe_errors);
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk_period = 0.9042;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    hclk_phase = real'((seed * 7919 + 311) % 2500) / 1000.0;
    hclk = 1'b0;
    #(hclk_phase);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_before = clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_rise_time = $realtime;
  end

  // AMBA 5 AHB holds every slave's hreadyout high during reset. The first two
  // edges of a reset are allowed for the slave's own registered reset.
  always @(posedge hclk) begin
    if (hresetn) begin
      reset_low_edges = 0;
      ready_reported = 1'b0;
    end else begin
      reset_low_edges++;
      if (ready_in_reset && reset_low_edges > 2 && hreadyout !== 1'b1 && !ready_reported) begin
        fail($sformatf("hreadyout %b in hclk edge %0d of an AHB reset", hreadyout, reset_low_edges));
        ready_reported = 1'b1;
      end
    end
  end

  // STREAM DRIVER
  // Word w is presented in cycle stream_base + floor(9w/2), the same cycle on
  // all eight streams.
  function automatic int words_before(input longint at_cycle);
    longint offset;
    offset = at_cycle - stream_base;
    if (offset < 0) begin
      return 0;
    end
    return int'(2 * (offset / 9) + (offset % 9 > 4 ? 2 : (offset % 9 > 0 ? 1 : 0)));
  endfunction

  always @(posedge clk) begin
    longint offset;
    int index;
    logic present;

    present = 1'b0;
    index = 0;
    if (stream_mode == STREAM_RUN) begin
      offset = cycle - stream_base;
      if (offset >= 0 && (offset % 9 == 0 || offset % 9 == 4)) begin
        index = int'(2 * (offset / 9) + (offset % 9 == 4 ? 1 : 0));
        if (index < stream_length && index < stream_stop) begin
          present = 1'b1;
        end else begin
          stream_mode = STREAM_IDLE;
          stream_end_cycle = cycle;
        end
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (stream_mode == STREAM_NOISE) begin
        smp_valid[p] <= next_random(random_state) % 3 == 0;
        smp_data[p] <= 36'({next_random(random_state), next_random(random_state)});
      end else if (present) begin
        smp_valid[p] <= 1'b1;
        smp_data[p] <= stream_word(p, index);
      end else begin
        smp_valid[p] <= 1'b0;
      end
    end
  end

  task automatic start_stream(input int offset_cycles);
    @(posedge clk);
    stream_base = cycle + 1 + longint'(offset_cycles);
    stream_stop = 1 << 30;
    stream_end_cycle = -1;
    stream_mode = STREAM_RUN;
  endtask

  // Stops the stream after whole groups of four words, at least `extra` more.
  task automatic stop_stream_after(input int extra);
    int next_word;
    @(posedge clk);
    next_word = words_before(cycle) + extra;
    stream_stop = (next_word + 3) / 4 * 4;
    while (stream_mode == STREAM_RUN) begin
      @(posedge clk);
    end
  endtask

  // FRAMER READY
  // The stall pattern mixes long stretches of ready low with short random
  // ones, so that the spine slices and the skid buffer see every fill level.
  always @(posedge clk) begin
    case (ready_mode)
      READY_NOISE: begin
        res_ready <= next_random(ready_state) % 2 == 0;
      end
      READY_LOW: begin
        res_ready <= 1'b0;
      end
      READY_STALL: begin
        if (ready_left <= 0) begin
          case (next_random(ready_state) % 4)
            0: begin
              ready_duty = 0;
              ready_left = 500 + int'(next_random(ready_state) % 3500);
            end
            1: begin
              ready_duty = 100;
              ready_left = 20 + int'(next_random(ready_state) % 300);
            end
            default: begin
              ready_duty = 10 + int'(next_random(ready_state) % 80);
              ready_left = 50 + int'(next_random(ready_state) % 500);
            end
          endcase
        end
        ready_left--;
        if (ready_duty == 0) begin
          res_ready <= 1'b0;
        end else if (ready_duty == 100) begin
          res_ready <= 1'b1;
        end else begin
          res_ready <= int'(next_random(ready_state) % 100) < ready_duty;
        end
      end
      default: begin
        res_ready <= 1'b1;
      end
    endcase
  end

  // RESULT WORDS MOVED
  always @(posedge clk) begin
    if (!rst_n) begin
      moved_first <= 1'b1;
    end else if (res_valid === 1'b1 && res_ready === 1'b1) begin
      moved_first <= res_last;
      if (moved_first) begin
        moved_part <= int'(res_data[58:56]);
      end
    end
  end

  // With every gate open the slices of a block's partition load again as soon
  // as its last word leaves them, so that word must be off the port in a gap
  // that follows it.
  always @(posedge clk) begin
    if (armed && test_mode && block_ended && res_valid === 1'b0) begin
      gaps[moved_part]++;
      if (res_last !== 1'b0) begin
        fail($sformatf("test mode: last word 0x%016h of partition %0d still on the port after it was taken",
                       res_data, moved_part));
      end
    end
    block_ended <= res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: run still going at cycle %0d (%0d of %0d required blocks)", cycle,
                     u_check.required_seen, u_check.required));
      finish_run();
    end
    if (stream_end_cycle >= 0 && stream_mode == STREAM_IDLE && cycle > stream_end_cycle + drain_cycles
        && u_check.required_seen < u_check.required) begin
      fail($sformatf("stream ended at cycle %0d and %0d required blocks are missing", stream_end_cycle,
                     u_check.required - u_check.required_seen));
      finish_run();
    end
    if (total_errors() > error_limit) begin
      fail("too many errors");
      finish_run();
    end
  end

  task automatic set_watchdog(input longint cycles);
    watchdog_cycle = cycle + cycles;
  endtask

  // Transform length of the largest size whose tables the case loads.
  function automatic longint longest_transform();
    for (int i = 0; i < table_count; i++) begin
      if (tables[i][51:50] == 2'd0) begin
        return lanes == 1 ? 25617 : 13001;
      end
    end
    return lanes == 1 ? 5465 : 2893;
  endfunction

  // IRQ
  always @(posedge hclk) begin
    if (armed && hresetn && u_ahb.reset_edges > 3 && $isunknown(irq)) begin
      fail("irq unknown");
    end
  end

  // CASE FILES
  task automatic load_case();
    for (int i = 0; i < 32; i++) begin
      meta[i] = '0;
    end
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    case_dir = $sformatf("%s/%s", case_dir, case_name);
    $readmemh($sformatf("%s/meta.hex", case_dir), meta);
    reg_count = int'(meta[0]);
    table_count = int'(meta[1]);
    stream_words = int'(meta[2]);
    result_words = int'(meta[3]);
    stream_offset = int'(meta[4]);
    change_word = int'(meta[5]);
    follow_word = int'(meta[6]);
    follow_blocks = int'(meta[7]);
    release_cycles = int'(meta[8]);
    silent = meta[14][7:0];
    silent_flags = meta[15];
    damaged = meta[16][7:0];
    lanes2_words = int'(meta[24]);
    if (stream_words == 0 || reg_count == 0) begin
      fail($sformatf("case %s has no stream or settings (meta.hex missing?)", case_name));
      finish_run();
    end
    if (reg_count > 256 || table_count > 4096) begin
      fail($sformatf("case %s is larger than the bench holds", case_name));
      finish_run();
    end
    $readmemh($sformatf("%s/regs.hex", case_dir), regs);
    if (table_count > 0) begin
      $readmemh($sformatf("%s/tables.hex", case_dir), tables);
    end
    if (change_word > 0) begin
      for (int i = 0; i < 256; i++) begin
        regs2[i] = '1;
      end
      $readmemh($sformatf("%s/regs2.hex", case_dir), regs2);
      while (reg2_count < 256 && regs2[reg2_count] !== '1) begin
        reg2_count++;
      end
    end
    if (follow_word > 0) begin
      for (int i = 0; i < 256; i++) begin
        regs3[i] = '1;
      end
      $readmemh($sformatf("%s/regs3.hex", case_dir), regs3);
      while (reg3_count < 256 && regs3[reg3_count] !== '1) begin
        reg3_count++;
      end
    end
    load_streams($sformatf("%s/stream.hex", case_dir), stream_words);
    silence_streams(silent);
    damage_streams(damaged);
  endtask

  // The blocks of the case, once the lane count is known.
  task automatic load_results();
    if (lanes == 2 && lanes2_words > 0) begin
      u_check.load($sformatf("%s/lanes2", case_dir), lanes2_words);
    end else begin
      u_check.load(case_dir, result_words);
    end
  endtask

  // The value that software wrote, before or after the settings change.
  function automatic logic [31:0] case_setting(input logic [15:0] address, input logic after_change);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < reg_count; i++) begin
      if (regs[i][47:32] == address) begin
        value = regs[i][31:0];
      end
    end
    for (int i = 0; i < reg2_count && after_change; i++) begin
      if (regs2[i][47:32] == address) begin
        value = regs2[i][31:0];
      end
    end
    return value;
  endfunction

  // CONFIGURATION
  task automatic wait_core_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while (status[3] && polls < 200);
    if (status[3]) begin
      fail("STATUS core write busy never cleared");
    end
    u_ahb.idle(4);
  endtask

  task automatic load_tables();
    int selected;
    int index;
    selected = -1;
    index = -1;
    for (int i = 0; i < table_count; i++) begin
      if (int'(tables[i][51:50]) != selected || int'(tables[i][49:38]) != index) begin
        selected = int'(tables[i][51:50]);
        index = int'(tables[i][49:38]);
        u_ahb.write(REG_TBL_SEL, {4'h0, tables[i][49:38], 14'h0, tables[i][51:50]});
      end
      u_ahb.write(REG_TBL_I, {13'h0, tables[i][18:0]});
      u_ahb.write(REG_TBL_Q, {13'h0, tables[i][37:19]});
      index++;
    end
  endtask

  task automatic write_settings(input logic [47:0] list [256], input int count);
    for (int i = 0; i < count; i++) begin
      u_ahb.write(list[i][47:32], list[i][31:0]);
    end
  endtask

  task automatic configure(input logic with_tables);
    @(negedge hclk);
    if (with_tables) begin
      load_tables();
    end
    write_settings(regs, reg_count);
    wait_core_idle();
  endtask

  // Runs the stream from word 0 and waits for every required block.
  task automatic run_pass();
    @(negedge clk);
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + drain_cycles);
    start_stream(stream_offset);
    wait_required();
  endtask

  task automatic wait_required();
    while (u_check.required_seen < u_check.required) begin
      @(posedge clk);
    end
  endtask

  task automatic quiet_end();
    repeat (3000) @(posedge clk);
  endtask

  // POWER-ON
  // The design starts from whatever state it has, sees noise on every input
  // for a random time, then both resets at their minimum lengths.
  task automatic power_on();
    int noise_cycles;
    real fraction;

    noise_cycles = random_range(16, 300);
    stream_mode = STREAM_NOISE;
    ready_mode = READY_NOISE;
    scramble_cycles = random_range(4, 100);
    scramble_state = next_random(random_state);
    branches_done = 0;
    fork
      begin
        u_ahb.scramble(scramble_cycles, scramble_state);
        branches_done++;
      end
    join_none
    repeat (noise_cycles) @(posedge clk);
    wait (branches_done == 1);
    fraction = real'(random_range(50, 850)) / 1000.0 * clk_period;
    #(fraction);
    u_ahb.go_idle();
    stream_mode = STREAM_IDLE;
    ready_mode = READY_HIGH;
    rst_n = 1'b0;
    hresetn = 1'b0;
    branches_done = 0;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        branches_done++;
      end
      begin
        repeat (2) @(posedge clk);
        armed = 1'b1;
        branches_done++;
      end
    join_none
    #(AHB_RESET_CYCLES * HCLK_PERIOD);
    hresetn = 1'b1;
    read_id();
    wait (rst_n === 1'b1);
    @(negedge hclk);
    u_ahb.check(REG_PART_STS, 32'hFF, 32'h0);
    wait (branches_done == 2);
  endtask

  task automatic read_id();
    logic [31:0] id;
    u_ahb.read(REG_ID, id);
    if (id[31:8] != 24'h5052_01) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    if (id[3:0] != 4'd1 && id[3:0] != 4'd2) begin
      fail($sformatf("ID gives %0d lanes", id[3:0]));
    end
    lanes = int'(id[3:0]);
  endtask

  // STATUS FLAGS FROM THE STREAM
  // Replays the antenna order of one stream as the partition sees it.
  function automatic logic [7:0] stream_flags(input int part, input int count);
    logic [7:0] flags;
    logic [35:0] word;
    int predicted;
    flags = '0;
    predicted = 0;
    for (int w = 0; w < count; w++) begin
      word = stream_word(part, w);
      if (^word) begin
        flags[0] = 1'b1;
        predicted = (predicted + 1) % 4;
      end else if (int'(word[33:32]) != predicted) begin
        flags[1] = 1'b1;
        predicted = (int'(word[33:32]) + 1) % 4;
      end else begin
        predicted = (predicted + 1) % 4;
      end
    end
    return flags;
  endfunction

  // Polls on the falling edge, so that it never returns on a rising one,
  // where the next AHB transfer would start.
  task automatic wait_irq(input logic level, input int cycles);
    int waited;
    waited = 0;
    while (irq !== level && waited < cycles) begin
      @(negedge hclk);
      waited++;
    end
    if (irq !== level) begin
      fail($sformatf("irq did not go to %0d within %0d hclk cycles", level, cycles));
    end
  endtask

  // Reads PART_STS, checks irq with the enable off and on, then clears the
  // flags one bit at a time.
  task automatic check_status(input logic [7:0] expected [8]);
    logic [31:0] ctrl;
    logic [7:0] remaining [8];
    logic [7:0] lowest;
    logic any;

    any = 1'b0;
    for (int p = 0; p < 8; p++) begin
      u_ahb.check(REG_PART_STS + 16'(4 * p), 32'hFF, {24'h0, expected[p]});
      remaining[p] = expected[p];
      any |= expected[p] != 8'h0;
    end

    u_ahb.read(REG_CTRL, ctrl);
    u_ahb.write(REG_CTRL, ctrl & ~32'h2);
    u_ahb.idle(8);
    if (irq !== 1'b0) begin
      fail("irq high with CTRL[1] clear");
    end
    u_ahb.write(REG_CTRL, ctrl | 32'h2);
    if (any) begin
      wait_irq(1'b1, 12);
    end else begin
      u_ahb.idle(12);
      if (irq !== 1'b0) begin
        fail("irq high with no status flag set");
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (remaining[p] != 8'h0) begin
        u_ahb.write(REG_PART_STS + 16'(4 * p), 32'h0);
        lowest = remaining[p] & (~remaining[p] + 8'h1);
        u_ahb.write(REG_PART_STS + 16'(4 * p), {24'h0, lowest});
        wait_core_idle();
        remaining[p] &= ~lowest;
        u_ahb.check(REG_PART_STS + 16'(4 * p), 32'hFF, {24'h0, remaining[p]});
        any = 1'b0;
        for (int q = 0; q < 8; q++) begin
          any |= remaining[q] != 8'h0;
        end
        if (any && irq !== 1'b1) begin
          fail("irq fell while a status flag was still set");
        end
      end
    end

    for (int p = 0; p < 8; p++) begin
      u_ahb.write(REG_PART_STS + 16'(4 * p), 32'hFF);
    end
    wait_core_idle();
    wait_irq(1'b0, 16);
    for (int p = 0; p < 8; p++) begin
      u_ahb.check(REG_PART_STS + 16'(4 * p), 32'hFF, 32'h0);
    end
    u_ahb.write(REG_CTRL, ctrl);
  endtask

  // OCCASION PLAN
  // Places the occasions of the case from the symbol starts of stream 0 and
  // the settings that software wrote, and finds the cycle in which each
  // repetition's transforms are queued. An occasion takes the settings that
  // stand when its OCC_START is decided, 32 samples into the symbol before
  // it, so a change counts from the first decision after its writes.
  int plan_count;
  longint plan_cycle [256];
  int plan_repetition [256];
  int plan_points [256];

  task automatic plan_occasions();
    int starts [4096];
    int start_count;
    int first;
    logic [35:0] word;
    logic [3:0] format;
    logic [31:0] occ;
    logic [31:0] setting;
    longint repetitions;
    longint length;
    longint tail;
    longint priming;
    longint spacing;
    logic long_format;
    longint samples;
    longint changed_at;
    longint symbol_sample;
    longint decision;
    longint busy_until;
    longint tail_until;
    longint window;
    longint cp;
    longint queue;
    logic placed;

    start_count = 0;
    for (int w = 0; w + 3 < stream_words && start_count < 4096; w += 4) begin
      word = stream_word(0, w);
      if (!(^word) && word[34] && word[33:32] == 2'd0) begin
        starts[start_count] = w / 4;
        start_count++;
      end
    end
    first = -1;
    for (int i = 0; i + 1 < start_count; i++) begin
      if (starts[i + 1] - starts[i] == 2224 && first < 0) begin
        first = starts[i];
      end
    end
    plan_count = 0;
    if (first < 0) begin
      fail("stream 0 has no symbol 0 to lock to");
      return;
    end

    // the change is written from word change_word on and has reached the core 64 samples later
    samples = longint'(stream_words) / 4;
    changed_at = reg2_count > 0 ? longint'(change_word) / 4 + 64 : samples;
    busy_until = -1;
    tail_until = -1;
    for (longint slot = 0; longint'(first) + slot * longint'(SLOT_SAMPLES) < samples; slot++) begin
      for (longint symbol = slot == 0 ? 2 : 0; symbol < 14; symbol++) begin
        symbol_sample = longint'(first) + slot * longint'(SLOT_SAMPLES)
                      + (symbol == 0 ? 0 : 2224 + (symbol - 1) * 2192);
        decision = symbol_sample - (symbol == 1 ? 2224 : 2192) + 32;
        format = 4'(case_setting(REG_FORMAT, decision >= changed_at));
        occ = case_setting(REG_OCC, decision >= changed_at);
        setting = case_setting(REG_CP_LEN, decision >= changed_at);

        long_format = format <= 4'd3;
        case (format)
          4'd0: begin repetitions = 1; length = 49152; spacing = 14; end
          4'd1: begin repetitions = 2; length = 49152; spacing = 14; end
          4'd2: begin repetitions = 4; length = 49152; spacing = 14; end
          4'd3: begin repetitions = 4; length = 12288; spacing = 14; end
          4'd8: begin repetitions = 2; length = 2048; spacing = 2; end
          4'd9: begin repetitions = 4; length = 2048; spacing = 4; end
          4'd10: begin repetitions = 6; length = 2048; spacing = 6; end
          4'd11: begin repetitions = 2; length = 2048; spacing = 2; end
          4'd12: begin repetitions = 12; length = 2048; spacing = 12; end
          4'd13: begin repetitions = 1; length = 2048; spacing = 2; end
          4'd14: begin repetitions = 4; length = 2048; spacing = 6; end
          default: begin repetitions = 0; length = 0; spacing = 14; end
        endcase
        tail = format <= 4'd2 ? 256 : 64;
        priming = tail;

        placed = repetitions > 0 && slot % (longint'(occ[11:8]) + 1) == longint'(occ[15:12]);
        if (long_format) begin
          placed &= symbol == 0;
        end else begin
          placed &= symbol >= longint'(occ[3:0]) && (symbol - longint'(occ[3:0])) % spacing == 0
                  && (symbol - longint'(occ[3:0])) / spacing < longint'(occ[7:4]);
        end
        window = symbol_sample;
        cp = longint'(setting[15:0]) + (!long_format && symbol == 0 ? 32 : 0);

        // skipped while the previous occasion's repetitions, or its tail, would overlap its chain
        if (!placed || window < busy_until || window + cp - priming < tail_until) begin
          continue;
        end
        busy_until = window + cp + repetitions * length;
        tail_until = busy_until + tail;
        for (longint r = 0; r < repetitions && plan_count < 256; r++) begin
          queue = window + cp + (r + 1) * length + tail + 32 - 1;
          if (queue < samples) begin
            plan_cycle[plan_count] = stream_base + queue * 18;
            plan_repetition[plan_count] = int'(r);
            plan_points[plan_count] = long_format ? 839 : 139;
            plan_count++;
          end
        end
      end
    end

    if (plan_count != u_check.order_total[0][0]) begin
      fail($sformatf("the occasion plan has %0d repetitions and the case %0d blocks per antenna", plan_count,
                     u_check.order_total[0][0]));
      plan_count = 0;
    end
  endtask

  // LATENCY FIGURES
  // Cycles from a repetition's queue condition to the last word of its first
  // block at the output (the transform of antenna 0 in some partition), or to
  // the last word of its last block, or -1 where a block of the repetition is
  // missing or does not belong to it.
  function automatic longint repetition_latency(input int order, input logic to_last);
    longint done;
    int block_start;
    done = -1;
    for (int b = 0; b < u_check.block_count; b++) begin
      if (u_check.block_order[b] == order) begin
        block_start = u_check.block_start[b];
        if (!u_check.block_seen[b] || int'(u_check.lines[block_start][45:42]) != plan_repetition[order]
            || int'(u_check.lines[block_start][35:24]) != plan_points[order]) begin
          return -1;
        end
        if (done < 0 || (to_last ? u_check.block_done_cycle[b] > done : u_check.block_done_cycle[b] < done)) begin
          done = u_check.block_done_cycle[b];
        end
      end
    end
    return done < 0 ? -1 : done - plan_cycle[order];
  endfunction

  // Prints the worst latency over the repetitions of one size, if the case has
  // any. With arrived_only, repetitions whose blocks have not all arrived are
  // left out.
  task automatic report_latency(input string figure, input int points, input logic to_last,
                                input logic arrived_only);
    longint latency;
    longint worst;
    worst = -1;
    for (int k = 0; k < plan_count; k++) begin
      if (plan_points[k] == points) begin
        latency = repetition_latency(k, to_last);
        if (latency < 0 && arrived_only) begin
          continue;
        end
        if (latency < 0) begin
          fail($sformatf("no %s: the blocks of repetition %0d do not match the occasion plan", figure, k));
          return;
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    if (worst >= 0) begin
      $display("FIGURE %s %0d", figure, worst);
    end
  endtask

  // TESTS
  task automatic test_ahb();
    logic [31:0] data;
    logic [35:0] word;
    logic [31:0] values [4];
    logic [7:0] expected [8];

    // read-only and write-only registers
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.check(REG_ID, 32'hFFFF_FF0F, {24'h5052_01, 4'h0, 4'(lanes)});
    u_ahb.read(REG_COMMIT, data);
    u_ahb.read(REG_TBL_Q, data);

    // settings
    values = '{32'h3, 32'h2, 32'h1, 32'h0};
    for (int i = 0; i < 4; i++) begin
      u_ahb.write(REG_CTRL, values[i] | 32'hFFFF_FFF0);
      u_ahb.check(REG_CTRL, 32'h3, values[i]);
    end
    values = '{32'hFFFF_FFFF, 32'h5, 32'hA, 32'h9};
    for (int i = 0; i < 4; i++) begin
      u_ahb.write(REG_FORMAT, values[i]);
      u_ahb.check(REG_FORMAT, 32'hF, values[i]);
    end
    values = '{32'hFFFF_FFFF, 32'h2AAA, 32'h1555, 32'h0240};
    for (int i = 0; i < 4; i++) begin
      u_ahb.write(REG_CP_LEN, values[i]);
      u_ahb.check(REG_CP_LEN, 32'h3FFF, values[i]);
    end
    values = '{32'hFFFF_FFFF, 32'hA5A5, 32'h5A5A, 32'h0042};
    for (int i = 0; i < 4; i++) begin
      u_ahb.write(REG_OCC, values[i]);
      u_ahb.check(REG_OCC, 32'hFFFF, values[i]);
    end
    for (int i = 0; i < 32; i++) begin
      u_ahb.write(REG_NCO_INC + 16'(4 * i), 32'hFF00_0000 | (32'h0001_0203 * (i + 1)) ^ 32'h00A5_5A00);
    end
    for (int i = 0; i < 32; i++) begin
      u_ahb.check(REG_NCO_INC + 16'(4 * i), 32'hFF_FFFF, (32'h0001_0203 * (i + 1)) ^ 32'h00A5_5A00);
    end

    // table index and its increment
    u_ahb.write(REG_TBL_SEL, {4'h0, 12'h3FE, 14'h0, 2'd2});
    u_ahb.check(REG_TBL_SEL, 32'h0FFF_0003, {4'h0, 12'h3FE, 14'h0, 2'd2});
    u_ahb.write(REG_TBL_I, 32'hFFF7_FFFF);
    u_ahb.check(REG_TBL_I, 32'h7_FFFF, 32'h7_FFFF);
    u_ahb.write(REG_TBL_I, 32'h2_AAAA);
    u_ahb.check(REG_TBL_I, 32'h7_FFFF, 32'h2_AAAA);
    u_ahb.write(REG_TBL_Q, 32'h5_5555);
    u_ahb.write(REG_TBL_Q, 32'h1_2345);
    u_ahb.check(REG_TBL_SEL, 32'h0FFF_0003, {4'h0, 12'h400, 14'h0, 2'd2});
    u_ahb.write(REG_TBL_SEL, {4'h0, 12'h08A, 14'h0, 2'd1});
    u_ahb.write(REG_TBL_Q, 32'h0);
    u_ahb.check(REG_TBL_SEL, 32'h0FFF_0003, {4'h0, 12'h08B, 14'h0, 2'd1});
    wait_core_idle();

    // commit and status
    u_ahb.write(REG_STATUS, 32'h2);
    u_ahb.check(REG_STATUS, 32'h6, 32'h0);
    u_ahb.write(REG_COMMIT, 32'h1);
    wait_core_idle();
    u_ahb.check(REG_STATUS, 32'h1, 32'h1);

    // status flags: parity on partitions 1 and 5, a wrong tag on 3 and 5
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 8; w++) begin
        data = next_random(random_state);
        put_word(p, w, {1'b0, 1'b0, 2'(w % 4), data});
      end
    end
    put_word(3, 2, {1'b0, 1'b0, 2'd3, 32'h1234_5678});
    put_word(3, 3, {1'b0, 1'b0, 2'd0, 32'h1234_5678});
    put_word(3, 4, {1'b0, 1'b0, 2'd1, 32'h1234_5678});
    put_word(3, 5, {1'b0, 1'b0, 2'd2, 32'h1234_5678});
    put_word(3, 6, {1'b0, 1'b0, 2'd3, 32'h1234_5678});
    put_word(3, 7, {1'b0, 1'b0, 2'd0, 32'h1234_5678});
    put_word(5, 6, {1'b0, 1'b0, 2'd0, 32'h0});
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 8; w++) begin
        word = stream_word(p, w);
        put_word(p, w, {^word[34:0], word[34:0]});
      end
    end
    put_word(1, 2, stream_word(1, 2) ^ 36'h0_0000_0100);
    put_word(5, 1, stream_word(5, 1) ^ 36'h4_0000_0000);
    stream_length = 8;
    for (int p = 0; p < 8; p++) begin
      expected[p] = stream_flags(p, 8);
    end
    start_stream(4);
    while (stream_mode == STREAM_RUN) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    @(negedge hclk);
    check_status(expected);

    // error responses
    u_ahb.write(REG_CTRL, 32'h2);
    u_ahb.expect_error(1'b1, REG_CTRL, 3'd0);
    u_ahb.expect_error(1'b1, REG_CTRL, 3'd1);
    u_ahb.expect_error(1'b1, REG_CTRL, 3'd3);
    u_ahb.expect_error(1'b0, REG_CTRL, 3'd0);
    u_ahb.expect_error(1'b0, REG_ID, 3'd1);
    u_ahb.expect_error(1'b0, REG_PART_STS, 3'd3);
    u_ahb.expect_error(1'b1, REG_CTRL + 16'h1, 3'd2);
    u_ahb.expect_error(1'b0, REG_NCO_INC + 16'h2, 3'd2);
    u_ahb.check(REG_CTRL, 32'h3, 32'h2);
    values = '{32'h001C, 32'h002C, 32'h0180, 32'h0220};
    for (int i = 0; i < 4; i++) begin
      u_ahb.expect_error(1'b0, values[i][15:0], 3'd2);
      u_ahb.expect_error(1'b1, values[i][15:0], 3'd2);
    end
    values = '{32'h00FC, 32'h01FC, 32'h0400, 32'hFFFC};
    for (int i = 0; i < 4; i++) begin
      u_ahb.expect_error(1'b0, values[i][15:0], 3'd2);
      u_ahb.expect_error(1'b1, values[i][15:0], 3'd2);
    end
    u_ahb.check(REG_CTRL, 32'h3, 32'h2);

    // a transfer with hsel low is not taken
    u_ahb.unselected_write(REG_CTRL, 32'h1);
    u_ahb.check(REG_CTRL, 32'h3, 32'h2);
    u_ahb.write(REG_CTRL, 32'h0);

    // core accesses during a core reset
    access_in_core_reset(1'b1);
    access_in_core_reset(1'b0);

    // test mode
    test_resets_in_test_mode();

    // transfers right after an AHB reset, and resets at every phase
    error_limit = 400;
    first_transfer_after_ahb_reset(1'b1);
    first_transfer_after_ahb_reset(1'b0);
    resets_at_every_phase();
  endtask

  // A core write or a partition status read started while rst_n is low must
  // not complete before the pin is released, and the read gives 0 after it.
  task automatic access_in_core_reset(input logic is_write);
    logic [31:0] data;
    logic [31:0] status;
    realtime released;

    @(negedge hclk);
    branches_done = 0;
    released = 0.0;
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        released = $realtime;
        branches_done++;
      end
    join_none
    u_ahb.idle(3);
    if (is_write) begin
      u_ahb.write(REG_FORMAT, 32'hC);
    end else begin
      u_ahb.read(REG_PART_STS + 16'h14, data);
    end
    if (branches_done == 0 || $realtime < released) begin
      fail($sformatf("core %s completed while the core was in reset", is_write ? "write" : "read"));
    end
    if (!is_write && data[7:0] != 8'h0) begin
      fail($sformatf("PART_STS[5] read across a core reset gave 0x%02h", data[7:0]));
    end
    wait (branches_done == 1);
    u_ahb.read(REG_STATUS, status);
    if (!status[1]) begin
      fail("STATUS.CORE_RESET not set after a core reset");
    end
    u_ahb.write(REG_STATUS, 32'h2);
    wait_core_idle();
    u_ahb.check(REG_STATUS, 32'h2, 32'h0);
  endtask

  // With test_mode high the synchronized resets follow their pins. A parity
  // error sets a flag that a short core reset must clear, a core write waits
  // for the end of that reset, and an AHB reset clears the register file.
  task automatic test_resets_in_test_mode();
    logic [35:0] word;
    logic [7:0] expected [8];

    @(negedge hclk);
    test_mode = 1'b1;
    u_ahb.idle(4);
    u_ahb.check(REG_PART_STS + 16'h8, 32'hFF, 32'h0);

    for (int w = 0; w < 8; w++) begin
      word = {2'b00, 2'(w % 4), next_random(random_state)};
      put_word(2, w, {^word[34:0] ^ (w == 5), word[34:0]});
    end
    stream_length = 8;
    for (int p = 0; p < 8; p++) begin
      expected[p] = stream_flags(p, 8);
    end
    if (expected[2] != 8'h1) begin
      fail($sformatf("test mode stream gives flags 0x%02h on partition 2", expected[2]));
    end
    start_stream(4);
    while (stream_mode == STREAM_RUN) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    @(negedge hclk);
    u_ahb.check(REG_PART_STS + 16'h8, 32'hFF, {24'h0, expected[2]});

    access_in_core_reset(1'b1);
    u_ahb.check(REG_PART_STS + 16'h8, 32'hFF, 32'h0);

    u_ahb.write(REG_CTRL, 32'h2);
    u_ahb.check(REG_CTRL, 32'h3, 32'h2);
    @(negedge hclk);
    hresetn = 1'b0;
    u_ahb.idle(AHB_RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.idle(2);
    u_ahb.check(REG_CTRL, 32'h3, 32'h0);
    u_ahb.write(REG_NCO_INC, 32'h12_3456);
    wait_core_idle();
    u_ahb.check(REG_PART_STS + 16'h8, 32'hFF, 32'h0);

    @(negedge hclk);
    test_mode = 1'b0;
    u_ahb.idle(4);
    u_ahb.check(REG_NCO_INC, 32'hFF_FFFF, 32'h12_3456);
  endtask

  // An AHB reset of the minimum length, released at a random point of the
  // first half of an hclk cycle, with a transfer in the first cycle after the
  // release: a write of FORMAT that a read must then return, or a read that
  // must return 0. hreadyout must stay high while hresetn is low. The address
  // is driven before the falling edge, where tb_held_outputs samples the bus.
  task automatic first_transfer_after_ahb_reset(input logic is_write);
    @(negedge hclk);
    ready_in_reset = 1'b1;
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES + 1) @(posedge hclk);
    #(real'(random_range(200, 1100)) / 1000.0);
    hresetn = 1'b1;
    if (is_write) begin
      u_ahb.write(REG_FORMAT, 32'h4);
      u_ahb.check(REG_FORMAT, 32'hFFFF_FFFF, 32'h4);
    end else begin
      u_ahb.check(REG_FORMAT, 32'hFFFF_FFFF, 32'h0);
    end
    ready_in_reset = 1'b0;
  endtask

  // Each reset pin falls at twelve points of the other domain's clock period.
  // The design must come back each time. With the probes bound, the crossing's
  // synchronous resets must change only on rising edges of their own clocks.
  task automatic resets_at_every_phase();
    logic [31:0] status;
    ready_in_reset = 1'b1;
    for (int k = 0; k < 12; k++) begin
      @(posedge clk);
      #((real'(k) + 0.5) / 12.0 * clk_period);
      hresetn = 1'b0;
      #(AHB_RESET_CYCLES * HCLK_PERIOD);
      hresetn = 1'b1;
      @(negedge hclk);
      u_ahb.check(REG_CTRL, 32'h3, 32'h0);
      u_ahb.write(REG_CTRL, 32'h2);
      u_ahb.check(REG_CTRL, 32'h3, 32'h2);
    end
    ready_in_reset = 1'b0;
    for (int k = 0; k < 12; k++) begin
      @(posedge hclk);
      #((real'(k) + 0.5) / 12.0 * HCLK_PERIOD);
      rst_n = 1'b0;
      #(CORE_RESET_CYCLES * clk_period);
      rst_n = 1'b1;
      @(negedge hclk);
      wait_core_idle();
      u_ahb.read(REG_STATUS, status);
      if (!status[1]) begin
        fail($sformatf("STATUS.CORE_RESET not set after core reset %0d", k));
      end
      u_ahb.write(REG_STATUS, 32'h2);
      u_ahb.check(REG_STATUS, 32'h2, 32'h0);
    end
    u_ahb.write(REG_CTRL, 32'h0);
  endtask

  // One pass of the case, with its settings change and the AHB resets if it
  // has them, then the latency figures. A case with follow-up settings has them
  // written after the sweep, and the blocks of the occasion they place must
  // agree across the partitions.
  task automatic test_workload();
    sweep_done = 1'b1;
    change_written = 1'b0;
    follow_written = 1'b0;
    configure(1'b1);
    if (block_limit > 0) begin
      run_blocks(block_limit);
      return;
    end
    if (reg2_count > 0) begin
      fork
        begin
          while (stream_mode != STREAM_RUN || words_before(cycle) < change_word) begin
            @(posedge clk);
          end
          @(negedge hclk);
          write_settings(regs2, reg2_count);
          change_written = 1'b1;
        end
      join_none
    end
    if (ahb_resets > 0) begin
      sweep_done = 1'b0;
      fork
        begin
          while (stream_mode != STREAM_RUN || words_before(cycle) < stream_words / 5 * 3
                 || (reg2_count > 0 && !change_written)) begin
            @(posedge clk);
          end
          @(negedge hclk);
          ahb_reset_sweep(ahb_resets);
          sweep_done = 1'b1;
        end
      join_none
    end
    if (reg3_count > 0) begin
      fork
        begin
          while (stream_mode != STREAM_RUN || words_before(cycle) < follow_word || !sweep_done
                 || (reg2_count > 0 && !change_written)) begin
            @(posedge clk);
          end
          @(negedge hclk);
          write_settings(regs3, reg3_count);
          follow_written = 1'b1;
          u_check.peers = 1'b1;
        end
      join_none
    end
    run_pass();
    wait (sweep_done);
    while (reg3_count > 0 && u_check.peer_received < follow_blocks) begin
      @(posedge clk);
    end
    quiet_end();
    if (reg3_count > 0) begin
      if (!follow_written) begin
        fail("the follow-up settings were never written");
      end
      u_check.check_peers_complete(follow_blocks);
    end
    plan_occasions();
    report_latency("dft139_cycles", 139, 1'b0, 1'b0);
    report_latency("symbol_cycles", 139, 1'b1, 1'b0);
    report_latency("dft839_cycles", 839, 1'b0, 1'b0);
  endtask

  // Runs the case until every partition has sent its first `limit` blocks and
  // gives the figures of the repetitions complete by then, so that a power
  // estimate at gate level can use a short run.
  task automatic run_blocks(input int limit);
    if (limit * 8 > u_check.block_count) begin
      fail($sformatf("+blocks=%0d is more than the case holds (%0d blocks)", limit, u_check.block_count));
      return;
    end
    @(negedge clk);
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + drain_cycles);
    start_stream(stream_offset);
    while (!u_check.all_partitions_reached(limit)) begin
      @(posedge clk);
    end
    plan_occasions();
    report_latency("dft139_cycles", 139, 1'b0, 1'b1);
    report_latency("symbol_cycles", 139, 1'b1, 1'b1);
    report_latency("dft839_cycles", 839, 1'b0, 1'b1);
  endtask

  // Errors in the stream and a framer that stalls throughout. Both resets cut
  // the first pass while it captures, and a core reset cuts the second while a
  // block is on the result port. Each time the stream restarts from word 0,
  // and the blocks after each reset must match the case. The status flags and
  // the interrupt are checked after the third pass.
  task automatic test_errors();
    logic [7:0] expected [8];
    int target;

    ready_mode = READY_STALL;
    configure(1'b1);
    @(negedge clk);
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + drain_cycles);
    start_stream(stream_offset);
    target = random_range(stream_words / 20 * 11, stream_words / 20 * 15);
    while (words_before(cycle) < target) begin
      @(posedge clk);
    end
    reset_in_traffic(1'b1);

    @(negedge clk);
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + drain_cycles);
    start_stream(stream_offset);
    while (u_check.required_seen < u_check.required * 3 / 4 || u_check.current_length == 0) begin
      @(posedge clk);
    end
    repeat (random_range(0, 200)) @(posedge clk);
    reset_in_traffic(1'b0);

    run_pass();
    quiet_end();
    stop_stream_after(0);
    for (int p = 0; p < 8; p++) begin
      expected[p] = stream_flags(p, stream_stop < stream_length ? stream_stop : stream_length);
    end
    $display("status flags expected from the stream: %h %h %h %h %h %h %h %h", expected[0], expected[1],
             expected[2], expected[3], expected[4], expected[5], expected[6], expected[7]);
    @(negedge hclk);
    check_status(expected);
  endtask

  localparam logic [7:0] SILENT = 8'b0001_0110;    // partitions whose stream has no symbol start
  localparam int IRQ_LATENCY = 30;                 // flag event to irq high, in clk cycles

  // Format 3 with the framer holding res_ready low from the start. No block of
  // repetition 0 can leave, so its 56 pages stay taken, and the first word of
  // repetition 1's third page finds no free page, which sets the drop flag.
  // The silent partitions capture nothing, so every DFT_START sets their
  // overrun flag, which is read and cleared between the last command before
  // the drop and the drop. The interrupt must then stay low until the drop is
  // due and rise within the window that the model gives, plus IRQ_LATENCY for
  // the flag latency (12) and the synchronizer (4 hclk cycles). No block may
  // arrive while the framer is held.
  task automatic test_drop();
    logic [7:0] expected [8];
    longint first_command;
    longint reads_from;
    longint drop_early;
    longint drop_late;
    longint next_command;

    first_command = longint'(meta[9]);
    reads_from = longint'(meta[10]);
    drop_early = longint'(meta[11]);
    drop_late = longint'(meta[12]);
    next_command = longint'(meta[13]);
    if (first_command == 0 || next_command <= drop_late || drop_late < drop_early || drop_early <= reads_from) begin
      fail("the drop case gives no drop window (meta.hex words 9 to 13)");
      return;
    end

    silence_streams(SILENT);
    configure(1'b1);
    u_ahb.write(REG_CTRL, 32'h3);
    wait_core_idle();
    @(negedge clk);
    ready_mode = READY_LOW;
    start_stream(stream_offset);

    // nothing flagged before the first DFT_START
    // The model's queue point can lie a sample after the sequencer's, so the
    // check ends 100 cycles before the command that it gives.
    while (cycle < stream_base + first_command - 100) begin
      @(posedge clk);
      if (irq !== 1'b0) begin
        fail($sformatf("irq rose in cycle %0d, before the first DFT_START", cycle - stream_base));
        break;
      end
    end
    while (irq !== 1'b1 && cycle < stream_base + first_command + IRQ_LATENCY) begin
      @(posedge clk);
    end
    if (irq !== 1'b1) begin
      fail("no interrupt from the silent partitions' first DFT_START");
    end

    // overrun of the silent partitions, between the commands
    while (cycle < stream_base + reads_from) begin
      @(posedge clk);
    end
    for (int p = 0; p < 8; p++) begin
      expected[p] = SILENT[p] ? 8'h08 : 8'h00;
    end
    @(negedge hclk);
    check_status(expected);
    if (cycle >= stream_base + drop_early) begin
      fail($sformatf("the status reads before the drop ended in cycle %0d, inside its window", cycle - stream_base));
    end

    // drop interrupt
    while (cycle < stream_base + drop_early) begin
      @(posedge clk);
      if (irq !== 1'b0) begin
        fail($sformatf("irq rose in cycle %0d, before the drop window %0d to %0d", cycle - stream_base, drop_early,
                       drop_late));
        break;
      end
    end
    while (irq !== 1'b1 && cycle < stream_base + drop_late + IRQ_LATENCY) begin
      @(posedge clk);
    end
    if (irq !== 1'b1) begin
      fail($sformatf("no interrupt by cycle %0d, the drop window is %0d to %0d", cycle - stream_base, drop_early,
                     drop_late));
    end else begin
      $display("drop: irq rose in cycle %0d, window %0d to %0d", cycle - stream_base, drop_early, drop_late);
    end

    // drop flag of the capturing partitions
    for (int p = 0; p < 8; p++) begin
      expected[p] = SILENT[p] ? 8'h00 : 8'h04;
    end
    @(negedge hclk);
    check_status(expected);
    if (cycle >= stream_base + next_command) begin
      fail($sformatf("the status reads after the drop ended in cycle %0d, after the next DFT_START in %0d",
                     cycle - stream_base, next_command));
    end
    if (u_check.received != 0 || u_check.current_length != 0) begin
      fail("result words arrived while the framer held res_ready low");
    end
    $display("drop: status read and cleared in cycle %0d, next DFT_START due in %0d", cycle - stream_base,
             next_command);
    stop_stream_after(0);
  endtask

  // Runs the stream once and waits until every block of the case has arrived,
  // or until the last one is due, so that a missing block is listed rather
  // than waited for. With release_cycles set, the framer holds res_ready low
  // from the start of the stream until that many cycles after its first word.
  // Each partition must send exactly the blocks of the case, which hold none
  // of a silent partition, and its status flags must read as case_flags
  // gives them.
  task automatic run_case_blocks();
    logic [63:0] header;
    logic [7:0] expected [8];
    int held [8];
    int sent [8];
    string missing [8];

    for (int p = 0; p < 8; p++) begin
      expected[p] = 8'h00;
      held[p] = 0;
      sent[p] = 0;
      missing[p] = "";
    end

    configure(1'b1);
    @(negedge clk);
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + drain_cycles);
    if (release_cycles > 0) begin
      ready_mode = READY_LOW;
    end
    start_stream(stream_offset);
    while (u_check.required_seen < u_check.required
           && !(stream_end_cycle >= 0 && cycle + 5000 > stream_end_cycle + drain_cycles)) begin
      if (ready_mode == READY_LOW && cycle >= stream_base + longint'(release_cycles)) begin
        ready_mode = READY_HIGH;
      end
      @(posedge clk);
    end
    quiet_end();

    // missing and extra blocks
    for (int b = 0; b < u_check.block_count; b++) begin
      header = u_check.lines[u_check.block_start[b]][63:0];
      held[header[58:56]]++;
      if (u_check.block_seen[b]) begin
        sent[header[58:56]]++;
      end else begin
        missing[header[58:56]] = $sformatf("%s o%0dr%0da%0d", missing[header[58:56]], header[53:46],
                                           header[45:42], header[55:54]);
      end
    end
    for (int p = 0; p < 8; p++) begin
      expected[p] = case_flags(p);
      if (silent[p] && held[p] == 0) begin
        $display("%s: partition %0d is silent and sent %0d blocks", test_name, p, u_check.part_received[p]);
      end else if (sent[p] == held[p]) begin
        $display("%s: partition %0d sent all %0d blocks", test_name, p, held[p]);
      end else begin
        $display("%s: partition %0d sent %0d of %0d blocks, missing%s", test_name, p, sent[p], held[p],
                 missing[p]);
        fail($sformatf("partition %0d sent %0d of its %0d blocks", p, sent[p], held[p]));
      end
    end
    if (u_check.received != u_check.required_seen) begin
      fail($sformatf("%0d blocks arrived that the case does not hold",
                     u_check.received - u_check.required_seen));
    end

    @(negedge hclk);
    check_status(expected);
  endtask

  // Format 3 on every antenna of every partition, with the framer always
  // ready. Each partition must send all four repetitions of its four antennas,
  // in order and equal to the model, with no status flag set.
  task automatic test_fmt3();
    longint latency;

    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 4; a++) begin
        if (u_check.order_total[p][a] != 4) begin
          fail($sformatf("the case holds %0d blocks of partition %0d antenna %0d, expected 4",
                         u_check.order_total[p][a], p, a));
        end
      end
    end

    // the failing design sends many wrong headers, and every missing block is still listed
    error_limit = 400;
    run_case_blocks();
    plan_occasions();

    // time from each repetition's queue condition to its last block
    for (int k = 0; k < plan_count; k++) begin
      latency = repetition_latency(k, 1'b1);
      if (latency < 0) begin
        $display("fmt3: repetition %0d queued at cycle %0d, incomplete", plan_repetition[k], plan_cycle[k]);
      end else begin
        $display("fmt3: repetition %0d queued at cycle %0d, last block %0d cycles later", plan_repetition[k],
                 plan_cycle[k], latency);
      end
    end
  endtask

  // The framer holds res_ready low while the first occasion's transforms fill
  // every partition's result queue, so that DFT_START commands are refused and
  // discard their repetitions, then takes words again. Every block sent must
  // be one of the case, under its own occasion and repetition, the later
  // repetitions and the next occasion must be sent whole, and every partition
  // must show the overrun flag.
  task automatic test_refuse();
    if (release_cycles <= 0) begin
      fail("the refuse case gives no release cycle (meta.hex word 8)");
      return;
    end
    expect_case_flags(8'h08);
    error_limit = 400;
    run_case_blocks();
  endtask

  // Flags of a partition at the end of the case: those in the headers of its
  // blocks, which nothing clears during the run, or the model's for a silent
  // partition, which sends no block.
  function automatic logic [7:0] case_flags(input int part);
    logic [63:0] header;
    logic [7:0] flags;
    if (silent[part]) begin
      return silent_flags[8 * part +: 8];
    end
    flags = 8'h00;
    for (int b = 0; b < u_check.block_count; b++) begin
      header = u_check.lines[u_check.block_start[b]][63:0];
      if (int'(header[58:56]) == part) begin
        flags |= header[23:16];
      end
    end
    return flags;
  endfunction

  function automatic void expect_case_flags(input logic [7:0] expected);
    for (int p = 0; p < 8; p++) begin
      if (case_flags(p) != expected) begin
        fail($sformatf("the case gives partition %0d the flags 0x%02h, expected 0x%02h", p, case_flags(p),
                       expected));
      end
    end
  endfunction

  // CTRL[0] is cleared during a short occasion, while one transform runs and
  // the next repetition is being captured, and set again with a commit most of
  // a slot later. The case holds the blocks of the transforms issued before
  // the clear and the next occasion's, whose count follows that of the
  // OCC_START which the clear cancelled. Queued and capturing repetitions must
  // send nothing, and no flag may be set, which a command after FLUSH would do.
  // Test mode is then held over the last round of blocks, as in
  // test_mode_in_results.
  task automatic test_flush();
    if (reg2_count == 0 || reg3_count == 0) begin
      fail("the flush case gives no clear or no second enable (regs2.hex, regs3.hex)");
      return;
    end
    expect_case_flags(8'h00);
    change_written = 1'b0;
    follow_written = 1'b0;
    test_mode_in_results(u_check.required / 8);
    fork
      begin
        while (stream_mode != STREAM_RUN || words_before(cycle) < change_word) begin
          @(posedge clk);
        end
        @(negedge hclk);
        write_settings(regs2, reg2_count);
        change_written = 1'b1;

        // flags once the flush is over
        repeat (3000) @(posedge clk);
        @(negedge hclk);
        for (int p = 0; p < 8; p++) begin
          u_ahb.check(REG_PART_STS + 16'(4 * p), 32'hFF, 32'h0);
        end
        if (words_before(cycle) >= follow_word) begin
          fail("the status reads after the flush ran past the second enable");
        end
        while (words_before(cycle) < follow_word) begin
          @(posedge clk);
        end
        @(negedge hclk);
        write_settings(regs3, reg3_count);
        follow_written = 1'b1;
      end
    join_none
    run_case_blocks();
    if (!change_written || !follow_written) begin
      fail("CTRL[0] was not cleared and set again during the stream");
    end
    check_gaps();
  endtask

  // TEST MODE IN RESULT TRAFFIC
  // Test mode rises once the first block of each partition's last round is on
  // its way, when every transform is done and the blocks only move through the
  // result path, and lasts until every partition has sent that block. Each
  // partition must then have shown a gap after a block.
  task automatic test_mode_in_results(input int blocks);
    for (int p = 0; p < 8; p++) begin
      gaps[p] = 0;
    end
    fork
      begin
        while (!u_check.all_partitions_reached(blocks - 1)) begin
          @(posedge clk);
        end
        @(posedge clk);
        while (moved_first) begin
          @(posedge clk);
        end
        @(negedge clk);
        test_mode = 1'b1;
        while (!u_check.all_partitions_reached(blocks)) begin
          @(posedge clk);
        end
        repeat (4) @(negedge clk);
        test_mode = 1'b0;
      end
    join_none
  endtask

  task automatic check_gaps();
    for (int p = 0; p < 8; p++) begin
      if (gaps[p] == 0) begin
        fail($sformatf("test mode: no gap after a block of partition %0d", p));
      end
    end
    $display("gaps after blocks in test mode %0d %0d %0d %0d %0d %0d %0d %0d", gaps[0], gaps[1], gaps[2], gaps[3],
             gaps[4], gaps[5], gaps[6], gaps[7]);
  endtask

  // Symbol starts move 100 samples late at an occasion's first symbol, so
  // antenna 0's commands find no repetition and their repetitions are
  // discarded as they arrive. Every other block of the case must arrive.
  // The silent partitions see no symbol start, so each command sets their
  // overrun flag. The collector must not wait for their blocks. Partition 1
  // is kept silent, so that a collector that holds partition 0's block until
  // partition 1 has one hangs.
  task automatic test_late();
    if (!silent[1] || silent[0]) begin
      fail($sformatf("the late case silences partitions %08b, which must hold 1 and not 0 (meta.hex word 14)",
                     silent));
    end
    for (int p = 0; p < 8; p++) begin
      if (silent[p] && u_check.order_total[p][0] + u_check.order_total[p][1] + u_check.order_total[p][2]
                       + u_check.order_total[p][3] != 0) begin
        fail($sformatf("the case holds blocks of silent partition %0d", p));
      end else if (!silent[p] && u_check.order_total[p][0] >= u_check.order_total[p][1]) begin
        fail($sformatf("the case holds every block of partition %0d antenna 0", p));
      end
    end
    expect_case_flags(8'h08);
    error_limit = 400;
    run_case_blocks();
  endtask

  // A symbol start marked 200 samples late on every stream opens the second
  // window while the first window's repetition 1 is still being captured.
  // Each partition must send repetition 0 of the first occasion and both
  // repetitions of the second, the drop flag must be set from the cut on and
  // no command may be refused. With the probes bound, every page must be free
  // at the end.
  task automatic test_overlap();
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 4; a++) begin
        if (u_check.order_total[p][a] != 3) begin
          fail($sformatf("the case holds %0d blocks of partition %0d antenna %0d, expected 3",
                         u_check.order_total[p][a], p, a));
        end
      end
    end
    expect_case_flags(8'h04);
    error_limit = 400;
    run_case_blocks();
    check_free_pages();
  endtask

  task automatic check_free_pages();
    if (!probes_bound) begin
      $display("%s: page pools not probed", test_name);
      return;
    end
    $display("%s: pages free at the end %0d %0d %0d %0d %0d %0d %0d %0d", test_name, probe_free_pages[0],
             probe_free_pages[1], probe_free_pages[2], probe_free_pages[3], probe_free_pages[4], probe_free_pages[5],
             probe_free_pages[6], probe_free_pages[7]);
    for (int p = 0; p < 8; p++) begin
      if (probe_free_pages[p] != 64) begin
        fail($sformatf("partition %0d has %0d of 64 pages free at the end", p, probe_free_pages[p]));
      end
    end
  endtask

  // One partition's stream has bad parity on the groups that start two
  // symbols in a row, so the second occasion's OCC_START replaces the first's
  // before a symbol start reaches it. That partition must send every block of
  // the later occasions, under their own counts, and the others every block.
  task automatic test_missed();
    int held;
    if (damaged == 8'h00 || damaged[0] || meta[17] < 2) begin
      fail($sformatf("the missed case damages partitions %08b in %0d groups (meta.hex words 16 and 17)",
                     damaged, meta[17]));
      return;
    end
    for (int p = 0; p < 8; p++) begin
      held = u_check.order_total[p][0] + u_check.order_total[p][1] + u_check.order_total[p][2]
           + u_check.order_total[p][3];
      if (held != (damaged[p] ? 40 : 48)) begin
        fail($sformatf("the case holds %0d blocks of partition %0d", held, p));
      end
    end
    error_limit = 400;
    run_case_blocks();
  endtask

  // FORMAT = 3 is committed about 4,000 cycles before the sequencer's decision
  // for symbol 0 of slot 1, and FORMAT = 0 is written so that its data phase
  // ends +race cycles after the rising edge that takes the deciding sample.
  // The sequencer and the partitions must use one of the two values. Format
  // 3's first commands come 18,720 samples into the window, and format 0's
  // 55,776. If they find format 3's repetition 0 on every antenna, the blocks
  // of that repetition must equal the case's and no flag may be set, and both
  // sides then hold format 3 for the whole occasion (+whole waits for all four
  // repetitions). Otherwise no flag may be set by the time those blocks are
  // due, and the occasion must then arrive whole as format 0 (alt/expect.hex).
  task automatic test_race();
    longint decide_cycle;
    longint checkpoint;
    realtime decide_time;
    realtime period;
    realtime target;
    realtime phase_end;
    realtime late_by;
    int best;
    logic [31:0] data;
    logic flagged;

    if (reg2_count == 0 || reg3_count != 1 || follow_word == 0 || meta[9] == 0 || meta[10] == 0
        || meta[11] <= meta[10]) begin
      fail("the race case gives no commit, racing write, decision or command cycles (meta.hex words 6, 9 to 11)");
      return;
    end
    u_alt.load($sformatf("%s/alt", case_dir), int'(meta[9]));
    u_check.require_only(race_whole ? 4 : 1, 8'hFF);
    error_limit = 400;
    configure(1'b1);

    // The write ends on an hclk edge, so the stream starts up to two cycles
    // later to bring the first edge after the offset within a cycle of it.
    @(posedge clk);
    #(0.01);
    period = clk_rise_time - clk_rise_before;
    best = -1;
    for (int lead = 0; lead < 3; lead++) begin
      decide_time = clk_rise_time + real'(longint'(stream_offset + lead) + longint'(follow_word) * 9 / 2 + 3) * period;
      target = decide_time + race_offset * period;
      phase_end = hclk_rise_time + HCLK_PERIOD * $ceil((target - hclk_rise_time) / HCLK_PERIOD);
      if (best < 0 || phase_end - target < late_by) begin
        best = lead;
        late_by = phase_end - target;
      end
    end
    @(negedge clk);
    set_watchdog(longint'(stream_offset + best) + longint'(stream_words) * 9 / 2 + drain_cycles);
    start_stream(stream_offset + best);

    while (words_before(cycle) < change_word) begin
      @(posedge clk);
    end
    @(negedge hclk);
    write_settings(regs2, reg2_count);

    // the deciding word is presented in decide_cycle and taken at the next rising edge
    decide_cycle = stream_base + longint'(follow_word) * 9 / 2;
    while (cycle < decide_cycle - 30) begin
      @(posedge clk);
    end
    @(posedge clk);
    #(0.01);
    period = clk_rise_time - clk_rise_before;
    decide_time = clk_rise_time + real'(decide_cycle + 2 - cycle) * period;
    target = decide_time + race_offset * period;
    do begin
      @(negedge hclk);
    end while ($realtime + 1.5 * HCLK_PERIOD < target);
    u_ahb.write(regs3[0][47:32], regs3[0][31:0]);
    phase_end = $realtime - 0.1;
    $display("race: FORMAT = %0d ended its data phase %.2f clk cycles after the deciding sample (+race=%.2f)",
             regs3[0][31:0], (phase_end - decide_time) / period, race_offset);

    // format 3's repetition 0 on every antenna, or nothing and no flag
    checkpoint = stream_base + longint'(meta[10]) + 4 * longest_transform() + 20000;
    while (cycle < checkpoint && u_check.required_seen < u_check.required) begin
      @(posedge clk);
    end
    if (u_check.received == 0) begin
      @(negedge hclk);
      flagged = 1'b0;
      for (int p = 0; p < 8; p++) begin
        u_ahb.read(REG_PART_STS + 16'(4 * p), data);
        if (data[7:0] != 8'h00) begin
          fail($sformatf("no block of format 3 by cycle %0d and PART_STS[%0d] reads 0x%02h", checkpoint - stream_base,
                         p, data[7:0]));
          flagged = 1'b1;
        end
      end
      if (flagged) begin
        return;
      end
      $display("race: no command by cycle %0d, so the occasion must be format 0", cycle - stream_base);
      alt_chosen = 1'b1;
      u_check.require_only(0, 8'h00);
      while (u_alt.required_seen < u_alt.required && cycle < stream_base + longint'(stream_words) * 9 / 2
             + drain_cycles) begin
        @(posedge clk);
      end
      if (u_alt.required_seen < u_alt.required) begin
        fail($sformatf("format 0 sent %0d of its %0d blocks", u_alt.required_seen, u_alt.required));
      end
    end else begin
      while (u_check.required_seen < u_check.required && cycle < stream_base + longint'(stream_words) * 9 / 2
             + drain_cycles) begin
        @(posedge clk);
      end
      if (u_check.required_seen < u_check.required) begin
        fail($sformatf("format 3 sent %0d of the %0d blocks required", u_check.required_seen, u_check.required));
      end
    end
    repeat (1000) @(posedge clk);
    if (u_check.received + u_alt.received != u_check.required_seen + u_alt.required_seen) begin
      fail($sformatf("%0d blocks arrived that neither outcome holds", u_check.received + u_alt.received
                     - u_check.required_seen - u_alt.required_seen));
    end
    @(negedge hclk);
    for (int p = 0; p < 8; p++) begin
      u_ahb.check(REG_PART_STS + 16'(4 * p), 32'hFF, 32'h0);
    end
    $display("race: the occasion was sent as format %0d, %0d blocks", alt_chosen ? 0 : 3,
             alt_chosen ? u_alt.required_seen : u_check.required_seen);
  endtask

  // Core reset, or both resets, at their minimum lengths. The release falls in
  // a cycle that presents a stream word, and an AHB access is presented in the
  // first hclk cycle after. The stream then stops at a group boundary and the
  // design is configured again.
  task automatic reset_in_traffic(input logic with_ahb);
    real fraction;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    logic aborted;
    int lead;

    // align the release with a presented word, 18 cycles ahead
    do begin
      @(posedge clk);
    end while ((cycle + longint'(CORE_RESET_CYCLES) - stream_base) % 9 != 0
               && (cycle + longint'(CORE_RESET_CYCLES) - stream_base) % 9 != 4);
    fraction = 18.0 * clk_period + real'(random_range(50, 850)) / 1000.0 * clk_period;
    lead = random_range(0, 6);
    branches_done = 0;
    fork
      begin
        #(fraction);
        rst_n = 1'b0;
        if (with_ahb) begin
          hresetn = 1'b0;
          #(AHB_RESET_CYCLES * HCLK_PERIOD);
          hresetn = 1'b1;
          #(CORE_RESET_CYCLES * clk_period - AHB_RESET_CYCLES * HCLK_PERIOD);
        end else begin
          #(CORE_RESET_CYCLES * clk_period);
        end
        rst_n = 1'b1;
        branches_done++;
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(posedge clk);
        if (smp_valid[0] !== 1'b1) begin
          fail("no stream word in the first clk cycle after the core reset");
        end
        branches_done++;
      end
    join_none
    if (with_ahb) begin
      // a core read in flight when both resets start
      #(fraction - real'(lead) * HCLK_PERIOD - 0.1);
      @(negedge hclk);
      u_ahb.transfer(1'b0, REG_PART_STS + 16'h4, 3'd2, 1'b1, 32'h0, data, error, aborted);
      if (!aborted && error) begin
        fail("PART_STS read cut by the resets gave ERROR");
      end
      wait (hresetn === 1'b0);
      wait (hresetn === 1'b1);
      u_ahb.check(REG_PART_STS + 16'h8, 32'hFF, 32'h0);
    end else begin
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      u_ahb.check(REG_PART_STS, 32'hFF, 32'h0);
    end
    wait (branches_done == 2);
    stop_stream_after(4);
    @(negedge hclk);

    u_ahb.read(REG_STATUS, status);
    if (!with_ahb && !status[1]) begin
      fail("STATUS.CORE_RESET not set after a core reset");
    end
    u_ahb.write(REG_STATUS, 32'h2);
    u_ahb.check(REG_STATUS, 32'h2, 32'h0);
    write_settings(regs, reg_count);
    for (int p = 0; p < 8; p++) begin
      u_ahb.write(REG_PART_STS + 16'(4 * p), 32'hFF);
    end
    wait_core_idle();
    for (int p = 0; p < 8; p++) begin
      u_ahb.check(REG_PART_STS + 16'(4 * p), 32'hFF, 32'h0);
    end
    $display("%0s at cycle %0d after %0d blocks, %0d cut; restarting the stream",
             with_ahb ? "both resets" : "a core reset", cycle, u_check.received, u_check.cut_blocks);
    u_check.restart();
  endtask

  // AHB resets in mid-traffic, each starting at a different point of a
  // configuration write or status read that crosses to the core. The write
  // carries the value the core already has, so the core keeps running and
  // every block must still match.
  task automatic ahb_reset_sweep(input int count);
    logic [31:0] data;
    logic error;
    logic aborted;
    logic [15:0] address;
    logic [31:0] value;
    real delay;

    for (int k = 0; k < count; k++) begin
      @(negedge hclk);
      case (k % 3)
        0: begin
          address = REG_NCO_INC + 16'(4 * ((5 * k) % 32));
          value = case_setting(address, change_written);
        end
        1: begin
          address = REG_PART_STS + 16'(4 * (k % 8));
          value = 32'h0;
        end
        default: begin
          address = REG_FORMAT;
          value = case_setting(REG_FORMAT, change_written);
        end
      endcase

      // keep the release 100 ps or more away from an hclk edge
      delay = real'((k / 3) % 6) * HCLK_PERIOD + real'(random_range(100, 1150)) / 1000.0
            + (random_range(0, 1) == 1 ? 1.25 : 0.0);
      pulses_done = 0;
      fork
        begin
          #(delay);
          hresetn = 1'b0;
          #(AHB_RESET_CYCLES * HCLK_PERIOD);
          hresetn = 1'b1;
          pulses_done++;
        end
      join_none
      u_ahb.transfer(k % 3 != 1, address, 3'd2, 1'b1, value, data, error, aborted);
      wait (pulses_done == 1);
      if (!aborted && error) begin
        fail($sformatf("transfer to 0x%04h around an AHB reset gave ERROR", address));
      end

      // first cycle after the reset
      if (k % 2 == 0) begin
        u_ahb.check(REG_PART_STS + 16'(4 * (k % 8)), 32'hFF, 32'h0);
      end else begin
        u_ahb.check(REG_CTRL, 32'h3, 32'h0);
      end
      u_ahb.check(REG_FORMAT, 32'hF, 32'h0);
      u_ahb.check(REG_STATUS, 32'h2, 32'h0);
      if (irq !== 1'b0) begin
        fail("irq high after an AHB reset");
      end
      repeat (random_range(20, 600)) @(posedge clk);
      @(negedge hclk);
    end
    $display("%0d AHB resets done by cycle %0d", count, cycle);
  endtask

  // MAIN
  initial begin
    errors = 0;
    armed = 1'b0;
    lanes = 0;
    cycle = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    res_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 8; p++) begin
      smp_valid[p] = 1'b0;
      smp_data[p] = '0;
    end
    stream_mode = STREAM_IDLE;
    stream_base = 0;
    stream_length = 0;
    stream_stop = 1 << 30;
    stream_end_cycle = -1;
    ready_mode = READY_HIGH;
    ready_left = 0;
    ready_duty = 100;
    watchdog_cycle = 2_000_000;
    drain_cycles = 0;
    error_limit = MAX_ERRORS;
    plan_count = 0;

    test_name = "workload";
    case_name = "";
    ahb_resets = 0;
    block_limit = 0;
    reg2_count = 0;
    reg3_count = 0;
    silent = '0;
    damaged = '0;
    lanes2_words = 0;
    probes_bound = 1'b0;
    probe_errors = 0;
    ready_in_reset = 1'b0;
    reset_low_edges = 0;
    ready_reported = 1'b0;
    alt_chosen = 1'b0;
    race_offset = 3.0;
    race_whole = $test$plusargs("whole");
    void'($value$plusargs("race=%f", race_offset));
    change_written = 1'b0;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ahb_resets=%d", ahb_resets));
    void'($value$plusargs("blocks=%d", block_limit));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    ready_state = 32'h2545_F491 ^ (seed * 32'h0001_0001 + 7);

    // let the initial blocks of the bench modules run first
    #(0.01);

    if (case_name != "") begin
      load_case();
      stream_length = stream_words;
      watchdog_cycle = longint'(stream_words) * 9 / 2 + longint'(table_count) * 40 + 200_000;
    end else if (test_name != "ahb") begin
      fail($sformatf("test %s needs +case", test_name));
      finish_run();
    end

    power_on();
    $display("FIGURE lanes %0d", lanes);
    if (case_name != "") begin
      load_results();
    end

    // the last repetition's four transforms and their blocks may follow the last stream word
    drain_cycles = 4 * longest_transform() + 20000;

    case (test_name)
      "ahb": test_ahb();
      "workload": test_workload();
      "errors": test_errors();
      "drop": test_drop();
      "fmt3": test_fmt3();
      "refuse": test_refuse();
      "flush": test_flush();
      "late": test_late();
      "overlap": test_overlap();
      "missed": test_missed();
      "race": test_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d blocks checked, %0d cycles with a word held, longest hold %0d, ending at cycle %0d",
             test_name, u_check.received, u_check.held_cycles, u_check.longest_hold, cycle);
    finish_run();
  end

endmodule
