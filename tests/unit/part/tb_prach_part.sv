// Partition smoke test: one A1 occasion on four antennas, eight blocks against the reference model.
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
  localparam int WORDS = 18800;
  localparam int BLOCKS = 8;
  localparam int BLOCK_WORDS = 71;

  logic [35:0] stream [WORDS];
  logic [38:0] chirp_words [140];
  logic [38:0] filter_words [512];
  logic [31:0] settings [7];
  logic [63:0] expect_words [BLOCKS * BLOCK_WORDS];
  logic [127:0] ring_words [4 * 70];
  string       dir;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    $readmemh({dir, "/stream.hex"}, stream);
    $readmemh({dir, "/chirp.hex"}, chirp_words);
    $readmemh({dir, "/filter.hex"}, filter_words);
    $readmemh({dir, "/settings.hex"}, settings);
    $readmemh({dir, "/expect.hex"}, expect_words);
    $readmemh({dir, "/ring.hex"}, ring_words);
  end

  // SCHEDULE FOR N = 139
  localparam int C = CYC_PER_PAIR;
  localparam int PAIRS_CHIRP = 70;
  localparam int PAIRS_FILTER = 256;
  localparam int S_FILT = 1 + PAIRS_CHIRP * C + DRAIN + 8 * (128 * C + DRAIN);
  localparam int S_POST = S_FILT + PAIRS_FILTER * C + DRAIN + 9 * (128 * C + DRAIN);
  localparam int T_DFT = S_POST + PAIRS_CHIRP * C + DRAIN;

  // RESULT COLLECTION AND CREDITS
  int         errors = 0;
  int         received = 0;
  logic [7:0] first_occ;
  logic [3:0] credit_line = '0;

  assign res_credit = credit_line[3];

  always @(posedge clk) begin
    credit_line <= {credit_line[2:0], rst_n && res_valid};
    if (rst_n && res_valid) begin
      int block;
      int word;
      logic [63:0] head;
      block = received / BLOCK_WORDS;
      word = received % BLOCK_WORDS;
      head = expect_words[block * BLOCK_WORDS];
      if (block >= BLOCKS) begin
        $error("word after the last expected block");
        errors++;
      end else if (word == 0) begin
        if (block == 0) begin
          first_occ = res_data[53:46];
        end
        $display("block %0d: antenna %0d rep %0d exponent %0d occasion %0d flags %h", block,
                 res_data[55:54], res_data[45:42], res_data[41:36], res_data[53:46], res_data[23:16]);
        if (res_data[63:56] !== {4'hA, 1'b0, part_id} || res_data[55:54] !== head[17:16] ||
            res_data[53:46] !== first_occ || res_data[45:42] !== head[11:8] ||
            res_data[41:36] !== head[5:0] || res_data[35:24] !== 12'd139 ||
            res_data[23:16] !== 8'h00 || res_data[15:0] !== 16'h0) begin
          $error("block %0d header %h, expected antenna %0d rep %0d exponent %0d", block, res_data,
                 head[17:16], head[11:8], head[5:0]);
          errors++;
        end
      end else if (res_data !== expect_words[block * BLOCK_WORDS + word]) begin
        if (errors < 20) begin
          $error("block %0d word %0d: %h, expected %h", block, word, res_data,
                 expect_words[block * BLOCK_WORDS + word]);
        end
        errors++;
      end
      if (block < BLOCKS && res_last !== (word == BLOCK_WORDS - 1)) begin
        $error("block %0d word %0d: res_last %b", block, word, res_last);
        errors++;
      end
      received++;
    end
  end

  // CAPTURE CHECK
  // Ring writes are compared on the way in, so that a mismatch in the blocks
  // can be put down to the front end or to the engine.
  int capture_errors = 0;
  int captured = 0;

  always @(posedge clk) begin
    if (rst_n && dut.cap_req && dut.cap_gnt) begin
      logic [1:0] antenna;
      logic [7:0] word;
      antenna = {dut.cap_addr[10], dut.cap_addr[6]};
      word = {dut.cap_addr[5:0], dut.cap_addr[9:8]};
      captured++;
      if (word >= 70 || dut.cap_addr[7] !== 1'b0) begin
        $error("capture write outside the expected ring words: address %h", dut.cap_addr);
        capture_errors++;
      end else if (dut.cap_data !== ring_words[antenna * 70 + word]) begin
        if (capture_errors < 10) begin
          $error("capture antenna %0d word %0d: %h, expected %h", antenna, word, dut.cap_data,
                 ring_words[antenna * 70 + word]);
        end
        capture_errors++;
      end
    end
  end

  // DRIVERS
  task automatic cfg_write(logic [7:0] addr, logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= addr;
    cfg_data <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic send_stream();
    int index;
    index = 0;
    while (index < WORDS) begin
      for (int phase = 0; phase < 9; phase++) begin
        @(posedge clk);
        if ((phase == 0 || phase == 4) && index < WORDS) begin
          smp_valid <= 1'b1;
          smp_data <= stream[index];
          bc_cmd <= (index == 4 * settings[6]) ? {BC_OCC_START, 5'b00001} : 8'h00;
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
  task automatic transform(logic [1:0] antenna);
    for (int cycle = 0; cycle < T_DFT; cycle++) begin
      int offset;
      int pair;
      @(posedge clk);
      bc_cmd <= (cycle == 0) ? {BC_DFT_START, 3'b000, antenna} : 8'h00;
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

    send_stream();
    repeat (6000) @(posedge clk);

    for (int rep = 0; rep < 2; rep++) begin
      for (int a = 0; a < 4; a++) begin
        transform(2'(a));
      end
    end
    @(posedge clk);
    bc_cmd <= 8'h00;
    bc_valid <= 1'b0;
    repeat (2000) @(posedge clk);

    if (captured != 4 * 70 || capture_errors != 0) begin
      $error("%0d ring words captured, %0d wrong", captured, capture_errors);
      errors++;
    end
    if (received != BLOCKS * BLOCK_WORDS) begin
      $error("%0d result words, expected %0d", received, BLOCKS * BLOCK_WORDS);
      errors++;
    end
    if (sts_flags !== 8'h00) begin
      $error("status flags %h at the end", sts_flags);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "prach_part smoke: %0d errors", errors);
    end
    $display("prach_part smoke: PASS, %0d blocks, LANES %0d", BLOCKS, LANES);
    $finish;
  end

endmodule
