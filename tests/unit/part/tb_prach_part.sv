// Partition smoke test: A1 occasions on four antennas, their blocks against the reference model.
module tb_prach_part;

  import prach_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  part_id = 3'd3;
  logic        smp_valid = 1'b0;
  logic [35:0] smp_data = '0;
  logic        bc_valid = 1'b0;
  logic [7:0]  bc_cmd = '0;
  logic [38:0] bc_word0 = '0;
  logic [38:0] bc_word1 = '0;
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic [7:0]  sts_flags;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_credit;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  prach_part dut (.*);

  always #0.4521 clk = ~clk;

  // STIMULUS FILES
  // With +refuse the stream holds two occasions. The framer is stalled while
  // the first one's eight transforms run, so the result queue fills after
  // five blocks and the last three commands discard their repetitions. The
  // second occasion's commands must then take their own repetitions.
  //
  // With +owe antenna 1's first command comes while its repetition is still
  // being captured. It is refused, and the repetition is discarded as stale
  // when it arrives. With +mismatch antenna 2's first command has the long
  // size and discards its repetition. With +flush (two occasions) the stream
  // pauses in the first occasion's second repetition, with the second
  // occasion armed. A FLUSH during antenna 1's transform drops the rest, a
  // command then has no arm to belong to and is refused, and a second FLUSH
  // finds nothing left. The second occasion is armed again and must come out
  // whole, two counts on, since the flushed arm took a count.
  //
  // With +cut (stream from --late) the second window opens 280 samples into
  // the first one's second repetition. That repetition is dropped with a
  // descriptor on every antenna, its pages go back, and its commands run in
  // step without a block. With +replace (stream from --missed) the first two
  // symbol starts are lost, so the second arm replaces the first. The first
  // occasion's commands come while the stream runs, as the sequencer would
  // send them, and are refused. The second occasion must come out whole with
  // its own count, 1.
  localparam int MAX_WORDS = 36400;
  localparam int MAX_BLOCKS = 16;
  localparam int BLOCK_WORDS = 71;
  localparam int REP_WORDS = 35;

  logic [35:0]  stream [MAX_WORDS];
  logic [38:0]  chirp_words [140];
  logic [38:0]  filter_words [512];
  logic [31:0]  settings [9];
  logic [63:0]  expect_words [MAX_BLOCKS * BLOCK_WORDS];
  logic [127:0] ring_words [4 * 4 * REP_WORDS];
  string        dir;
  bit           refuse;
  bit           owe;
  bit           mismatch;
  bit           flush;
  bit           cut;
  bit           replace;
  int           flags_from;   // first block sent with the overrun flag
  logic [7:0]   flags_always; // flags of every block and at the end
  int           occ_second;   // count of the second occasion's blocks
  int           occasions;
  int           windows;      // windows whose repetitions the ring words hold
  int           words;
  int           blocks_due;
  int           block_order [MAX_BLOCKS];

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    refuse = $test$plusargs("refuse");
    owe = $test$plusargs("owe");
    mismatch = $test$plusargs("mismatch");
    flush = $test$plusargs("flush");
    cut = $test$plusargs("cut");
    replace = $test$plusargs("replace");
    $readmemh({dir, "/stream.hex"}, stream);
    $readmemh({dir, "/chirp.hex"}, chirp_words);
    $readmemh({dir, "/filter.hex"}, filter_words);
    $readmemh({dir, "/settings.hex"}, settings);
    $readmemh({dir, "/expect.hex"}, expect_words);
    $readmemh({dir, "/ring.hex"}, ring_words);
    occasions = (settings[7] != 0) ? 2 : 1;
    windows = replace ? 1 : occasions;
    words = int'(settings[8]);
    flags_from = MAX_BLOCKS;
    flags_always = 8'h00;
    occ_second = 1;
    if (refuse) begin
      blocks_due = 13;
      block_order = '{0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 0, 0, 0};
      flags_from = 1;
    end else if (owe) begin
      blocks_due = 8 * occasions - 1;
      block_order = '{0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0};
      flags_from = 0;
    end else if (mismatch) begin
      blocks_due = 8 * occasions - 1;
      block_order = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0};
      flags_from = 2;
    end else if (flush) begin
      blocks_due = 10;
      block_order = '{0, 1, 8, 9, 10, 11, 12, 13, 14, 15, 0, 0, 0, 0, 0, 0};
      flags_from = 2;
      occ_second = 2;
    end else if (cut) begin
      blocks_due = 12;
      block_order = '{0, 1, 2, 3, 8, 9, 10, 11, 12, 13, 14, 15, 0, 0, 0, 0};
      flags_always = 8'h04;
    end else if (replace) begin
      blocks_due = 8;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        block_order[b] = b;
      end
      flags_always = 8'h09;
    end else begin
      blocks_due = 8 * occasions;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        block_order[b] = b;
      end
    end
  end

  // SCHEDULE FOR N = 139
  localparam int C = CYC_PER_PAIR;
  localparam int PAIRS_CHIRP = 70;
  localparam int PAIRS_FILTER = 256;
  localparam int S_FILT = 1 + PAIRS_CHIRP * C + DRAIN + 8 * (128 * C + DRAIN);
  localparam int S_POST = S_FILT + PAIRS_FILTER * C + DRAIN + 9 * (128 * C + DRAIN);
  localparam int T_DFT = S_POST + PAIRS_CHIRP * C + DRAIN;

  // RESULT COLLECTION AND CREDITS
  // Each word's credit comes back four cycles later, or once the stall ends.
  int         errors = 0;
  int         received = 0;
  logic [3:0] credit_line = '0;
  bit         stall = 1'b0;
  int         owed = 0;

  assign res_credit = credit_line[3];

  always @(posedge clk) begin
    logic give;
    owed = owed + int'(rst_n && res_valid);
    give = !stall && owed > 0;
    owed = owed - int'(give);
    credit_line <= {credit_line[2:0], give};
    if (rst_n && res_valid) begin
      int block;
      int word;
      int source;
      logic [63:0] head;
      logic [7:0]  want_flags;
      logic [7:0]  want_occ;
      block = received / BLOCK_WORDS;
      word = received % BLOCK_WORDS;
      source = block_order[block < MAX_BLOCKS ? block : 0];
      head = expect_words[source * BLOCK_WORDS];
      want_flags = flags_always | ((block >= flags_from) ? 8'h08 : 8'h00);
      want_occ = replace ? 8'd1 : (source < 8) ? 8'd0 : 8'(occ_second);
      if (block >= blocks_due) begin
        $error("word after the last expected block");
        errors++;
      end else if (word == 0) begin
        $display("block %0d: antenna %0d rep %0d exponent %0d occasion %0d flags %h", block,
                 res_data[55:54], res_data[45:42], res_data[41:36], res_data[53:46], res_data[23:16]);
        if (res_data[63:56] !== {4'hA, 1'b0, part_id} || res_data[55:54] !== head[17:16] ||
            res_data[53:46] !== want_occ || res_data[45:42] !== head[11:8] ||
            res_data[41:36] !== head[5:0] || res_data[35:24] !== 12'd139 ||
            res_data[23:16] !== want_flags || res_data[15:0] !== 16'h0) begin
          $error("block %0d header %h, expected antenna %0d rep %0d exponent %0d occasion %0d flags %h",
                 block, res_data, head[17:16], head[11:8], head[5:0], want_occ, want_flags);
          errors++;
        end
      end else if (res_data !== expect_words[source * BLOCK_WORDS + word]) begin
        if (errors < 20) begin
          $error("block %0d word %0d: %h, expected %h", block, word, res_data,
                 expect_words[source * BLOCK_WORDS + word]);
        end
        errors++;
      end
      if (block < blocks_due && res_last !== (word == BLOCK_WORDS - 1)) begin
        $error("block %0d word %0d: res_last %b", block, word, res_last);
        errors++;
      end
      received++;
    end
  end

  // CAPTURE CHECK
  // Ring writes are compared on the way in, so that a mismatch in the blocks
  // can be put down to the front end or to the engine. Each repetition must
  // start on a page that no other repetition holds, and fill it in word order.
  // A repetition that a newer window cuts is followed by the first word of
  // the next one.
  int         capture_errors = 0;
  int         captured = 0;
  int         written [4] = '{0, 0, 0, 0};
  logic [5:0] page_of [4];
  int         owner [64];
  int         pages_taken = 0;

  initial begin
    for (int p = 0; p < 64; p++) begin
      owner[p] = -1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 64; p++) begin
        if (dut.u_capture.page_free[p]) begin
          owner[p] = -1;
        end
      end
    end
    if (rst_n && dut.u_capture.in_valid && dut.u_capture.in_first) begin
      int antenna;
      antenna = int'(dut.u_capture.in_ant);
      written[antenna] = (written[antenna] + REP_WORDS - 1) / REP_WORDS * REP_WORDS;
    end
    if (rst_n && dut.cap_req && dut.cap_gnt) begin
      int         antenna;
      int         number;
      int         x;
      logic [5:0] page;
      antenna = int'(dut.u_capture.hold_ant);
      number = written[antenna];
      x = number % REP_WORDS;
      page = {dut.cap_addr[10], dut.cap_addr[6:2]};
      captured++;
      if (number >= REP_WORDS * 2 * windows || dut.cap_addr[7] !== 1'b0 ||
          dut.cap_addr[9:8] !== 2'(x) || dut.cap_addr[1:0] !== 2'(x >> 2)) begin
        $error("capture write %0d of antenna %0d at address %h", number, antenna, dut.cap_addr);
        capture_errors++;
      end else if (dut.cap_data !== ring_words[antenna * 2 * windows * REP_WORDS + number]) begin
        if (capture_errors < 10) begin
          $error("capture antenna %0d word %0d: %h, expected %h", antenna, number, dut.cap_data,
                 ring_words[antenna * 2 * windows * REP_WORDS + number]);
        end
        capture_errors++;
      end
      if (x % 16 == 0) begin
        if (owner[page] != -1) begin
          $error("antenna %0d takes page %0d, which repetition %0d holds", antenna, page, owner[page]);
          capture_errors++;
        end
        owner[page] = 4 * (number / REP_WORDS) + antenna;
        page_of[antenna] = page;
        pages_taken++;
      end else if (page !== page_of[antenna]) begin
        $error("antenna %0d word %0d on page %0d, its repetition is on page %0d", antenna, number, page,
               page_of[antenna]);
        capture_errors++;
      end
      written[antenna]++;
    end
  end

  // DRIVERS
  // Commands may be sent with the stream words that inject names.
  logic [7:0] inject [int];

  task automatic command(logic [7:0] value);
    @(posedge clk);
    bc_cmd <= value;
    bc_valid <= 1'b0;
    @(posedge clk);
    bc_cmd <= 8'h00;
  endtask

  task automatic cfg_write(logic [7:0] addr, logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= addr;
    cfg_data <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic send_stream(int first_word, int end_word);
    int index;
    index = first_word;
    while (index < end_word) begin
      for (int phase = 0; phase < 9; phase++) begin
        @(posedge clk);
        if ((phase == 0 || phase == 4) && index < end_word) begin
          smp_valid <= 1'b1;
          smp_data <= stream[index];
          if (inject.exists(index)) begin
            bc_cmd <= inject[index];
          end else begin
            bc_cmd <= (index == 4 * settings[6] || (settings[7] != 0 && index == 4 * settings[7]))
                      ? {BC_OCC_START, 5'b00001} : 8'h00;
          end
          index++;
        end else begin
          smp_valid <= 1'b0;
          smp_data <= 'x;
          bc_cmd <= 8'h00;
        end
      end
    end
    @(posedge clk);
    smp_valid <= 1'b0;
  endtask

  // Table pair k of a phase that starts at S must be driven S + 4 + k·C cycles
  // after DFT_START was driven, one cycle ahead of the input register.
  task automatic transform(logic [1:0] antenna, bit long_size = 1'b0, int flush_cycle = -1);
    for (int cycle = 0; cycle < T_DFT; cycle++) begin
      int offset;
      int pair;
      @(posedge clk);
      bc_cmd <= (cycle == 0) ? {BC_DFT_START, 2'b00, long_size, antenna}
                : (cycle == flush_cycle) ? {BC_FLUSH, 5'b00000} : 8'h00;
      bc_valid <= 1'b0;
      bc_word0 <= 'x;
      bc_word1 <= 'x;
      if (cycle >= 1 + 4 && (cycle - 1 - 4) % C == 0 && (cycle - 1 - 4) / C < PAIRS_CHIRP) begin
        pair = (cycle - 1 - 4) / C;
        bc_valid <= 1'b1;
        bc_word0 <= chirp_words[2 * pair];
        bc_word1 <= chirp_words[2 * pair + 1];
      end
      offset = cycle - S_FILT - 4;
      if (offset >= 0 && offset % C == 0 && offset / C < PAIRS_FILTER) begin
        pair = offset / C;
        bc_valid <= 1'b1;
        bc_word0 <= filter_words[2 * pair];
        bc_word1 <= filter_words[2 * pair + 1];
      end
      offset = cycle - S_POST - 4;
      if (offset >= 0 && offset % C == 0 && offset / C < PAIRS_CHIRP) begin
        pair = offset / C;
        bc_valid <= 1'b1;
        bc_word0 <= chirp_words[2 * pair];
        bc_word1 <= chirp_words[2 * pair + 1];
      end
    end
  endtask

  initial begin
    logic [7:0] want_flags;

    repeat (64) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if ($isunknown({sts_flags, res_valid, scan_out})) begin
      $error("control outputs unknown after reset");
      errors++;
    end

    cfg_write(CFG_FORMAT, settings[0]);
    cfg_write(CFG_CP_LEN, settings[1]);
    for (int a = 0; a < 4; a++) begin
      cfg_write({3'b000, part_id, 2'(a)}, settings[2 + a]);
      cfg_write({3'b000, part_id + 3'd1, 2'(a)}, 32'h00ffffff);
    end

    if (owe) begin
      inject[4 * 500 + 1] = {BC_DFT_START, 3'b000, 2'd1};
    end

    // The sequencer opens the first occasion's window at the first symbol
    // start (stream sample 100) and queues repetition r once CP + (r + 1)·L
    // + T + 32 samples of it have passed. It issues the four commands from
    // there a transform (304 samples) apart.
    if (replace) begin
      for (int rep = 0; rep < 2; rep++) begin
        for (int a = 0; a < 4; a++) begin
          inject[4 * (100 + 288 + (rep + 1) * 2048 + 96 + a * 304) + 1] = {BC_DFT_START, 3'b000, 2'(a)};
        end
      end
    end

    if (flush) begin
      send_stream(0, 4 * 3400);
      repeat (6000) @(posedge clk);
      transform(2'd0);
      transform(2'd1, 1'b0, 1000);
      repeat (500) @(posedge clk);
      command({BC_DFT_START, 3'b000, 2'd2});
      repeat (500) @(posedge clk);
      if (sts_flags !== 8'h08) begin
        $error("status flags %h after a command with no arm, expected 08", sts_flags);
        errors++;
      end
      command({BC_FLUSH, 5'b00000});
      repeat (2000) @(posedge clk);
      for (int a = 0; a < 4; a++) begin
        if (dut.u_capture.queue_count[a] != 3'd0) begin
          $error("antenna %0d after the flush: %0d queued", a, dut.u_capture.queue_count[a]);
          errors++;
        end
        written[a] = 2 * REP_WORDS;
      end
      if (dut.u_capture.page_free !== '1) begin
        $error("pages not returned by the flush: free map %h", dut.u_capture.page_free);
        errors++;
      end
      inject[4 * 3400] = {BC_OCC_START, 5'b00001};
      send_stream(4 * 3400, words);
      repeat (6000) @(posedge clk);
      for (int rep = 0; rep < 2; rep++) begin
        for (int a = 0; a < 4; a++) begin
          transform(2'(a));
        end
      end
    end else begin
      send_stream(0, words);
      repeat (6000) @(posedge clk);

      stall = refuse;
      for (int occ = replace ? 1 : 0; occ < occasions; occ++) begin
        for (int rep = 0; rep < 2; rep++) begin
          for (int a = 0; a < 4; a++) begin
            if (owe && occ == 0 && rep == 0 && a == 1) begin
              continue;
            end
            if (mismatch && occ == 0 && rep == 0 && a == 2) begin
              repeat (500) @(posedge clk);
            end
            transform(2'(a), mismatch && occ == 0 && rep == 0 && a == 2);
          end
        end
        if (stall) begin
          stall = 1'b0;
          repeat (1500) @(posedge clk);
        end
      end
    end
    @(posedge clk);
    bc_cmd <= 8'h00;
    bc_valid <= 1'b0;
    repeat (3000) @(posedge clk);

    want_flags = flags_always | ((flags_from < MAX_BLOCKS) ? 8'h08 : 8'h00);
    if (capture_errors != 0 || (!flush && !cut && captured != 4 * 2 * windows * REP_WORDS)) begin
      $error("%0d ring words captured, %0d wrong", captured, capture_errors);
      errors++;
    end
    if (!flush && !cut && pages_taken != 4 * 2 * windows * 3) begin
      $error("%0d pages taken, expected %0d", pages_taken, 4 * 2 * windows * 3);
      errors++;
    end
    if (dut.u_capture.page_free !== '1) begin
      $error("pages not returned: free map %h", dut.u_capture.page_free);
      errors++;
    end
    if (received != blocks_due * BLOCK_WORDS) begin
      $error("%0d result words, expected %0d", received, blocks_due * BLOCK_WORDS);
      errors++;
    end
    if (sts_flags !== want_flags) begin
      $error("status flags %h at the end, expected %h", sts_flags, want_flags);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "prach_part smoke: %0d errors", errors);
    end
    $display("prach_part smoke: PASS, %0d blocks, %0d occasion(s), LANES %0d", blocks_due, occasions, LANES);
    $finish;
  end

endmodule
