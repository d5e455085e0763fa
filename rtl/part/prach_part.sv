// One PRACH partition: four antennas from sample stream to result blocks.
module prach_part
  import prach_pkg::*;
(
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

  // Scan inputs drive the scan flops and clock gates directly and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  // rst_n is registered at the port like every other input, and each unit
  // takes its own registered copy of that, so that no reset net spans the
  // partition. Every flop leaves reset two cycles after the port.
  logic             rst_port_n;
  logic             rst_io_n;
  logic             rst_cfg_n;
  logic             rst_smp_n;
  logic             rst_cp_n;
  logic             rst_nco_n;
  logic             rst_decim_n;
  logic             rst_capture_n;
  logic             rst_cursor_n;
  logic             rst_dft_n;
  logic             rst_twiddle_n;
  logic [LANES-1:0] rst_lane_n;
  logic             rst_xbar_n;
  logic             rst_result_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_port_n <= 1'b0;
    end else begin
      rst_port_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      rst_io_n <= 1'b0;
      rst_cfg_n <= 1'b0;
      rst_smp_n <= 1'b0;
      rst_cp_n <= 1'b0;
      rst_nco_n <= 1'b0;
      rst_decim_n <= 1'b0;
      rst_capture_n <= 1'b0;
      rst_cursor_n <= 1'b0;
      rst_dft_n <= 1'b0;
      rst_twiddle_n <= 1'b0;
      rst_lane_n <= '0;
      rst_xbar_n <= 1'b0;
      rst_result_n <= 1'b0;
    end else begin
      rst_io_n <= 1'b1;
      rst_cfg_n <= 1'b1;
      rst_smp_n <= 1'b1;
      rst_cp_n <= 1'b1;
      rst_nco_n <= 1'b1;
      rst_decim_n <= 1'b1;
      rst_capture_n <= 1'b1;
      rst_cursor_n <= 1'b1;
      rst_dft_n <= 1'b1;
      rst_twiddle_n <= 1'b1;
      rst_lane_n <= '1;
      rst_xbar_n <= 1'b1;
      rst_result_n <= 1'b1;
    end
  end

  // INPUT REGISTERS
  logic [2:0]  part_id_q;
  logic        smp_valid_q;
  logic [35:0] smp_data_q;
  logic        bc_valid_q;
  logic [7:0]  bc_cmd_q;
  logic [38:0] bc_word0_q;
  logic [38:0] bc_word1_q;
  logic        cfg_valid_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        res_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_io_n) begin
      part_id_q <= '0;
      smp_valid_q <= 1'b0;
      smp_data_q <= '0;
      bc_valid_q <= 1'b0;
      bc_cmd_q <= '0;
      bc_word0_q <= '0;
      bc_word1_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      res_credit_q <= 1'b0;
    end else begin
      part_id_q <= part_id;
      smp_valid_q <= smp_valid;
      smp_data_q <= smp_data;
      bc_valid_q <= bc_valid;
      bc_cmd_q <= bc_cmd;
      bc_word0_q <= bc_word0;
      bc_word1_q <= bc_word1;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      res_credit_q <= res_credit;
    end
  end

  // SETTINGS AND STATUS
  logic             occ_arm;
  logic             occ_long_cp;
  logic [3:0]       cur_format;
  logic [15:0]      cur_cp_len;
  logic [3:0][23:0] cur_nco_inc;
  logic [7:0]       flags;
  logic             err_parity;
  logic             err_sequence;
  logic             err_drop;
  logic             err_overrun;

  part_cfg u_part_cfg (
    .clk(clk),
    .rst_n(rst_cfg_n),
    .part_id(part_id_q),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .bc_cmd(bc_cmd_q),
    .err_parity(err_parity),
    .err_sequence(err_sequence),
    .err_drop(err_drop),
    .err_overrun(err_overrun),
    .occ_arm(occ_arm),
    .occ_long_cp(occ_long_cp),
    .cur_format(cur_format),
    .cur_cp_len(cur_cp_len),
    .cur_nco_inc(cur_nco_inc),
    .sts_flags(flags)
  );

  // FRONT END
  logic               word_valid;
  logic [1:0]         word_ant;
  logic [15:0]        word_i;
  logic [15:0]        word_q;
  logic               word_sos;

  smp_in u_smp_in (
    .clk(clk),
    .rst_n(rst_smp_n),
    .smp_valid(smp_valid_q),
    .smp_data(smp_data_q),
    .out_valid(word_valid),
    .out_ant(word_ant),
    .out_i(word_i),
    .out_q(word_q),
    .out_sos(word_sos),
    .err_parity(err_parity),
    .err_sequence(err_sequence)
  );

  logic               win_valid;
  logic [1:0]         win_ant;
  logic [15:0]        win_i;
  logic [15:0]        win_q;
  logic               win_first;
  logic               win_last;
  logic [23:0]        win_inc;
  logic [3:0]         win_format;
  logic [7:0]         win_occ;

  logic               flush;
  logic               arm_taken;
  logic [3:0]         arm_reps;
  logic [7:0]         occ_count;
  logic [7:0]         next_occ;

  assign flush = bc_cmd_q[7:5] == BC_FLUSH;

  cp_strip u_cp_strip (
    .clk(clk),
    .rst_n(rst_cp_n),
    .in_valid(word_valid),
    .in_ant(word_ant),
    .in_i(word_i),
    .in_q(word_q),
    .in_sos(word_sos),
    .occ_arm(occ_arm),
    .occ_long_cp(occ_long_cp),
    .flush(flush),
    .cur_format(cur_format),
    .cur_cp_len(cur_cp_len),
    .cur_nco_inc(cur_nco_inc),
    .out_valid(win_valid),
    .out_ant(win_ant),
    .out_i(win_i),
    .out_q(win_q),
    .out_first(win_first),
    .out_last(win_last),
    .out_inc(win_inc),
    .out_format(win_format),
    .out_occ(win_occ),
    .arm_taken(arm_taken),
    .arm_reps(arm_reps),
    .occ_count(occ_count),
    .next_occ(next_occ)
  );

  // COMMAND CURSORS
  logic [3:0][2:0]    cur_behind;
  logic [3:0][3:0]    cur_rep;
  logic [3:0]         cmd_seen;

  cmd_cursor u_cursor (
    .clk(clk),
    .rst_n(rst_cursor_n),
    .bc_cmd(bc_cmd_q),
    .flush(flush),
    .arm_taken(arm_taken),
    .arm_reps(arm_reps),
    .occ_count(occ_count),
    .cur_behind(cur_behind),
    .cur_rep(cur_rep),
    .cmd_seen(cmd_seen)
  );

  logic               mix_valid;
  logic [1:0]         mix_ant;
  logic signed [17:0] mix_i;
  logic signed [17:0] mix_q;
  logic               mix_first;
  logic               mix_last;
  logic [3:0]         mix_format;
  logic [7:0]         mix_occ;

  nco_mixer u_nco (
    .clk(clk),
    .rst_n(rst_nco_n),
    .in_valid(win_valid),
    .in_ant(win_ant),
    .in_i(win_i),
    .in_q(win_q),
    .in_first(win_first),
    .in_last(win_last),
    .in_inc(win_inc),
    .in_format(win_format),
    .in_occ(win_occ),
    .out_valid(mix_valid),
    .out_ant(mix_ant),
    .out_wi(mix_i),
    .out_wq(mix_q),
    .out_first(mix_first),
    .out_last(mix_last),
    .out_format(mix_format),
    .out_occ(mix_occ)
  );

  logic               dec_valid;
  logic [1:0]         dec_ant;
  logic [15:0]        dec_i;
  logic [15:0]        dec_q;
  logic [3:0]         dec_rep;
  logic               dec_first;
  logic               dec_last;
  logic               dec_long;
  logic [7:0]         dec_occ;
  logic [3:0]         cap_busy;

  decim_chain u_decim (
    .clk(clk),
    .rst_n(rst_decim_n),
    .in_valid(mix_valid),
    .in_ant(mix_ant),
    .in_wi(mix_i),
    .in_wq(mix_q),
    .in_first(mix_first),
    .in_format(mix_format),
    .in_occ(mix_occ),
    .out_busy(cap_busy),
    .out_valid(dec_valid),
    .out_ant(dec_ant),
    .out_i(dec_i),
    .out_q(dec_q),
    .out_rep(dec_rep),
    .out_first(dec_first),
    .out_last(dec_last),
    .out_long(dec_long),
    .out_occ(dec_occ)
  );

  logic               cap_req;
  logic [10:0]        cap_addr;
  logic [127:0]       cap_data;
  logic               cap_gnt;
  logic [3:0]         desc_match;
  logic [3:0][5:0]    desc_page;
  logic [3:0]         desc_long;
  logic [3:0][7:0]    desc_occ;
  logic [3:0][3:0]    desc_rep;
  logic [3:0]         desc_dropped;
  logic               desc_pop;
  logic [1:0]         desc_pop_ant;
  logic               desc_discard;
  logic               discard_busy;
  logic [5:0]         eng_page;
  logic [5:0]         eng_next_page;
  logic [5:0]         rd_page;
  logic [5:0]         rd_next_page;
  logic               rel_valid;
  logic [5:0]         rel_page;

  capture_wr u_capture (
    .clk(clk),
    .rst_n(rst_capture_n),
    .in_valid(dec_valid),
    .in_ant(dec_ant),
    .in_i(dec_i),
    .in_q(dec_q),
    .in_rep(dec_rep),
    .in_first(dec_first),
    .in_last(dec_last),
    .in_long(dec_long),
    .in_occ(dec_occ),
    .flush(flush),
    .resume_occ(next_occ),
    .occ_count(occ_count),
    .cur_behind(cur_behind),
    .cur_rep(cur_rep),
    .cmd_seen(cmd_seen),
    .out_busy(cap_busy),
    .cap_req(cap_req),
    .cap_addr(cap_addr),
    .cap_data(cap_data),
    .cap_gnt(cap_gnt),
    .desc_match(desc_match),
    .desc_page(desc_page),
    .desc_long(desc_long),
    .desc_occ(desc_occ),
    .desc_rep(desc_rep),
    .desc_dropped(desc_dropped),
    .desc_pop(desc_pop),
    .desc_pop_ant(desc_pop_ant),
    .desc_discard(desc_discard),
    .discard_busy(discard_busy),
    .eng_page(eng_page),
    .eng_next_page(eng_next_page),
    .rd_page(rd_page),
    .rd_next_page(rd_next_page),
    .rel_valid(rel_valid),
    .rel_page(rel_page),
    .err_drop(err_drop)
  );

  // TRANSFORM ENGINE
  logic                   eng_rd_en;
  logic [10:0]            eng_rd_addr;
  logic [127:0]           eng_rd_data;
  logic                   eng_wr_en;
  logic [10:0]            eng_wr_addr;
  logic [1:0]             asm_mode;
  logic                   asm_hold;
  logic                   asm_first;
  logic                   asm_second;
  logic                   asm_load;
  logic                   asm_load_b;
  logic [1:0]             lane_op;
  logic [1:0]             lane_sh;
  logic [LANES-1:0][1:0]  lane_a_sel;
  logic [LANES-1:0][1:0]  lane_b_sel;
  logic [LANES-1:0]       lane_a_zero;
  logic [LANES-1:0]       lane_b_zero;
  logic [LANES-1:0]       lane_diff;
  logic [LANES-1:0][37:0] lane_tbl;
  logic [LANES-1:0][15:0] lane_a_re;
  logic [LANES-1:0][15:0] lane_a_im;
  logic [LANES-1:0][15:0] lane_b_re;
  logic [LANES-1:0][15:0] lane_b_im;
  logic [LANES-1:0][9:0]  tw_exp;
  logic                   tw_conj;
  logic [LANES-1:0][15:0] tw_re;
  logic [LANES-1:0][15:0] tw_im;
  logic                   job_valid;
  logic [1:0]             job_ant;
  logic [5:0]             job_page;
  logic                   job_long;
  logic [7:0]             job_occ;
  logic [3:0]             job_rep;
  logic [5:0]             job_exp;
  logic                   job_full;
  logic                   eng_active;

  dft_ctrl u_dft_ctrl (
    .clk(clk),
    .rst_n(rst_dft_n),
    .test_mode(test_mode),
    .eng_active(eng_active),
    .bc_valid(bc_valid_q),
    .bc_cmd(bc_cmd_q),
    .bc_word0(bc_word0_q),
    .bc_word1(bc_word1_q),
    .desc_match(desc_match),
    .desc_page(desc_page),
    .desc_long(desc_long),
    .desc_occ(desc_occ),
    .desc_rep(desc_rep),
    .desc_dropped(desc_dropped),
    .desc_pop(desc_pop),
    .desc_pop_ant(desc_pop_ant),
    .desc_discard(desc_discard),
    .discard_busy(discard_busy),
    .err_overrun(err_overrun),
    .job_full(job_full),
    .eng_page(eng_page),
    .eng_next_page(eng_next_page),
    .job_valid(job_valid),
    .job_ant(job_ant),
    .job_page(job_page),
    .job_long(job_long),
    .job_occ(job_occ),
    .job_rep(job_rep),
    .job_exp(job_exp),
    .eng_rd_en(eng_rd_en),
    .eng_rd_addr(eng_rd_addr),
    .eng_wr_en(eng_wr_en),
    .eng_wr_addr(eng_wr_addr),
    .asm_mode(asm_mode),
    .asm_hold(asm_hold),
    .asm_first(asm_first),
    .asm_second(asm_second),
    .asm_load(asm_load),
    .asm_load_b(asm_load_b),
    .lane_op(lane_op),
    .lane_sh(lane_sh),
    .lane_a_sel(lane_a_sel),
    .lane_b_sel(lane_b_sel),
    .lane_a_zero(lane_a_zero),
    .lane_b_zero(lane_b_zero),
    .lane_diff(lane_diff),
    .lane_tbl(lane_tbl),
    .lane_a_re(lane_a_re),
    .lane_a_im(lane_a_im),
    .lane_b_re(lane_b_re),
    .lane_b_im(lane_b_im),
    .tw_exp(tw_exp),
    .tw_conj(tw_conj)
  );

  twiddle_rom u_twiddle (
    .clk(clk),
    .rst_n(rst_twiddle_n),
    .test_mode(test_mode),
    .active(eng_active),
    .exponent(tw_exp),
    .conj(tw_conj),
    .tw_re(tw_re),
    .tw_im(tw_im)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bfly_lane u_lane (
      .clk(clk),
      .rst_n(rst_lane_n[l]),
      .test_mode(test_mode),
      .active(eng_active),
      .op(lane_op),
      .sh(lane_sh),
      .rd_word(eng_rd_data),
      .a_sel(lane_a_sel[l]),
      .b_sel(lane_b_sel[l]),
      .a_zero(lane_a_zero[l]),
      .b_zero(lane_b_zero[l]),
      .diff(lane_diff[l]),
      .tw_re(tw_re[l]),
      .tw_im(tw_im[l]),
      .tbl(lane_tbl[l]),
      .out_a_re(lane_a_re[l]),
      .out_a_im(lane_a_im[l]),
      .out_b_re(lane_b_re[l]),
      .out_b_im(lane_b_im[l])
    );
  end

  logic         rd_req;
  logic [10:0]  rd_addr;
  logic         rd_gnt;
  logic         rd_valid;
  logic [127:0] rd_data;

  bank_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_xbar_n),
    .test_mode(test_mode),
    .eng_active(eng_active),
    .eng_rd_en(eng_rd_en),
    .eng_rd_addr(eng_rd_addr),
    .eng_rd_data(eng_rd_data),
    .eng_wr_en(eng_wr_en),
    .eng_wr_addr(eng_wr_addr),
    .lane_a_re(lane_a_re),
    .lane_a_im(lane_a_im),
    .lane_b_re(lane_b_re),
    .lane_b_im(lane_b_im),
    .asm_mode(asm_mode),
    .asm_hold(asm_hold),
    .asm_first(asm_first),
    .asm_second(asm_second),
    .asm_load(asm_load),
    .asm_load_b(asm_load_b),
    .cap_req(cap_req),
    .cap_addr(cap_addr),
    .cap_data(cap_data),
    .cap_gnt(cap_gnt),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // RESULT BLOCKS
  logic         result_valid;
  logic         result_last;
  logic [63:0]  result_data;

  result_out u_result (
    .clk(clk),
    .rst_n(rst_result_n),
    .part_id(part_id_q),
    .sts_flags(flags),
    .job_valid(job_valid),
    .job_ant(job_ant),
    .job_page(job_page),
    .job_long(job_long),
    .job_occ(job_occ),
    .job_rep(job_rep),
    .job_exp(job_exp),
    .job_full(job_full),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .res_valid(result_valid),
    .res_last(result_last),
    .res_data(result_data),
    .res_credit(res_credit_q),
    .rd_page(rd_page),
    .rd_next_page(rd_next_page),
    .rel_valid(rel_valid),
    .rel_page(rel_page)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_io_n) begin
      sts_flags <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
    end else begin
      sts_flags <= flags;
      res_valid <= result_valid;
      res_last <= result_last;
      res_data <= result_data;
    end
  end

  // SCAN
  // The chains are stitched in the layout, which connects scan_in and
  // scan_out then.
  assign scan_out = 8'h00;

endmodule
