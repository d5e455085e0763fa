// Unit testbench of result_out against a page pool model, a result port model and a credit buffer.
module tb_result_out;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   part_id = 3'd5;
  logic [7:0]   sts_flags = 8'h00;
  logic         job_valid = 1'b0;
  logic [1:0]   job_ant = '0;
  logic [5:0]   job_page = '0;
  logic         job_long = 1'b0;
  logic [7:0]   job_occ = '0;
  logic [3:0]   job_rep = '0;
  logic [5:0]   job_exp = '0;
  logic         job_full;
  logic         rd_req;
  logic [10:0]  rd_addr;
  logic         rd_gnt;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_credit;
  logic [5:0]   rd_page;
  logic [5:0]   rd_next_page;
  logic         rel_valid;
  logic [5:0]   rel_page;

  result_out dut (.*);

  always #0.4521 clk = ~clk;

  // TEST KNOBS
  int grant_percent = 100;
  int drain_percent = 100;
  int credit_delay = 1;
  int errors = 0;
  int blocks_done = 0;
  int gaps = 0;

  // POOL MODEL
  // Each job's words lie on a chain of pages that the bench picks at random
  // from the pages no other job holds.
  logic [127:0] pool [64][16];
  logic [5:0]   links [64];
  bit           in_use [64];

  initial begin
    for (int p = 0; p < 64; p++) begin
      links[p] = 6'($urandom);
      in_use[p] = 1'b0;
      for (int w = 0; w < 16; w++) begin
        pool[p][w] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // The lookup answers in one slot of four, as in the capture unit.
  logic [1:0] slot = 2'd0;

  always @(posedge clk) begin
    slot <= slot + 2'd1;
    if (slot == 2'd1) begin
      rd_next_page <= links[rd_page];
    end
  end

  // RESULT PORT MODEL
  logic       grant_roll;
  logic [2:0] rd_pipe_valid;
  logic [5:0] rd_pipe_page [3];
  logic [3:0] rd_pipe_word [3];
  logic [5:0] addr_page;
  logic [3:0] addr_word;

  assign rd_gnt = rd_req && grant_roll;
  assign addr_page = {rd_addr[10], rd_addr[6:2]};
  assign addr_word = {rd_addr[1:0], rd_addr[9:8]};
  assign rd_valid = rd_pipe_valid[2];
  assign rd_data = rd_valid ? pool[rd_pipe_page[2]][rd_pipe_word[2]] : {4{32'hdead_beef}};

  always @(posedge clk) begin
    grant_roll <= ($urandom_range(99) < grant_percent);
    rd_pipe_valid <= {rd_pipe_valid[1:0], rd_req && rd_gnt};
    rd_pipe_page[0] <= addr_page;
    rd_pipe_word[0] <= addr_word;
    for (int i = 1; i < 3; i++) begin
      rd_pipe_page[i] <= rd_pipe_page[i-1];
      rd_pipe_word[i] <= rd_pipe_word[i-1];
    end
  end

  // JOB RECORDS
  typedef struct {
    logic [1:0] ant;
    logic [5:0] pages [14];
    logic       long_size;
    logic [7:0] occ;
    logic [3:0] rep;
    logic [5:0] exp;
  } job_rec_t;

  job_rec_t issued [$];
  job_rec_t read_jobs [$];
  int       reads_done = 0;
  logic     rel_due = 1'b0;
  logic [5:0] rel_due_page;
  int       pages_back = 0;

  // Reads must walk the job's pages in word order, and each page must come
  // back in the cycle after the read of its last word.
  always @(posedge clk) begin
    if (rel_valid !== rel_due) begin
      $error("rel_valid %b, expected %b", rel_valid, rel_due);
      errors++;
    end else if (rel_valid && rel_page !== rel_due_page) begin
      $error("page %0d returned, expected %0d", rel_page, rel_due_page);
      errors++;
    end
    if (rel_valid) begin
      in_use[rel_page] = 1'b0;
      pages_back++;
    end

    // a page on its way back must no longer be the reader's page
    if (rel_valid && rd_page === rel_page && dut.rd_left != 8'd0) begin
      $error("page %0d returned while rd_page still names it", rel_page);
      errors++;
    end
    rel_due <= 1'b0;
    if (rst_n && rd_req && rd_gnt) begin
      if (read_jobs.size() == 0) begin
        $error("read with no job pending");
        errors++;
      end else begin
        logic [5:0] page;
        int         words;
        page = read_jobs[0].pages[reads_done / 16];
        words = read_jobs[0].long_size ? 210 : 35;
        if (rd_addr[7] !== 1'b0) begin
          $error("read address %h outside the ring rows", rd_addr);
          errors++;
        end
        if (addr_page !== page || addr_word !== 4'(reads_done % 16)) begin
          $error("read %0d of job: page %0d word %0d, expected page %0d word %0d", reads_done,
                 addr_page, addr_word, page, reads_done % 16);
          errors++;
        end
        if (reads_done % 16 == 15 || reads_done == words - 1) begin
          rel_due <= 1'b1;
          rel_due_page <= page;
        end
        reads_done++;
        if (reads_done == words) begin
          void'(read_jobs.pop_front());
          reads_done = 0;
        end
      end
    end
  end

  // CREDIT BUFFER MODEL
  int   held = 0;
  int   credits_model = 4;
  logic credit_line [8];

  assign res_credit = credit_line[credit_delay-1];

  always @(posedge clk) begin
    logic drain;
    drain = (held > 0) && ($urandom_range(99) < drain_percent);
    if (rst_n && res_valid) begin
      if (credits_model == 0) begin
        $error("word sent without a credit");
        errors++;
      end
      credits_model--;
      held++;
    end
    if (rst_n && res_credit) begin
      credits_model++;
    end
    if (held > 4) begin
      $error("top buffer overflow");
      errors++;
    end
    for (int i = 7; i > 0; i--) begin
      credit_line[i] <= credit_line[i-1];
    end
    credit_line[0] <= drain;
    if (drain) begin
      held--;
    end
  end

  // OUTPUT CHECK
  job_rec_t   cur;
  int         word_index = 0;
  int         block_words = 0;
  logic [7:0] flags_seen [$];
  logic       data_started = 1'b0;

  function automatic logic [63:0] expected_word(job_rec_t j, int index);
    logic [127:0] ring_word;
    int           data_index;
    data_index = index - 1;
    ring_word = pool[j.pages[data_index / 32]][(data_index / 2) % 16];
    if (data_index % 2 == 0) begin
      return ring_word[63:0];
    end
    if (data_index / 2 == (j.long_size ? 209 : 34)) begin
      return {32'h0, ring_word[95:64]};
    end
    return ring_word[127:64];
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      flags_seen.push_back(sts_flags);

      if (!res_valid && data_started) begin
        gaps++;
      end

      if (res_valid) begin
        if (word_index == 0) begin
          logic flags_ok;
          if (issued.size() == 0) begin
            $error("block with no job");
            errors++;
            $fatal(1, "cannot continue");
          end
          cur = issued.pop_front();
          block_words = cur.long_size ? 421 : 71;
          flags_ok = 1'b0;
          foreach (flags_seen[i]) begin
            if (flags_seen[i] == res_data[23:16]) begin
              flags_ok = 1'b1;
            end
          end
          if (!flags_ok) begin
            $error("header flags %h never held during the wait", res_data[23:16]);
            errors++;
          end
          if (res_data[63:60] !== 4'hA || res_data[59] !== 1'b0 || res_data[58:56] !== part_id ||
              res_data[55:54] !== cur.ant || res_data[53:46] !== cur.occ ||
              res_data[45:42] !== cur.rep || res_data[41:36] !== cur.exp ||
              res_data[35:24] !== (cur.long_size ? 12'd839 : 12'd139) || res_data[15:0] !== 16'h0) begin
            $error("header %h wrong for antenna %0d occ %0d rep %0d exp %0d long %b", res_data,
                   cur.ant, cur.occ, cur.rep, cur.exp, cur.long_size);
            errors++;
          end
        end else begin
          logic [63:0] expect_data;
          expect_data = expected_word(cur, word_index);
          if (res_data !== expect_data) begin
            $error("block %0d word %0d: %h, expected %h", blocks_done, word_index, res_data, expect_data);
            errors++;
          end
          data_started = 1'b1;
        end
        if (res_last !== (word_index == block_words - 1)) begin
          $error("res_last %b at word %0d of %0d", res_last, word_index, block_words);
          errors++;
        end
        word_index++;
        if (word_index == block_words) begin
          word_index = 0;
          blocks_done++;
          data_started = 1'b0;
          flags_seen.delete();
          flags_seen.push_back(sts_flags);
        end
      end
    end
  end

  // JOB QUEUE MODEL
  // A job waits in the queue until the block before it has been sent. The
  // queue counts as full with four jobs waiting, or three and one arriving.
  int queued_model = 0;
  bit active_model = 1'b0;
  int full_cycles = 0;
  int arriving_full_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      queued_model = 0;
      active_model = 1'b0;
    end else begin
      logic want_full;
      bit   pop;
      want_full = (queued_model == 4) || (queued_model == 3 && job_valid);
      if (job_full !== want_full) begin
        $error("job_full %b with %0d jobs waiting and job_valid %b", job_full, queued_model, job_valid);
        errors++;
      end
      full_cycles += int'(want_full);
      arriving_full_cycles += int'(queued_model == 3 && job_valid);
      if (job_valid && queued_model == 4) begin
        $error("job pushed into a full queue");
        errors++;
      end
      pop = !active_model && (queued_model != 0);
      queued_model = queued_model + int'(job_valid && queued_model != 4) - int'(pop);
      if (pop) begin
        active_model = 1'b1;
      end else if (res_valid && res_last) begin
        active_model = 1'b0;
      end
    end
  end

  // STIMULUS
  function automatic int free_pages();
    int count;
    count = 0;
    foreach (in_use[p]) begin
      count += int'(!in_use[p]);
    end
    return count;
  endfunction

  // The chain starts at the given page where it is free, and links pages of
  // either group picked at random.
  task automatic push_job(logic [1:0] ant, logic [5:0] first, logic long_size);
    job_rec_t j;
    int       count;
    logic [5:0] page;
    j.ant = ant;
    j.long_size = long_size;
    count = long_size ? 14 : 3;
    while (issued.size() >= 4 || free_pages() < count) begin
      @(posedge clk);
    end
    page = first;
    for (int k = 0; k < count; k++) begin
      while (in_use[page]) begin
        page = 6'($urandom);
      end
      in_use[page] = 1'b1;
      j.pages[k] = page;
      if (k > 0) begin
        links[j.pages[k - 1]] = page;
      end
      page = 6'($urandom);
    end
    j.occ = 8'($urandom);
    j.rep = 4'($urandom);
    j.exp = 6'($urandom);
    issued.push_back(j);
    read_jobs.push_back(j);
    job_valid <= 1'b1;
    job_ant <= j.ant;
    job_page <= j.pages[0];
    job_long <= j.long_size;
    job_occ <= j.occ;
    job_rep <= j.rep;
    job_exp <= j.exp;
    @(posedge clk);
    job_valid <= 1'b0;
    job_ant <= 'x;
    job_page <= 'x;
    job_occ <= 'x;
  endtask

  task automatic wait_idle();
    while (issued.size() != 0 || word_index != 0 || held != 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  initial begin
    for (int i = 0; i < 8; i++) begin
      credit_line[i] = 1'b0;
    end
    rd_pipe_valid = '0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Full rate: every read granted at once, credits back a cycle after each word.
    push_job(2'd1, 6'd0, 1'b1);
    wait_idle();
    if (gaps != 0) begin
      $error("full-rate long block had %0d idle cycles after its first data word", gaps);
      errors++;
    end
    gaps = 0;
    push_job(2'd3, 6'd58, 1'b0);
    wait_idle();
    if (gaps != 0) begin
      $error("full-rate short block had %0d idle cycles after its first data word", gaps);
      errors++;
    end

    // Chains through both groups on every antenna, with the status flags moving.
    push_job(2'd0, 6'd40, 1'b1);
    push_job(2'd2, 6'd63, 1'b0);
    sts_flags <= 8'h05;
    push_job(2'd1, 6'd20, 1'b1);
    push_job(2'd3, 6'd31, 1'b0);
    sts_flags <= 8'h0f;
    wait_idle();

    // Slow top buffer, late credits and contended reads.
    grant_percent = 30;
    drain_percent = 20;
    credit_delay = 5;
    push_job(2'd2, 6'd36, 1'b0);
    push_job(2'd0, 6'd46, 1'b1);
    sts_flags <= 8'h02;
    wait_idle();

    // Random jobs and conditions. The credit delay only changes while no
    // credit is on its way back.
    for (int n = 0; n < 12; n++) begin
      grant_percent = $urandom_range(100, 10);
      drain_percent = $urandom_range(100, 10);
      credit_delay = $urandom_range(8, 1);
      for (int k = 0; k < 2; k++) begin
        sts_flags <= 8'($urandom_range(15));
        push_job(2'($urandom), 6'($urandom), 1'($urandom));
        repeat ($urandom_range(400)) @(posedge clk);
      end
      wait_idle();
    end

    // Stalled top buffer: one block stuck after its fourth word and four jobs
    // behind it fill the queue until the buffer drains again.
    grant_percent = 100;
    drain_percent = 0;
    credit_delay = 1;
    full_cycles = 0;
    arriving_full_cycles = 0;
    push_job(2'd1, 6'd10, 1'b1);
    repeat (40) @(posedge clk);
    push_job(2'd0, 6'd26, 1'b0);
    push_job(2'd2, 6'd52, 1'b1);
    push_job(2'd3, 6'd5, 1'b0);
    push_job(2'd1, 6'd28, 1'b1);
    repeat (100) @(posedge clk);
    if (job_full !== 1'b1 || arriving_full_cycles != 1 || full_cycles < 100) begin
      $error("stalled queue: job_full %b, %0d full cycles, %0d with the fourth job arriving", job_full,
             full_cycles, arriving_full_cycles);
      errors++;
    end
    drain_percent = 100;
    wait_idle();
    if (job_full !== 1'b0) begin
      $error("job_full stays high after the queue has drained");
      errors++;
    end

    if (free_pages() != 64) begin
      $error("%0d pages not returned", 64 - free_pages());
      errors++;
    end
    if (blocks_done != 37) begin
      $error("%0d blocks sent, expected 37", blocks_done);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "result_out: %0d errors", errors);
    end
    $display("result_out: PASS, %0d blocks", blocks_done);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "result_out: timeout");
  end

endmodule
