// Front end units from the stream input to the ring writes, as prach_part connects them.
module front_chain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              smp_valid,
  input  logic [35:0]       smp_data,
  input  logic              occ_arm,
  input  logic              occ_long_cp,
  input  logic [3:0]        cur_format,
  input  logic [15:0]       cur_cp_len,
  input  logic [3:0][23:0]  cur_nco_inc,
  output logic              err_parity,
  output logic              err_sequence,
  output logic              err_drop,
  output logic              cap_req,
  output logic [10:0]       cap_addr,
  output logic [127:0]      cap_data,
  input  logic              cap_gnt,
  output logic [3:0]        desc_valid,
  output logic [3:0][5:0]   desc_page,
  output logic [3:0]        desc_long,
  output logic [3:0][7:0]   desc_occ,
  output logic [3:0][3:0]   desc_rep,
  output logic [3:0]        desc_dropped,
  input  logic              desc_pop,
  input  logic [1:0]        desc_pop_ant,
  input  logic              desc_discard,
  output logic              discard_busy,
  input  logic [5:0]        eng_page,
  output logic [5:0]        eng_next_page,
  input  logic [5:0]        rd_page,
  output logic [5:0]        rd_next_page,
  input  logic              rel_valid,
  input  logic [5:0]        rel_page
);

  logic        word_valid;
  logic [1:0]  word_ant;
  logic [15:0] word_i;
  logic [15:0] word_q;
  logic        word_sos;

  smp_in u_smp_in (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .out_valid(word_valid),
    .out_ant(word_ant),
    .out_i(word_i),
    .out_q(word_q),
    .out_sos(word_sos),
    .err_parity(err_parity),
    .err_sequence(err_sequence)
  );

  logic        u_valid;
  logic [1:0]  u_ant;
  logic [15:0] u_i;
  logic [15:0] u_q;
  logic        u_first;
  logic        u_last;
  logic [23:0] u_inc;
  logic [3:0]  u_format;
  logic [7:0]  u_occ;

  cp_strip u_cp_strip (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(word_valid),
    .in_ant(word_ant),
    .in_i(word_i),
    .in_q(word_q),
    .in_sos(word_sos),
    .occ_arm(occ_arm),
    .occ_long_cp(occ_long_cp),
    .flush(1'b0),
    .cur_format(cur_format),
    .cur_cp_len(cur_cp_len),
    .cur_nco_inc(cur_nco_inc),
    .out_valid(u_valid),
    .out_ant(u_ant),
    .out_i(u_i),
    .out_q(u_q),
    .out_first(u_first),
    .out_last(u_last),
    .out_inc(u_inc),
    .out_format(u_format),
    .out_occ(u_occ),
    .arm_taken(),
    .arm_reps(),
    .occ_count(),
    .next_occ()
  );

  logic               w_valid;
  logic [1:0]         w_ant;
  logic signed [17:0] w_i;
  logic signed [17:0] w_q;
  logic               w_first;
  logic               unused_last;
  logic [3:0]         w_format;
  logic [7:0]         w_occ;

  nco_mixer u_nco_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(u_valid),
    .in_ant(u_ant),
    .in_i(u_i),
    .in_q(u_q),
    .in_first(u_first),
    .in_last(u_last),
    .in_inc(u_inc),
    .in_format(u_format),
    .in_occ(u_occ),
    .out_valid(w_valid),
    .out_ant(w_ant),
    .out_wi(w_i),
    .out_wq(w_q),
    .out_first(w_first),
    .out_last(unused_last),
    .out_format(w_format),
    .out_occ(w_occ)
  );

  logic        s_valid;
  logic [1:0]  s_ant;
  logic [15:0] s_i;
  logic [15:0] s_q;
  logic [3:0]  s_rep;
  logic        s_first;
  logic        s_last;
  logic        s_long;
  logic [7:0]  s_occ;
  logic [3:0]  busy;

  decim_chain u_decim_chain (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(w_valid),
    .in_ant(w_ant),
    .in_wi(w_i),
    .in_wq(w_q),
    .in_first(w_first),
    .in_format(w_format),
    .in_occ(w_occ),
    .out_busy(busy),
    .out_valid(s_valid),
    .out_ant(s_ant),
    .out_i(s_i),
    .out_q(s_q),
    .out_rep(s_rep),
    .out_first(s_first),
    .out_last(s_last),
    .out_long(s_long),
    .out_occ(s_occ)
  );

  assign desc_valid = u_capture_wr.desc_valid;

  capture_wr u_capture_wr (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(s_valid),
    .in_ant(s_ant),
    .in_i(s_i),
    .in_q(s_q),
    .in_rep(s_rep),
    .in_first(s_first),
    .in_last(s_last),
    .in_long(s_long),
    .in_occ(s_occ),
    .flush(1'b0),
    .resume_occ(8'd0),
    .occ_count(8'd0),
    .cur_behind('0),
    .cur_rep('0),
    .cmd_seen(4'd0),
    .out_busy(busy),
    .cap_req(cap_req),
    .cap_addr(cap_addr),
    .cap_data(cap_data),
    .cap_gnt(cap_gnt),
    .desc_match(),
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

endmodule
