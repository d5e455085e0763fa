// Unit testbench of the partition front end, from stream words to ring writes.
`timescale 1ps / 100fs

module front_tb;

  localparam int MAX_WORDS = 1 << 20;
  localparam int MAX_ARMS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #452.1 clk = ~clk;

  // STIMULUS
  logic [35:0] words [MAX_WORDS];
  int          word_count;
  int          arm_word [MAX_ARMS];
  logic [3:0]  arm_format [MAX_ARMS];
  logic [15:0] arm_cp_len [MAX_ARMS];
  logic        arm_long [MAX_ARMS];
  logic [3:0][23:0] arm_inc [MAX_ARMS];
  int          arm_count;
  int          rel_delay;
  int          seed;
  int          drain;
  string       stim_path;
  string       arm_path;
  string       out_path;
  int          out_file;

  // DUT SIGNALS
  logic              smp_valid;
  logic [35:0]       smp_data;
  logic              occ_arm;
  logic              occ_long_cp;
  logic [3:0]        cur_format;
  logic [15:0]       cur_cp_len;
  logic [3:0][23:0]  cur_nco_inc;
  logic              err_parity;
  logic              err_sequence;
  logic              err_drop;
  logic              cap_req;
  logic [10:0]       cap_addr;
  logic [127:0]      cap_data;
  logic              cap_gnt;
  logic [3:0]        desc_valid;
  logic [3:0][5:0]   desc_page;
  logic [3:0]        desc_long;
  logic [3:0][7:0]   desc_occ;
  logic [3:0][3:0]   desc_rep;
  logic [3:0]        desc_dropped;
  logic              desc_pop;
  logic [1:0]        desc_pop_ant;
  logic              desc_discard = 1'b0;
  logic              discard_busy;
  logic [5:0]        eng_page = '0;
  logic [5:0]        eng_next_page;
  logic [5:0]        rd_page;
  logic [5:0]        rd_next_page;
  logic              rel_valid;
  logic [5:0]        rel_page;

  front_chain u_chain (.*);

  // STREAM AND ARMS
  initial begin
    int file;
    int fields;
    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "stim.hex";
    if (!$value$plusargs("arms=%s", arm_path)) arm_path = "arms.txt";
    if (!$value$plusargs("out=%s", out_path)) out_path = "out.txt";
    if (!$value$plusargs("rel_delay=%d", rel_delay)) rel_delay = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("drain=%d", drain)) drain = 20000;
    if (!$value$plusargs("words=%d", word_count)) word_count = 0;
    $readmemh(stim_path, words, 0, word_count - 1);
    arm_count = 0;
    file = $fopen(arm_path, "r");
    while (!$feof(file) && arm_count < MAX_ARMS) begin
      int index;
      int format;
      int cp_len;
      int long_cp;
      int inc0;
      int inc1;
      int inc2;
      int inc3;
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d\n", index, format, cp_len, long_cp, inc0, inc1, inc2, inc3);
      if (fields == 8) begin
        arm_word[arm_count] = index;
        arm_format[arm_count] = 4'(format);
        arm_cp_len[arm_count] = 16'(cp_len);
        arm_long[arm_count] = long_cp[0];
        arm_inc[arm_count] = {24'(inc3), 24'(inc2), 24'(inc1), 24'(inc0)};
        arm_count++;
      end
    end
    $fclose(file);
    out_file = $fopen(out_path, "w");
  end

  initial begin
    int next_arm;
    smp_valid = 1'b0;
    smp_data = '0;
    occ_arm = 1'b0;
    occ_long_cp = 1'b0;
    cur_format = 4'd15;
    cur_cp_len = '0;
    cur_nco_inc = '0;
    next_arm = 0;
    repeat (70) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    // two words every nine cycles, driven on the falling edge
    for (int n = 0; n < word_count; n++) begin
      smp_valid = 1'b1;
      smp_data = words[n];
      // settings are only valid with the arm, to catch a late copy
      occ_arm = 1'b0;
      occ_long_cp = 1'($urandom);
      cur_format = 4'($urandom);
      cur_cp_len = 16'($urandom);
      cur_nco_inc = {$urandom, $urandom, $urandom};
      if (next_arm < arm_count && arm_word[next_arm] == n) begin
        occ_arm = 1'b1;
        occ_long_cp = arm_long[next_arm];
        cur_format = arm_format[next_arm];
        cur_cp_len = arm_cp_len[next_arm];
        cur_nco_inc = arm_inc[next_arm];
        next_arm++;
      end
      @(negedge clk);
      smp_valid = 1'b0;
      occ_arm = 1'b0;
      repeat (n % 2 == 0 ? 3 : 4) @(negedge clk);
    end
    repeat (drain) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

  // BANK PORT
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic grant_roll;

  always_comb begin
    cap_gnt = cap_req && grant_roll;
  end

  always @(posedge clk) begin
    grant_roll <= ($urandom % 5) == 0;
    if (cap_req && cap_gnt) begin
      $fdisplay(out_file, "W %0d %0d %03x %032x", cycle, u_chain.u_capture_wr.hold_ant, cap_addr, cap_data);
    end
    if (u_chain.u_capture_wr.take_page) begin
      $fdisplay(out_file, "T %0d %0d %0d", cycle, u_chain.u_capture_wr.pick_ant, u_chain.u_capture_wr.free_page);
    end
    if (u_chain.u_capture_wr.cut) begin
      $fdisplay(out_file, "C %0d %0d", cycle, u_chain.u_capture_wr.pick_ant);
    end
    if (u_chain.u_capture_wr.walk_step) begin
      $fdisplay(out_file, "F %0d %0d", cycle, u_chain.u_capture_wr.walk_page);
    end
    if (err_parity) $fdisplay(out_file, "E P %0d", cycle);
    if (err_sequence) $fdisplay(out_file, "E S %0d", cycle);
    if (err_drop) $fdisplay(out_file, "E D %0d", cycle);
  end

  // DESCRIPTOR POP AND PAGE RETURN
  // A popped repetition's pages go back rel_delay cycles later, one at a
  // time along its chain, as the result reads return them.
  longint release_time [$];
  int     release_page [$];
  int     release_count [$];
  int     pop_turn = 0;

  always @(posedge clk) begin
    desc_pop <= 1'b0;
    if (rst_n) begin
      if (!desc_pop) begin
        for (int k = 0; k < 4; k++) begin
          int a;
          a = (pop_turn + k) % 4;
          if (desc_valid[a] && !desc_pop) begin
            desc_pop <= 1'b1;
            desc_pop_ant <= 2'(a);
            pop_turn <= (a + 1) % 4;
            $fdisplay(out_file, "D %0d %0d %0d %0d %0d %0d %0d", cycle, a, desc_page[a], desc_long[a],
                      desc_occ[a], desc_rep[a], desc_dropped[a]);
            if (!desc_dropped[a] && rel_delay > 0) begin
              release_time.push_back(cycle + longint'(rel_delay));
              release_page.push_back(int'(desc_page[a]));
              release_count.push_back(desc_long[a] ? 14 : 3);
            end
            break;
          end
        end
      end
    end
  end

  // The lookup answers within four cycles, so each page is returned six
  // cycles after it is asked for. Inputs change on the falling edge.
  initial begin
    desc_pop = 1'b0;
    desc_pop_ant = 2'd0;
    rel_valid = 1'b0;
    rel_page = 6'd0;
    rd_page = 6'd0;
    forever begin
      @(negedge clk);
      if (release_time.size() > 0 && release_time[0] <= cycle) begin
        logic [5:0] page;
        int         count;
        page = 6'(release_page.pop_front());
        count = release_count.pop_front();
        void'(release_time.pop_front());
        for (int k = 0; k < count; k++) begin
          rd_page = page;
          repeat (6) @(negedge clk);
          rel_valid = 1'b1;
          rel_page = page;
          $fdisplay(out_file, "R %0d %0d", cycle, page);
          @(negedge clk);
          rel_valid = 1'b0;
          page = rd_next_page;
        end
      end
    end
  end

endmodule
