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
  int occasions;
  int blocks;
  int ahb_resets;
  logic armed;
  int errors;
  int lanes;

  // CASE FILES
  logic [63:0] meta [16];
  logic [47:0] regs [256];
  logic [47:0] regs2 [256];
  logic [51:0] tables [4096];
  int reg_count;
  int reg2_count;
  int table_count;
  int stream_words;
  int result_words;
  int stream_offset;
  int change_word;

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

  // DESIGN
  assign hready = hreadyout;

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
    .hresp(hresp),
    .hrdata(hrdata)
  );

  tb_result_checker u_check (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed),
    .cycle(cycle),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  for (genvar p = 0; p < 8; p++) begin : gen_stream
    tb_stream_source #(.PART(p)) u_source ();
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

  task automatic load_streams(input string directory, input int count);
    gen_stream[0].u_source.load(directory, count);
    gen_stream[1].u_source.load(directory, count);
    gen_stream[2].u_source.load(directory, count);
    gen_stream[3].u_source.load(directory, count);
    gen_stream[4].u_source.load(directory, count);
    gen_stream[5].u_source.load(directory, count);
    gen_stream[6].u_source.load(directory, count);
    gen_stream[7].u_source.load(directory, count);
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
    return errors + u_ahb.errors + u_check.errors;
  endfunction

  task automatic finish_run();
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
    if (total_errors() > MAX_ERRORS) begin
      fail("too many errors");
      finish_run();
    end
  end

  task automatic set_watchdog(input longint cycles);
    watchdog_cycle = cycle + cycles;
  endtask

  // IRQ
  always @(posedge hclk) begin
    if (armed && hresetn && u_ahb.reset_edges > 3 && $isunknown(irq)) begin
      fail("irq unknown");
    end
  end

  // CASE FILES
  task automatic load_case();
    for (int i = 0; i < 16; i++) begin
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
    change_word = int'(meta[6]);
    if (stream_words == 0 || result_words == 0 || reg_count == 0) begin
      fail($sformatf("case %s has no stream, results or settings (meta.hex missing?)", case_name));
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
    if (test_name == "change") begin
      reg2_count = 0;
      for (int i = 0; i < 256; i++) begin
        regs2[i] = '1;
      end
      $readmemh($sformatf("%s/regs2.hex", case_dir), regs2);
      while (reg2_count < 256 && regs2[reg2_count] !== '1) begin
        reg2_count++;
      end
    end
    load_streams(case_dir, stream_words);
    u_check.load(case_dir, result_words);
    if (occasions > 0 || blocks > 0) begin
      u_check.set_target(occasions > 0 ? occasions : 1 << 30, blocks > 0 ? blocks : 1 << 30);
    end
  endtask

  function automatic logic [31:0] case_setting(input logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < reg_count; i++) begin
      if (regs[i][47:32] == address) begin
        value = regs[i][31:0];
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
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + 400000);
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
    fork
      u_ahb.scramble(random_range(4, 100), next_random(random_state));
      repeat (noise_cycles) @(posedge clk);
    join
    fraction = real'(random_range(50, 850)) / 1000.0 * clk_period;
    #(fraction);
    u_ahb.go_idle();
    stream_mode = STREAM_IDLE;
    ready_mode = READY_HIGH;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(AHB_RESET_CYCLES * HCLK_PERIOD);
        hresetn = 1'b1;
        read_id();
        wait (rst_n === 1'b1);
        @(negedge hclk);
        u_ahb.check(REG_PART_STS, 32'hFF, 32'h0);
      end
      begin
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk);
        armed = 1'b1;
      end
    join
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

  task automatic wait_irq(input logic level, input int cycles);
    int waited;
    waited = 0;
    while (irq !== level && waited < cycles) begin
      @(posedge hclk);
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
        if (irq !== 1'b1) begin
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
  // Finds where each repetition's transforms are queued, from the symbol
  // starts of stream 0 and the case settings, for the latency figures.
  int plan_count;
  longint plan_cycle [256];
  int plan_repetition [256];

  task automatic plan_occasions();
    int starts [4096];
    int start_count;
    int first;
    logic [35:0] word;
    logic [3:0] format;
    logic [31:0] occ;
    logic [31:0] setting;
    longint prefix;
    longint repetitions;
    longint length;
    longint tail;
    longint spacing;
    logic long_format;
    longint period;
    longint offset;
    longint count;
    longint samples;
    longint symbol;
    longint window;
    longint open_until;
    longint queue;
    longint cp;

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

    format = 4'(case_setting(REG_FORMAT));
    occ = case_setting(REG_OCC);
    setting = case_setting(REG_CP_LEN);
    prefix = longint'(setting[13:0]);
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
    period = longint'(occ[11:8]) + 1;
    offset = longint'(occ[15:12]);
    count = long_format ? 1 : longint'(occ[7:4]);
    samples = longint'(stream_words) / 4;
    open_until = -1;

    for (longint slot = 0; longint'(first) + slot * longint'(SLOT_SAMPLES) < samples; slot++) begin
      if (slot % period == offset) begin
        for (longint j = 0; j < count; j++) begin
          symbol = long_format ? 0 : longint'(occ[3:0]) + j * spacing;
          if (symbol > 13 || (slot == 0 && symbol < 2)) begin
            continue;
          end
          window = longint'(first) + slot * longint'(SLOT_SAMPLES)
                 + (symbol == 0 ? 0 : 2224 + (symbol - 1) * 2192);
          cp = prefix + (!long_format && symbol == 0 ? 32 : 0);
          if (window < open_until) begin
            continue;
          end
          open_until = window + cp + repetitions * length + tail;
          for (longint r = 0; r < repetitions && plan_count < 256; r++) begin
            queue = window + cp + (r + 1) * length + tail + 32 - 1;
            if (queue < samples) begin
              plan_cycle[plan_count] = stream_base + queue * 18;
              plan_repetition[plan_count] = int'(r);
              plan_count++;
            end
          end
        end
      end
    end
  endtask

  // Cycles from a repetition's queue condition to the last word of the
  // block of partition 0 and the given antenna: -1 if the block is missing,
  // -2 if the plan puts another repetition there.
  function automatic longint block_latency(input int antenna, input int order);
    int b;
    b = u_check.find_block(0, antenna, order);
    if (b < 0 || order >= plan_count || !u_check.block_seen[b]) begin
      return -1;
    end
    if (int'(u_check.lines[u_check.block_start[b]][45:42]) != plan_repetition[order]) begin
      return -2;
    end
    return u_check.block_done_cycle[b] - plan_cycle[order];
  endfunction

  task automatic report_latency(input string figure, input int antenna, input logic worst);
    longint latency;
    longint value;
    value = -1;
    for (int k = 0; k < plan_count && (worst || k == 0); k++) begin
      latency = block_latency(antenna, k);
      if (latency == -2 || (latency == -1 && k == 0)) begin
        fail($sformatf("no %s: occasion plan and result blocks disagree at repetition %0d", figure, k));
        return;
      end
      if (latency > value) begin
        value = latency;
      end
    end
    $display("FIGURE %s %0d", figure, value);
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
  endtask

  task automatic test_case();
    logic sweep_done;
    sweep_done = 1'b1;
    configure(1'b1);
    if (test_name == "change") begin
      fork
        begin
          while (stream_mode != STREAM_RUN || words_before(cycle) < change_word) begin
            @(posedge clk);
          end
          @(negedge hclk);
          write_settings(regs2, reg2_count);
        end
      join_none
    end
    if (ahb_resets > 0) begin
      sweep_done = 1'b0;
      fork
        begin
          while (stream_mode != STREAM_RUN
                 || (u_check.received == 0 && words_before(cycle) < stream_words / 5 * 3)) begin
            @(posedge clk);
          end
          @(negedge hclk);
          ahb_reset_sweep(ahb_resets);
          sweep_done = 1'b1;
        end
      join_none
    end
    run_pass();
    wait (sweep_done);
    quiet_end();
    if (test_name == "workload") begin
      plan_occasions();
      report_latency("dft139_cycles", 0, 1'b0);
      report_latency("symbol_cycles", 3, 1'b1);
    end else if (meta[5][0]) begin
      plan_occasions();
      report_latency("dft839_cycles", 0, 1'b0);
    end
  endtask

  task automatic test_errors();
    logic [7:0] expected [8];
    test_case();
    stop_stream_after(0);
    for (int p = 0; p < 8; p++) begin
      expected[p] = stream_flags(p, stream_stop < stream_length ? stream_stop : stream_length);
    end
    $display("status flags expected from the stream: %h %h %h %h %h %h %h %h", expected[0], expected[1],
             expected[2], expected[3], expected[4], expected[5], expected[6], expected[7]);
    @(negedge hclk);
    check_status(expected);
  endtask

  // Core reset, or both resets, in mid-traffic at their minimum lengths. The
  // release falls in a cycle that presents a stream word, and an AHB access is
  // presented in the first hclk cycle after. The stream then stops at a group
  // boundary, the design is configured again and the stream restarts from
  // word 0, so the blocks after the reset match the case exactly.
  task automatic test_reset(input logic with_ahb);
    real fraction;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    logic aborted;
    int lead;

    configure(1'b1);
    @(negedge clk);
    set_watchdog(longint'(stream_offset) + longint'(stream_words) * 9 / 2 + 400000);
    start_stream(stream_offset);
    // start the reset while a block is on the result port
    while (u_check.required_seen < (u_check.required + 1) / 2 || u_check.current_length == 0) begin
      @(posedge clk);
    end
    repeat (random_range(0, 200)) @(posedge clk);

    // align the release with a presented word, 18 cycles ahead
    do begin
      @(posedge clk);
    end while ((cycle + longint'(CORE_RESET_CYCLES) - stream_base) % 9 != 0
               && (cycle + longint'(CORE_RESET_CYCLES) - stream_base) % 9 != 4);
    fraction = 18.0 * clk_period + real'(random_range(50, 850)) / 1000.0 * clk_period;
    lead = random_range(0, 6);
    fork
      begin
        #(fraction);
        rst_n = 1'b0;
        if (with_ahb) begin
          hresetn = 1'b0;
        end
        fork
          begin
            #(CORE_RESET_CYCLES * clk_period);
            rst_n = 1'b1;
          end
          begin
            if (with_ahb) begin
              #(AHB_RESET_CYCLES * HCLK_PERIOD);
              hresetn = 1'b1;
            end
          end
        join
      end
      begin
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
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(posedge clk);
        if (smp_valid[0] !== 1'b1) begin
          fail("no stream word in the first clk cycle after the core reset");
        end
      end
    join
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
    $display("reset at cycle %0d after %0d blocks, %0d cut; restarting the stream", cycle, u_check.received,
             u_check.cut_blocks);
    u_check.restart();
    run_pass();
    quiet_end();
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
          value = case_setting(address);
        end
        1: begin
          address = REG_PART_STS + 16'(4 * (k % 8));
          value = 32'h0;
        end
        default: begin
          address = REG_FORMAT;
          value = case_setting(REG_FORMAT);
        end
      endcase

      // keep the release 100 ps or more away from an hclk edge
      delay = real'((k / 3) % 6) * HCLK_PERIOD + real'(random_range(100, 1150)) / 1000.0
            + (random_range(0, 1) == 1 ? 1.25 : 0.0);
      fork
        u_ahb.transfer(k % 3 != 1, address, 3'd2, 1'b1, value, data, error, aborted);
        begin
          #(delay);
          hresetn = 1'b0;
          #(AHB_RESET_CYCLES * HCLK_PERIOD);
          hresetn = 1'b1;
        end
      join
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
    drain_cycles = 120000;
    plan_count = 0;

    test_name = "workload";
    case_name = "";
    occasions = 0;
    blocks = 0;
    ahb_resets = 0;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("occasions=%d", occasions));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("ahb_resets=%d", ahb_resets));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    ready_state = 32'h2545_F491 ^ (seed * 32'h0001_0001 + 7);

    // let the initial blocks of the bench modules run first
    #(0.01);

    if (case_name != "") begin
      load_case();
      stream_length = stream_words;
      watchdog_cycle = longint'(stream_words) * 9 / 2 + 2_000_000;
    end else if (test_name != "ahb") begin
      fail($sformatf("test %s needs +case", test_name));
      finish_run();
    end

    power_on();
    $display("FIGURE lanes %0d", lanes);

    case (test_name)
      "ahb": test_ahb();
      "workload", "long", "change": test_case();
      "ahb_reset": begin
        if (ahb_resets == 0) begin
          ahb_resets = 16;
        end
        test_case();
      end
      "stall": begin
        ready_mode = READY_STALL;
        test_case();
      end
      "errors": test_errors();
      "core_reset": test_reset(1'b0);
      "both_resets": test_reset(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d blocks checked, %0d cycles with a word held, longest hold %0d, ending at cycle %0d",
             test_name, u_check.received, u_check.held_cycles, u_check.longest_hold, cycle);
    finish_run();
  end

endmodule
