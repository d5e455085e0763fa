// Unit testbench of part_cfg: directed cases, then random traffic against a model.
module tb_part_cfg;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       part_id = 3'd6;
  logic             cfg_valid = 1'b0;
  logic [7:0]       cfg_addr = '0;
  logic [31:0]      cfg_data = '0;
  logic [7:0]       bc_cmd = '0;
  logic             err_parity = 1'b0;
  logic             err_sequence = 1'b0;
  logic             err_drop = 1'b0;
  logic             err_overrun = 1'b0;
  logic             occ_arm;
  logic             occ_long_cp;
  logic [3:0]       cur_format;
  logic [15:0]      cur_cp_len;
  logic [3:0][23:0] cur_nco_inc;
  logic [7:0]       sts_flags;

  part_cfg dut (.*);

  always #0.4521 clk = ~clk;

  int errors = 0;

  // MODEL
  logic [3:0]       m_pend_format;
  logic [15:0]      m_pend_cp_len;
  logic [3:0][23:0] m_pend_nco;
  logic [3:0]       m_format;
  logic [15:0]      m_cp_len;
  logic [3:0][23:0] m_nco;
  logic             m_arm;
  logic             m_long;
  logic [3:0]       m_flags;

  // Inputs are applied just after an edge and checked just before the next.
  task automatic check_outputs(string where);
    if (occ_arm !== m_arm || (m_arm && occ_long_cp !== m_long) || cur_format !== m_format ||
        cur_cp_len !== m_cp_len || cur_nco_inc !== m_nco || sts_flags !== {4'h0, m_flags}) begin
      $error("%s: arm %b/%b long %b/%b format %h/%h cp %0d/%0d nco %h/%h flags %h/%h", where,
             occ_arm, m_arm, occ_long_cp, m_long, cur_format, m_format, cur_cp_len, m_cp_len,
             cur_nco_inc, m_nco, sts_flags, m_flags);
      errors++;
    end
  endtask

  task automatic model_step();
    logic [3:0] set;
    logic [3:0] clear;
    logic       start;
    start = (bc_cmd[7:5] == 3'd1);
    m_arm = start;
    if (start) begin
      m_long = bc_cmd[1];
    end
    if (start && bc_cmd[0]) begin
      m_format = m_pend_format;
      m_cp_len = m_pend_cp_len;
      m_nco = m_pend_nco;
    end
    if (cfg_valid && cfg_addr == 8'h20) begin
      m_pend_format = cfg_data[3:0];
    end
    if (cfg_valid && cfg_addr == 8'h21) begin
      m_pend_cp_len = cfg_data[15:0];
    end
    if (cfg_valid && cfg_addr < 8'h20 && cfg_addr[4:2] == part_id) begin
      m_pend_nco[cfg_addr[1:0]] = cfg_data[23:0];
    end
    set = {err_overrun, err_drop, err_sequence, err_parity};
    clear = (cfg_valid && cfg_addr == {5'b01000, part_id}) ? cfg_data[3:0] : 4'h0;
    m_flags = (m_flags & ~clear) | set;
  endtask

  task automatic model_reset();
    m_pend_format = '0;
    m_pend_cp_len = '0;
    m_pend_nco = '0;
    m_format = '0;
    m_cp_len = '0;
    m_nco = '0;
    m_arm = 1'b0;
    m_long = 1'b0;
    m_flags = '0;
  endtask

  // One cycle: apply inputs, advance the model, check after the edge.
  task automatic cycle(string where);
    @(posedge clk);
    model_step();
    #0.1;
    check_outputs(where);
    cfg_valid = 1'b0;
    bc_cmd = 8'h00;
    {err_overrun, err_drop, err_sequence, err_parity} = 4'h0;
  endtask

  task automatic write(logic [7:0] addr, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr = addr;
    cfg_data = data;
  endtask

  initial begin
    model_reset();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    check_outputs("reset");

    // Pending writes stay out of the current copy until an applying OCC_START.
    write(8'h20, 32'hffff_fff9);
    cycle("format write");
    write(8'h21, 32'h0003_0000 | 32'd42048);
    cycle("prefix write");
    write({3'b000, part_id, 2'd2}, 32'hab12_3456);
    cycle("own nco write");
    write({3'b000, 3'd1, 2'd2}, 32'h0077_7777);
    cycle("other partition's nco write");
    write(8'h22, 32'h0000_1234);
    cycle("sequencer register write");
    if (cur_format !== 4'h0 || cur_cp_len !== 16'd0 || cur_nco_inc !== '0) begin
      $error("settings became current without OCC_START");
      errors++;
    end

    bc_cmd = 8'b001_000_10;
    cycle("OCC_START without apply");
    if (cur_format !== 4'h0) begin
      $error("OCC_START without apply changed the settings");
      errors++;
    end
    cycle("after arm");

    bc_cmd = 8'b001_000_01;
    cycle("OCC_START with apply");
    if (!occ_arm || cur_format !== 4'h9 || cur_cp_len !== 16'd42048 || cur_nco_inc[2] !== 24'h123456 ||
        cur_nco_inc[1] !== 24'h0) begin
      $error("applying OCC_START: format %h cp %0d nco %h", cur_format, cur_cp_len, cur_nco_inc);
      errors++;
    end
    cycle("arm is one cycle");

    // A write in the cycle of the applying OCC_START waits for the next one.
    write(8'h20, 32'd3);
    bc_cmd = 8'b001_000_01;
    cycle("write beside apply");
    if (cur_format !== 4'h9) begin
      $error("write in the apply cycle reached the current copy");
      errors++;
    end
    bc_cmd = 8'b001_000_01;
    cycle("second apply");
    if (cur_format !== 4'h3) begin
      $error("second apply did not take the format");
      errors++;
    end

    // DFT_START and NOP never arm.
    bc_cmd = 8'b010_001_11;
    cycle("DFT_START");
    cycle("after DFT_START");

    // Status flags: set, clear of another partition, own clear, set beside clear.
    err_parity = 1'b1;
    err_drop = 1'b1;
    cycle("set parity and drop");
    write({5'b01000, 3'd2}, 32'hff);
    cycle("clear of another partition");
    if (sts_flags !== 8'h05) begin
      $error("flags %h after a foreign clear, expected 05", sts_flags);
      errors++;
    end
    write({5'b01000, part_id}, 32'h04);
    cycle("clear drop");
    if (sts_flags !== 8'h01) begin
      $error("flags %h after clearing drop, expected 01", sts_flags);
      errors++;
    end
    write({5'b01000, part_id}, 32'h01);
    err_parity = 1'b1;
    err_overrun = 1'b1;
    cycle("clear and set of parity together");
    if (sts_flags !== 8'h09) begin
      $error("flags %h after a clear beside a set, expected 09", sts_flags);
      errors++;
    end
    write({5'b01000, part_id}, 32'hff);
    err_sequence = 1'b1;
    cycle("clear all beside a sequence error");
    if (sts_flags !== 8'h02) begin
      $error("flags %h, expected 02", sts_flags);
      errors++;
    end

    // Random traffic against the model.
    for (int n = 0; n < 20000; n++) begin
      if ($urandom_range(3) == 0) begin
        logic [7:0] addr;
        case ($urandom_range(5))
          0: addr = 8'h20;
          1: addr = 8'h21;
          2: addr = {3'b000, 3'($urandom_range(7)), 2'($urandom)};
          3: addr = {3'b000, part_id, 2'($urandom)};
          4: addr = {5'b01000, ($urandom_range(1) == 0) ? part_id : 3'($urandom)};
          default: addr = 8'($urandom);
        endcase
        write(addr, $urandom);
      end
      if ($urandom_range(7) == 0) begin
        bc_cmd = {3'($urandom_range(2)), 5'($urandom)};
      end
      {err_overrun, err_drop, err_sequence, err_parity} = 4'($urandom) & 4'($urandom);
      if ($urandom_range(999) == 0) begin
        rst_n = 1'b0;
        @(posedge clk);
        model_reset();
        #0.1;
        check_outputs("reset in traffic");
        rst_n = 1'b1;
        cfg_valid = 1'b0;
        bc_cmd = 8'h00;
        {err_overrun, err_drop, err_sequence, err_parity} = 4'h0;
      end else begin
        cycle("random");
      end
    end

    if (errors != 0) begin
      $fatal(1, "part_cfg: %0d errors", errors);
    end
    $display("part_cfg: PASS");
    $finish;
  end

endmodule
