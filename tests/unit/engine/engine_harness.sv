// DFT engine units wired as in the partition, for the unit testbench.
module engine_harness
  import prach_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            bc_valid,
  input  logic [7:0]      bc_cmd,
  input  logic [38:0]     bc_word0,
  input  logic [38:0]     bc_word1,

  input  logic [3:0]      desc_valid,
  input  logic [3:0][5:0] desc_page,
  input  logic [3:0]      desc_long,
  input  logic [3:0][7:0] desc_occ,
  input  logic [3:0][3:0] desc_rep,
  input  logic [3:0]      desc_dropped,
  output logic            desc_pop,
  output logic [1:0]      desc_pop_ant,
  output logic            desc_discard,
  input  logic            discard_busy,
  output logic            err_overrun,
  input  logic            job_full,
  output logic [5:0]      eng_page,
  input  logic [5:0]      eng_next_page,

  output logic            job_valid,
  output logic [1:0]      job_ant,
  output logic [5:0]      job_page,
  output logic            job_long,
  output logic [7:0]      job_occ,
  output logic [3:0]      job_rep,
  output logic [5:0]      job_exp,

  input  logic            cap_req,
  input  logic [10:0]     cap_addr,
  input  logic [127:0]    cap_data,
  output logic            cap_gnt,

  input  logic            rd_req,
  input  logic [10:0]     rd_addr,
  output logic            rd_gnt,
  output logic            rd_valid,
  output logic [127:0]    rd_data
);

  logic                   eng_active;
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

  dft_ctrl u_dft_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .eng_active(eng_active),
    .bc_valid(bc_valid),
    .bc_cmd(bc_cmd),
    .bc_word0(bc_word0),
    .bc_word1(bc_word1),
    .desc_match(desc_valid),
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

  twiddle_rom u_twiddle_rom (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .active(eng_active),
    .exponent(tw_exp),
    .conj(tw_conj),
    .tw_re(tw_re),
    .tw_im(tw_im)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bfly_lane u_bfly_lane (
      .clk(clk),
      .rst_n(rst_n),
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

  bank_xbar u_bank_xbar (
    .clk(clk),
    .rst_n(rst_n),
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

endmodule
