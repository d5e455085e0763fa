// AHB-Lite slave and register file of the PRACH front end.
module ahb_regs (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        core_rst_n_ahb,

  // AHB-Lite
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

  // core writes and status reads through cfg_cdc
  output logic        cfg_start,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        tbl_start,
  output logic [1:0]  tbl_sel,
  output logic [11:0] tbl_index,
  output logic [18:0] tbl_i,
  output logic [18:0] tbl_q,
  input  logic        wr_ready,
  input  logic        wr_busy,
  output logic        sts_start,
  output logic [2:0]  sts_part,
  input  logic        sts_ready,
  input  logic        sts_done,
  input  logic [7:0]  sts_value,

  // core levels, synchronized here
  input  logic        core_any_flag,
  input  logic        core_commit_pending,
  input  logic        core_sync_slip
);

  import prach_pkg::*;

  // REGISTER SELECT
  typedef enum logic [3:0] {
    REG_ID,
    REG_CTRL,
    REG_COMMIT,
    REG_STATUS,
    REG_FORMAT,
    REG_CP_LEN,
    REG_OCC,
    REG_TBL_SEL,
    REG_TBL_I,
    REG_TBL_Q,
    REG_NCO,
    REG_PART_STS
  } reg_t;

  logic       addr_hit;
  reg_t       addr_reg;

  always_comb begin
    addr_hit = 1'b1;
    addr_reg = REG_ID;
    case (haddr[15:8])
      8'h00: begin
        case (haddr[7:0])
          8'h00: addr_reg = REG_ID;
          8'h04: addr_reg = REG_CTRL;
          8'h08: addr_reg = REG_COMMIT;
          8'h0C: addr_reg = REG_STATUS;
          8'h10: addr_reg = REG_FORMAT;
          8'h14: addr_reg = REG_CP_LEN;
          8'h18: addr_reg = REG_OCC;
          8'h20: addr_reg = REG_TBL_SEL;
          8'h24: addr_reg = REG_TBL_I;
          8'h28: addr_reg = REG_TBL_Q;
          default: addr_hit = 1'b0;
        endcase
      end
      8'h01: begin
        addr_reg = REG_NCO;
        addr_hit = !haddr[7];
      end
      8'h02: begin
        addr_reg = REG_PART_STS;
        addr_hit = (haddr[7:5] == 3'b000);
      end
      default: addr_hit = 1'b0;
    endcase
  end

  // Registers whose writes are passed on to the core
  function automatic logic to_core(input reg_t target);
    case (target)
      REG_CTRL, REG_COMMIT, REG_FORMAT, REG_CP_LEN, REG_OCC, REG_TBL_Q, REG_NCO, REG_PART_STS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // ADDRESS PHASE
  // The bus registers take the address phase even while ahb_rst_n is low, so
  // that a transfer in the first cycles after hresetn rises is recorded and
  // its data phase waits for the register file. They have no reset. Each is
  // loaded from HTRANS, HSEL and HREADY in every cycle (data_active holds
  // while HREADY is low), and a master keeps HTRANS at IDLE during reset, so
  // they are known a few cycles into every reset.
  logic       transfer;
  logic       good_transfer;
  logic       bad_access;
  logic       data_active;
  logic       data_write;
  reg_t       data_reg;
  logic [4:0] data_index;          // NCO {part, antenna} or partition number
  logic       error_first;
  logic [3:0] early_wait;          // a transfer recorded in reset, by cycles since
  logic       data_done;

  assign transfer = hsel && hready && htrans[1];
  assign bad_access = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || !addr_hit;
  assign good_transfer = transfer && !bad_access;

  always_ff @(posedge hclk) begin
    error_first <= transfer && bad_access;
    hresp <= error_first || (transfer && bad_access);
    early_wait <= {early_wait[2:0], good_transfer && !ahb_rst_n};
    if (hready) begin
      data_active <= good_transfer;
    end
  end

  // The register shown on hrdata is ID after a reset, unless a transfer
  // recorded in reset names another.
  always_ff @(posedge hclk) begin
    if (good_transfer) begin
      data_write <= hwrite;
      data_reg <= addr_reg;
      data_index <= haddr[6:2];
    end else if (!ahb_rst_n && hready) begin
      data_write <= 1'b0;
      data_reg <= REG_ID;
      data_index <= '0;
    end
  end

  // DATA PHASE
  // hreadyout is a register without reset, set from the transfer whose data
  // phase comes next. It is high during reset except in the data phase of a
  // transfer recorded in reset, which waits until ahb_rst_n is high. The
  // synchronizer takes at most 3 cycles after such an address phase, and
  // early_wait allows 4. A data phase cut by a reset ends in it and writes
  // nothing. A core write is accepted at once only while the write channel is
  // free and no core write is being passed on in the same cycle.
  logic core_write;
  logic core_read;
  logic write_now;
  logic read_wait;
  logic channel_free;
  logic sts_started;
  logic sts_have;
  logic sts_arrives;
  logic [7:0] sts_answer;
  logic ready_next;

  assign core_write = to_core(data_reg);
  assign core_read = data_active && !data_write && (data_reg == REG_PART_STS);
  assign read_wait = core_read && !sts_have;
  assign data_done = data_active && hreadyout;
  assign write_now = data_done && data_write && ahb_rst_n;
  assign channel_free = wr_ready && !(write_now && core_write);
  assign sts_arrives = sts_done && sts_started && !sts_have;

  always_comb begin
    if (error_first) begin
      ready_next = 1'b1;
    end else if (transfer) begin
      if (bad_access || !ahb_rst_n) begin
        ready_next = 1'b0;
      end else if (hwrite) begin
        ready_next = !to_core(addr_reg) || channel_free;
      end else begin
        ready_next = (addr_reg != REG_PART_STS);
      end
    end else if (!ahb_rst_n) begin
      ready_next = (early_wait == 4'd0);
    end else if (data_active && !hreadyout) begin
      ready_next = data_write ? (!core_write || channel_free) : (!core_read || sts_arrives);
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    hreadyout <= ready_next;
  end

  // status read through the core
  assign sts_start = read_wait && !sts_started && sts_ready && !wr_busy;   // after posted writes
  assign sts_part = data_index[2:0];

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      sts_started <= 1'b0;
      sts_have <= 1'b0;
      sts_answer <= '0;
    end else begin
      if (sts_have) begin
        sts_have <= 1'b0;
        sts_started <= 1'b0;
      end else if (sts_arrives) begin
        sts_have <= 1'b1;
        sts_answer <= sts_value;
      end else if (!core_rst_n_ahb) begin
        sts_started <= 1'b0;      // restart once the core is out of reset
      end else if (sts_start) begin
        sts_started <= 1'b1;
      end
    end
  end

  // REGISTER FILE
  logic [1:0]        ctrl;
  logic [3:0]        format;
  logic [15:0]       cp_len;
  logic [15:0]       occ;
  logic [1:0]        table_sel;
  logic [11:0]       table_index;
  logic [18:0]       table_i;
  logic [31:0][23:0] nco_inc;
  logic              core_reset_seen;
  logic              sync_slip;
  logic [2:0]        commit_hold;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      ctrl <= '0;
      format <= '0;
      cp_len <= '0;
      occ <= '0;
      table_sel <= '0;
      table_index <= '0;
      table_i <= '0;
      nco_inc <= '0;
    end else if (write_now) begin
      case (data_reg)
        REG_CTRL: ctrl <= hwdata[1:0];
        REG_FORMAT: format <= hwdata[3:0];
        REG_CP_LEN: cp_len <= hwdata[15:0];
        REG_OCC: occ <= hwdata[15:0];
        REG_TBL_SEL: begin
          table_sel <= hwdata[1:0];
          table_index <= hwdata[27:16];
        end
        REG_TBL_I: table_i <= hwdata[18:0];
        REG_TBL_Q: table_index <= table_index + 12'd1;
        REG_NCO: nco_inc[data_index] <= hwdata[23:0];
        default: ;
      endcase
    end
  end

  // CORE WRITES
  assign cfg_start = write_now && core_write && (data_reg != REG_TBL_Q);
  assign tbl_start = write_now && (data_reg == REG_TBL_Q);
  assign tbl_sel = table_sel;
  assign tbl_index = table_index;
  assign tbl_i = table_i;
  assign tbl_q = hwdata[18:0];

  always_comb begin
    cfg_addr = CFG_CTRL;
    cfg_data = hwdata;
    case (data_reg)
      REG_CTRL: cfg_addr = CFG_CTRL;
      REG_COMMIT: cfg_addr = CFG_COMMIT;
      REG_FORMAT: cfg_addr = CFG_FORMAT;
      REG_CP_LEN: cfg_addr = CFG_CP_LEN;
      REG_OCC: cfg_addr = CFG_OCC;
      REG_NCO: cfg_addr = CFG_NCO_BASE | {3'b000, data_index};
      REG_PART_STS: begin
        cfg_addr = CFG_STS_CLR_BASE | {5'b00000, data_index[2:0]};
        cfg_data = {24'h0, hwdata[7:0]};
      end
      default: cfg_addr = CFG_CTRL;
    endcase
  end

  // CORE STATUS
  logic any_flag_sync;
  logic commit_pending_sync;
  logic slip_sync;
  logic slip_seen;

  sync_cell u_flag_sync (.clk(hclk), .rst_n(ahb_rst_n), .d(core_any_flag), .q(any_flag_sync));
  sync_cell u_commit_sync (.clk(hclk), .rst_n(ahb_rst_n), .d(core_commit_pending), .q(commit_pending_sync));
  sync_cell u_slip_sync (.clk(hclk), .rst_n(ahb_rst_n), .d(core_sync_slip), .q(slip_sync));

  logic status_clear;

  assign status_clear = write_now && (data_reg == REG_STATUS);

  // A commit counts as pending from its acceptance until a few cycles after
  // its transfer has ended, by which time the sequencer's own flag is visible.
  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      core_reset_seen <= 1'b0;
      sync_slip <= 1'b0;
      slip_seen <= 1'b0;
      commit_hold <= '0;
    end else begin
      slip_seen <= slip_sync;
      if (!core_rst_n_ahb) begin
        core_reset_seen <= 1'b1;
      end else if (status_clear && hwdata[1]) begin
        core_reset_seen <= 1'b0;
      end
      if (slip_sync && !slip_seen) begin
        sync_slip <= 1'b1;
      end else if (status_clear && hwdata[2]) begin
        sync_slip <= 1'b0;
      end
      if (write_now && (data_reg == REG_COMMIT)) begin
        commit_hold <= 3'd4;
      end else if (!wr_busy && (commit_hold != 3'd0)) begin
        commit_hold <= commit_hold - 3'd1;
      end
    end
  end

  assign irq = ctrl[1] && any_flag_sync;

  // READ DATA
  always_comb begin
    hrdata = '0;
    case (data_reg)
      REG_ID: hrdata = {16'h5052, 8'h01, 4'h0, 4'(LANES)};
      REG_CTRL: hrdata = {30'h0, ctrl};
      REG_STATUS: hrdata = {28'h0, wr_busy, sync_slip, core_reset_seen, commit_pending_sync || (commit_hold != 3'd0)};
      REG_FORMAT: hrdata = {28'h0, format};
      REG_CP_LEN: hrdata = {16'h0, cp_len};
      REG_OCC: hrdata = {16'h0, occ};
      REG_TBL_SEL: hrdata = {4'h0, table_index, 14'h0, table_sel};
      REG_TBL_I: hrdata = {13'h0, table_i};
      REG_NCO: hrdata = {8'h0, nco_inc[data_index]};
      REG_PART_STS: hrdata = {24'h0, sts_answer};
      default: hrdata = '0;
    endcase
  end

endmodule
