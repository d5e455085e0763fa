// Top level of the PRACH front end: eight partitions around the spine logic.
module prach_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // SAMPLE STREAMS
  input  logic        smp0_valid,
  input  logic [35:0] smp0_data,
  input  logic        smp1_valid,
  input  logic [35:0] smp1_data,
  input  logic        smp2_valid,
  input  logic [35:0] smp2_data,
  input  logic        smp3_valid,
  input  logic [35:0] smp3_data,
  input  logic        smp4_valid,
  input  logic [35:0] smp4_data,
  input  logic        smp5_valid,
  input  logic [35:0] smp5_data,
  input  logic        smp6_valid,
  input  logic [35:0] smp6_data,
  input  logic        smp7_valid,
  input  logic [35:0] smp7_data,

  // RESULT STREAM
  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        hwrite,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;
  logic ahb_rst_n_core;
  logic core_rst_n_ahb;

  rst_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .ahb_rst_n(ahb_rst_n),
    .ahb_rst_n_core(ahb_rst_n_core),
    .core_rst_n_ahb(core_rst_n_ahb)
  );

  // CORE RESET TREE
  // The synchronized core reset goes to the root copy and the result
  // stream's north slice only. The root feeds one copy per region of the
  // spine, per unit at the centre and per pair, so the other units of the top
  // leave reset two cycles after core_rst_n and every partition flop four
  // cycles after it.
  logic       rst_root_n;
  logic       rst_north_n;           // north end: core side of the crossing
  logic       rst_centre_n;          // centre stages of the spine
  logic       rst_south_n;           // sample input registers
  logic       rst_seq_n;
  logic       rst_bcast_n;
  logic [3:0] rst_pair_n;            // pair stages and the pair's two partitions

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rst_root_n <= 1'b0;
    end else begin
      rst_root_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_root_n) begin
      rst_north_n <= 1'b0;
      rst_centre_n <= 1'b0;
      rst_south_n <= 1'b0;
      rst_seq_n <= 1'b0;
      rst_bcast_n <= 1'b0;
      rst_pair_n <= '0;
    end else begin
      rst_north_n <= 1'b1;
      rst_centre_n <= 1'b1;
      rst_south_n <= 1'b1;
      rst_seq_n <= 1'b1;
      rst_bcast_n <= 1'b1;
      rst_pair_n <= '1;
    end
  end

  // REGISTER FILE AND CROSSING
  logic        cfg_start;
  logic [7:0]  cfg_start_addr;
  logic [31:0] cfg_start_data;
  logic        tbl_start;
  logic [1:0]  tbl_start_sel;
  logic [11:0] tbl_start_index;
  logic [18:0] tbl_start_i;
  logic [18:0] tbl_start_q;
  logic        wr_ready;
  logic        wr_busy;
  logic        sts_start;
  logic [2:0]  sts_part;
  logic        sts_ready;
  logic        sts_done;
  logic [7:0]  sts_value;
  logic        any_flag;
  logic        commit_pending;
  logic        sync_slip;
  logic        cfg_hold;

  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .ahb_rst_n(ahb_rst_n),
    .core_rst_n_ahb(core_rst_n_ahb),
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
    .cfg_start(cfg_start),
    .cfg_addr(cfg_start_addr),
    .cfg_data(cfg_start_data),
    .tbl_start(tbl_start),
    .tbl_sel(tbl_start_sel),
    .tbl_index(tbl_start_index),
    .tbl_i(tbl_start_i),
    .tbl_q(tbl_start_q),
    .wr_ready(wr_ready),
    .wr_busy(wr_busy),
    .sts_start(sts_start),
    .sts_part(sts_part),
    .sts_ready(sts_ready),
    .sts_done(sts_done),
    .sts_value(sts_value),
    .core_any_flag(any_flag),
    .core_commit_pending(commit_pending),
    .core_sync_slip(sync_slip)
  );

  logic             cfg_valid;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_data;
  logic             tbl_valid;
  logic [1:0]       tbl_sel;
  logic [11:0]      tbl_index;
  logic [18:0]      tbl_i;
  logic [18:0]      tbl_q;
  logic             tbl_ready;
  logic [7:0][7:0]  flags;

  cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .ahb_rst_n(ahb_rst_n),
    .core_rst_n_ahb(core_rst_n_ahb),
    .cfg_start(cfg_start),
    .cfg_addr_in(cfg_start_addr),
    .cfg_data_in(cfg_start_data),
    .tbl_start(tbl_start),
    .tbl_sel_in(tbl_start_sel),
    .tbl_index_in(tbl_start_index),
    .tbl_i_in(tbl_start_i),
    .tbl_q_in(tbl_start_q),
    .wr_ready(wr_ready),
    .wr_busy(wr_busy),
    .sts_start(sts_start),
    .sts_part_in(sts_part),
    .sts_ready(sts_ready),
    .sts_done(sts_done),
    .sts_value(sts_value),
    .clk(clk),
    .rst_n(rst_north_n),
    .ahb_rst_n_core(ahb_rst_n_core),
    .cfg_hold(cfg_hold),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .tbl_valid(tbl_valid),
    .tbl_sel(tbl_sel),
    .tbl_index(tbl_index),
    .tbl_i(tbl_i),
    .tbl_q(tbl_q),
    .tbl_ready(tbl_ready),
    .sts_flags(flags)
  );

  // CONFIGURATION AND STATUS SPINE
  logic             seq_cfg_valid;
  logic [7:0]       seq_cfg_addr;
  logic [31:0]      seq_cfg_data;
  logic [3:0]       pair_cfg_valid;
  logic [3:0][7:0]  pair_cfg_addr;
  logic [3:0][31:0] pair_cfg_data;
  logic [7:0][7:0]  part_flags;

  top_cfg_spine u_cfg_spine (
    .clk(clk),
    .rst_centre_n(rst_centre_n),
    .rst_pair_n(rst_pair_n),
    .in_valid(cfg_valid),
    .in_addr(cfg_addr),
    .in_data(cfg_data),
    .centre_valid(seq_cfg_valid),
    .centre_addr(seq_cfg_addr),
    .centre_data(seq_cfg_data),
    .pair_valid(pair_cfg_valid),
    .pair_addr(pair_cfg_addr),
    .pair_data(pair_cfg_data),
    .part_flags(part_flags),
    .flags(flags),
    .any_flag(any_flag)
  );

  // SAMPLES
  logic [7:0]        smp_in_valid;
  logic [7:0][35:0]  smp_in_data;
  logic [7:0]        smp_valid;
  logic [7:0][35:0]  smp_data;
  logic              tap_valid;
  logic [35:0]       tap_data;

  assign smp_in_valid[0] = smp0_valid;
  assign smp_in_data[0] = smp0_data;
  assign smp_in_valid[1] = smp1_valid;
  assign smp_in_data[1] = smp1_data;
  assign smp_in_valid[2] = smp2_valid;
  assign smp_in_data[2] = smp2_data;
  assign smp_in_valid[3] = smp3_valid;
  assign smp_in_data[3] = smp3_data;
  assign smp_in_valid[4] = smp4_valid;
  assign smp_in_data[4] = smp4_data;
  assign smp_in_valid[5] = smp5_valid;
  assign smp_in_data[5] = smp5_data;
  assign smp_in_valid[6] = smp6_valid;
  assign smp_in_data[6] = smp6_data;
  assign smp_in_valid[7] = smp7_valid;
  assign smp_in_data[7] = smp7_data;

  smp_pipe u_smp_pipe (
    .clk(clk),
    .rst_south_n(rst_south_n),
    .rst_centre_n(rst_centre_n),
    .rst_pair_n(rst_pair_n),
    .in_valid(smp_in_valid),
    .in_data(smp_in_data),
    .out_valid(smp_valid),
    .out_data(smp_data),
    .tap_valid(tap_valid),
    .tap_data(tap_data)
  );

  // SEQUENCER AND BROADCAST
  logic             cmd_valid;
  logic [7:0]       cmd;
  logic [3:0]       bc_valid;
  logic [3:0][7:0]  bc_cmd;
  logic [3:0][38:0] bc_word0;
  logic [3:0][38:0] bc_word1;

  occ_seq u_occ_seq (
    .clk(clk),
    .rst_n(rst_seq_n),
    .smp_valid(tap_valid),
    .smp_data(tap_data),
    .cfg_valid(seq_cfg_valid),
    .cfg_addr(seq_cfg_addr),
    .cfg_data(seq_cfg_data),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .commit_pending(commit_pending),
    .sync_slip(sync_slip),
    .cfg_hold(cfg_hold)
  );

  tbl_bcast u_tbl_bcast (
    .clk(clk),
    .rst_n(rst_bcast_n),
    .rst_pair_n(rst_pair_n),
    .test_mode(test_mode),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .wr_valid(tbl_valid),
    .wr_sel(tbl_sel),
    .wr_index(tbl_index),
    .wr_i(tbl_i),
    .wr_q(tbl_q),
    .wr_ready(tbl_ready),
    .bc_valid(bc_valid),
    .bc_cmd(bc_cmd),
    .bc_word0(bc_word0),
    .bc_word1(bc_word1)
  );

  // RESULTS
  logic [7:0]       part_res_valid;
  logic [7:0]       part_res_last;
  logic [7:0][63:0] part_res_data;
  logic [7:0]       part_credit;

  // The north slice takes the synchronized reset itself, so res_valid falls at
  // the second clock edge of a core reset. It sits beside the synchronizer.
  res_collect u_res_collect (
    .clk(clk),
    .rst_north_n(core_rst_n),
    .rst_centre_n(rst_centre_n),
    .rst_pair_n(rst_pair_n),
    .test_mode(test_mode),
    .part_valid(part_res_valid),
    .part_last(part_res_last),
    .part_data(part_res_data),
    .part_credit(part_credit),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // PARTITIONS
  // Pair k holds partitions 2k and 2k + 1. Scan chains are stitched by the
  // flow, so the chain ports are tied off here.
  logic [7:0][7:0] part_scan_out;

  prach_part u_part0 (
    .clk(clk),
    .rst_n(rst_pair_n[0]),
    .part_id(3'd0),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .bc_valid(bc_valid[0]),
    .bc_cmd(bc_cmd[0]),
    .bc_word0(bc_word0[0]),
    .bc_word1(bc_word1[0]),
    .cfg_valid(pair_cfg_valid[0]),
    .cfg_addr(pair_cfg_addr[0]),
    .cfg_data(pair_cfg_data[0]),
    .sts_flags(part_flags[0]),
    .res_valid(part_res_valid[0]),
    .res_last(part_res_last[0]),
    .res_data(part_res_data[0]),
    .res_credit(part_credit[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[0])
  );

  prach_part u_part1 (
    .clk(clk),
    .rst_n(rst_pair_n[0]),
    .part_id(3'd1),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[1]),
    .bc_valid(bc_valid[0]),
    .bc_cmd(bc_cmd[0]),
    .bc_word0(bc_word0[0]),
    .bc_word1(bc_word1[0]),
    .cfg_valid(pair_cfg_valid[0]),
    .cfg_addr(pair_cfg_addr[0]),
    .cfg_data(pair_cfg_data[0]),
    .sts_flags(part_flags[1]),
    .res_valid(part_res_valid[1]),
    .res_last(part_res_last[1]),
    .res_data(part_res_data[1]),
    .res_credit(part_credit[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[1])
  );

  prach_part u_part2 (
    .clk(clk),
    .rst_n(rst_pair_n[1]),
    .part_id(3'd2),
    .smp_valid(smp_valid[2]),
    .smp_data(smp_data[2]),
    .bc_valid(bc_valid[1]),
    .bc_cmd(bc_cmd[1]),
    .bc_word0(bc_word0[1]),
    .bc_word1(bc_word1[1]),
    .cfg_valid(pair_cfg_valid[1]),
    .cfg_addr(pair_cfg_addr[1]),
    .cfg_data(pair_cfg_data[1]),
    .sts_flags(part_flags[2]),
    .res_valid(part_res_valid[2]),
    .res_last(part_res_last[2]),
    .res_data(part_res_data[2]),
    .res_credit(part_credit[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[2])
  );

  prach_part u_part3 (
    .clk(clk),
    .rst_n(rst_pair_n[1]),
    .part_id(3'd3),
    .smp_valid(smp_valid[3]),
    .smp_data(smp_data[3]),
    .bc_valid(bc_valid[1]),
    .bc_cmd(bc_cmd[1]),
    .bc_word0(bc_word0[1]),
    .bc_word1(bc_word1[1]),
    .cfg_valid(pair_cfg_valid[1]),
    .cfg_addr(pair_cfg_addr[1]),
    .cfg_data(pair_cfg_data[1]),
    .sts_flags(part_flags[3]),
    .res_valid(part_res_valid[3]),
    .res_last(part_res_last[3]),
    .res_data(part_res_data[3]),
    .res_credit(part_credit[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[3])
  );

  prach_part u_part4 (
    .clk(clk),
    .rst_n(rst_pair_n[2]),
    .part_id(3'd4),
    .smp_valid(smp_valid[4]),
    .smp_data(smp_data[4]),
    .bc_valid(bc_valid[2]),
    .bc_cmd(bc_cmd[2]),
    .bc_word0(bc_word0[2]),
    .bc_word1(bc_word1[2]),
    .cfg_valid(pair_cfg_valid[2]),
    .cfg_addr(pair_cfg_addr[2]),
    .cfg_data(pair_cfg_data[2]),
    .sts_flags(part_flags[4]),
    .res_valid(part_res_valid[4]),
    .res_last(part_res_last[4]),
    .res_data(part_res_data[4]),
    .res_credit(part_credit[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[4])
  );

  prach_part u_part5 (
    .clk(clk),
    .rst_n(rst_pair_n[2]),
    .part_id(3'd5),
    .smp_valid(smp_valid[5]),
    .smp_data(smp_data[5]),
    .bc_valid(bc_valid[2]),
    .bc_cmd(bc_cmd[2]),
    .bc_word0(bc_word0[2]),
    .bc_word1(bc_word1[2]),
    .cfg_valid(pair_cfg_valid[2]),
    .cfg_addr(pair_cfg_addr[2]),
    .cfg_data(pair_cfg_data[2]),
    .sts_flags(part_flags[5]),
    .res_valid(part_res_valid[5]),
    .res_last(part_res_last[5]),
    .res_data(part_res_data[5]),
    .res_credit(part_credit[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[5])
  );

  prach_part u_part6 (
    .clk(clk),
    .rst_n(rst_pair_n[3]),
    .part_id(3'd6),
    .smp_valid(smp_valid[6]),
    .smp_data(smp_data[6]),
    .bc_valid(bc_valid[3]),
    .bc_cmd(bc_cmd[3]),
    .bc_word0(bc_word0[3]),
    .bc_word1(bc_word1[3]),
    .cfg_valid(pair_cfg_valid[3]),
    .cfg_addr(pair_cfg_addr[3]),
    .cfg_data(pair_cfg_data[3]),
    .sts_flags(part_flags[6]),
    .res_valid(part_res_valid[6]),
    .res_last(part_res_last[6]),
    .res_data(part_res_data[6]),
    .res_credit(part_credit[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[6])
  );

  prach_part u_part7 (
    .clk(clk),
    .rst_n(rst_pair_n[3]),
    .part_id(3'd7),
    .smp_valid(smp_valid[7]),
    .smp_data(smp_data[7]),
    .bc_valid(bc_valid[3]),
    .bc_cmd(bc_cmd[3]),
    .bc_word0(bc_word0[3]),
    .bc_word1(bc_word1[3]),
    .cfg_valid(pair_cfg_valid[3]),
    .cfg_addr(pair_cfg_addr[3]),
    .cfg_data(pair_cfg_data[3]),
    .sts_flags(part_flags[7]),
    .res_valid(part_res_valid[7]),
    .res_last(part_res_last[7]),
    .res_data(part_res_data[7]),
    .res_credit(part_credit[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(part_scan_out[7])
  );

  assign scan_out = '0;

endmodule
