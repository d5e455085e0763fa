// Bench model of the partition for the top-level unit benches, never synthesized.
// It registers every input like the real partition, keeps a parity flag from its
// sample stream, clears flags through the configuration bus, and sends result
// blocks of random length against credits when the bench enables it. The
// partition's own settings unit runs on the registered inputs, so that benches
// can compare its applied settings with the sequencer's.
module prach_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  part_id,
  input  logic        smp_valid,
  input  logic [35:0] smp_data,
  input  logic        bc_valid,
  input  logic [7:0]  bc_cmd,
  input  logic [38:0] bc_word0,
  input  logic [38:0] bc_word1,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [7:0]  sts_flags,
  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_credit,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // INPUT REGISTERS
  logic        smp_valid_q;
  logic [35:0] smp_data_q;
  logic        bc_valid_q;
  logic [7:0]  bc_cmd_q;
  logic [38:0] bc_word0_q;
  logic [38:0] bc_word1_q;
  logic        cfg_valid_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_data_q <= '0;
      bc_valid_q <= 1'b0;
      bc_cmd_q <= '0;
      bc_word0_q <= '0;
      bc_word1_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      credit_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_data_q <= smp_data;
      bc_valid_q <= bc_valid;
      bc_cmd_q <= bc_cmd;
      bc_word0_q <= bc_word0;
      bc_word1_q <= bc_word1;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      credit_q <= res_credit;
    end
  end

  // SETTINGS
  logic             occ_arm;
  logic             occ_long_cp;
  logic [3:0]       cur_format;
  logic [15:0]      cur_cp_len;
  logic [3:0][23:0] cur_nco_inc;
  logic [7:0]       cfg_flags;

  part_cfg u_part_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .bc_cmd(bc_cmd_q),
    .err_parity(1'b0),
    .err_sequence(1'b0),
    .err_drop(1'b0),
    .err_overrun(1'b0),
    .occ_arm(occ_arm),
    .occ_long_cp(occ_long_cp),
    .cur_format(cur_format),
    .cur_cp_len(cur_cp_len),
    .cur_nco_inc(cur_nco_inc),
    .sts_flags(cfg_flags)
  );

  // STATUS FLAGS
  logic [7:0] flags;
  logic       parity_error;

  assign parity_error = smp_valid_q && (^smp_data_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      sts_flags <= '0;
    end else begin
      if (cfg_valid_q && (cfg_addr_q == (8'h40 | {5'd0, part_id}))) begin
        flags <= (flags & ~cfg_data_q[7:0]) | {7'd0, parity_error};
      end else if (parity_error) begin
        flags[0] <= 1'b1;
      end
      sts_flags <= flags;
    end
  end

  // RESULT BLOCKS
  // Header: mark, partition, block count in the occasion field, data words in
  // the N field. Data word j carries the partition, block count and j.
  bit          gen_enable;
  int unsigned gen_seed;
  int unsigned rate;
  logic [2:0]  credits;
  logic [7:0]  block_count;
  int          words_left;
  int          word_index;
  int          block_words;

  initial begin
    gen_enable = $test$plusargs("res_gen");
    if (!$value$plusargs("seed=%d", gen_seed)) begin
      gen_seed = 1;
    end
    gen_seed = gen_seed * 8 + 32'(part_id) + 1;
    if (!$value$plusargs("res_rate=%d", rate)) begin
      rate = 100;
    end
  end

  function automatic int unsigned next_random();
    gen_seed = gen_seed * 1103515245 + 12345;
    return gen_seed >> 8;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
      block_count <= '0;
      words_left <= 0;
      word_index <= 0;
      block_words <= 0;
    end else begin
      automatic logic send = 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      if (gen_enable && (credits != 3'd0) && ((next_random() % 100) < rate)) begin
        if (words_left == 0) begin
          if ((next_random() % 4) == 0) begin
            automatic int len = 1 + int'(next_random() % 12);
            block_words <= len;
            words_left <= len;
            word_index <= 0;
            res_data <= {4'hA, 1'b0, part_id, 2'd0, block_count, 4'd0, 6'd0, 12'(2 * len), 8'd0, 16'd0};
            res_valid <= 1'b1;
            send = 1'b1;
          end
        end else begin
          res_data <= {part_id, block_count, 21'(word_index), 32'hC0DE0000 | 32'(block_words)};
          res_valid <= 1'b1;
          res_last <= (words_left == 1);
          words_left <= words_left - 1;
          word_index <= word_index + 1;
          send = 1'b1;
          if (words_left == 1) begin
            block_count <= block_count + 8'd1;
          end
        end
      end
      credits <= credits - 3'(send) + 3'(credit_q);
      if (credit_q && (credits == 3'd4) && !send) begin
        $error("partition %0d: credit returned beyond four", part_id);
      end
    end
  end

  assign scan_out = '0;

endmodule
