// Partition settings, occasion arm and sticky status flags.
module part_cfg
  import prach_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       part_id,

  input  logic             cfg_valid,
  input  logic [7:0]       cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cfg_data,       // [31:24] unused
  input  logic [7:0]       bc_cmd,         // DFT_START bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             err_parity,
  input  logic             err_sequence,
  input  logic             err_drop,
  input  logic             err_overrun,

  output logic             occ_arm,
  output logic             occ_long_cp,
  output logic [3:0]       cur_format,
  output logic [15:0]      cur_cp_len,
  output logic [3:0][23:0] cur_nco_inc,
  output logic [7:0]       sts_flags
);

  // WRITE DECODE
  logic nco_write;
  logic format_write;
  logic cp_len_write;
  logic clear_write;

  assign nco_write = cfg_valid && (cfg_addr[7:5] == CFG_NCO_BASE[7:5]) && (cfg_addr[4:2] == part_id);
  assign format_write = cfg_valid && (cfg_addr == CFG_FORMAT);
  assign cp_len_write = cfg_valid && (cfg_addr == CFG_CP_LEN);
  assign clear_write = cfg_valid && (cfg_addr == {CFG_STS_CLR_BASE[7:3], part_id});

  // OCCASION START
  logic occ_start;
  logic apply;

  assign occ_start = (bc_cmd[7:5] == BC_OCC_START);
  assign apply = occ_start && bc_cmd[0];

  // PENDING SETTINGS
  logic [3:0]       pend_format;
  logic [15:0]      pend_cp_len;
  logic [3:0][23:0] pend_nco_inc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_format <= '0;
      pend_cp_len <= '0;
      pend_nco_inc <= '0;
    end else begin
      if (format_write) begin
        pend_format <= cfg_data[3:0];
      end
      if (cp_len_write) begin
        pend_cp_len <= cfg_data[15:0];
      end
      if (nco_write) begin
        pend_nco_inc[cfg_addr[1:0]] <= cfg_data[23:0];
      end
    end
  end

  // CURRENT SETTINGS AND ARM
  // A write in the cycle of an applying OCC_START lands in the pending copy
  // only, so the occasion gets the settings committed before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_format <= '0;
      cur_cp_len <= '0;
      cur_nco_inc <= '0;
      occ_arm <= 1'b0;
      occ_long_cp <= 1'b0;
    end else begin
      occ_arm <= occ_start;
      if (occ_start) begin
        occ_long_cp <= bc_cmd[1];
      end
      if (apply) begin
        cur_format <= pend_format;
        cur_cp_len <= pend_cp_len;
        cur_nco_inc <= pend_nco_inc;
      end
    end
  end

  // STATUS FLAGS
  logic [3:0] flag_set;
  logic [3:0] flag_clear;
  logic [3:0] flags;

  assign flag_set[STS_PARITY] = err_parity;
  assign flag_set[STS_SEQUENCE] = err_sequence;
  assign flag_set[STS_DROP] = err_drop;
  assign flag_set[STS_OVERRUN] = err_overrun;
  assign flag_clear = clear_write ? cfg_data[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  assign sts_flags = {4'b0000, flags};

endmodule
