// The eight banks with their read registers, read select, write assembly and arbitration.
module bank_xbar
  import prach_pkg::*;
  import engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   eng_active,    // engine clock enable from dft_ctrl

  // engine, addresses {group, bank[1:0], row[7:0]}
  input  logic                   eng_rd_en,
  input  logic [10:0]            eng_rd_addr,
  output logic [127:0]           eng_rd_data,   // two cycles after the access
  input  logic                   eng_wr_en,
  input  logic [10:0]            eng_wr_addr,

  // write assembly
  input  logic [LANES-1:0][15:0] lane_a_re,
  input  logic [LANES-1:0][15:0] lane_a_im,
  input  logic [LANES-1:0][15:0] lane_b_re,
  input  logic [LANES-1:0][15:0] lane_b_im,
  input  logic [1:0]             asm_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   asm_hold,      // one lane: keep this output as lane 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   asm_first,     // keep the step as the first of a pair
  input  logic                   asm_second,    // keep the step as the second of a pair
  input  logic                   asm_load,      // load the first or only word
  input  logic                   asm_load_b,    // load the second word of a transpose

  // capture writes
  input  logic                   cap_req,
  input  logic [10:0]            cap_addr,
  input  logic [127:0]           cap_data,
  output logic                   cap_gnt,

  // result reads
  input  logic                   rd_req,
  input  logic [10:0]            rd_addr,
  output logic                   rd_gnt,
  output logic                   rd_valid,
  output logic [127:0]           rd_data
);

  // CLOCK GATES
  // The engine side stops with the engine. The write assembly registers and
  // every read register have a gate of their own that opens only for a load.
  logic rst_active;
  logic engine_clk;
  logic first_clk;
  logic second_clk;
  logic write_clk;
  logic result_clk;

  assign rst_active = !rst_n;

  clk_gate u_engine_gate (
    .clk(clk),
    .enable(eng_active),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(engine_clk)
  );

  clk_gate u_first_gate (
    .clk(clk),
    .enable(asm_first),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(first_clk)
  );

  clk_gate u_second_gate (
    .clk(clk),
    .enable(asm_second),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(second_clk)
  );

  clk_gate u_write_gate (
    .clk(clk),
    .enable(asm_load || asm_load_b),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(write_clk)
  );

  // ARBITRATION
  logic [7:0] eng_rd_hit;
  logic [7:0] eng_wr_hit;
  logic [7:0] engine_busy;
  logic [7:0] cap_hit;
  logic [7:0] rd_hit;

  for (genvar b = 0; b < 8; b++) begin : g_hit
    assign eng_rd_hit[b] = eng_rd_en && (eng_rd_addr[10:8] == 3'(b));
    assign eng_wr_hit[b] = eng_wr_en && (eng_wr_addr[10:8] == 3'(b));
    assign cap_hit[b] = cap_gnt && (cap_addr[10:8] == 3'(b));
    assign rd_hit[b] = rd_gnt && (rd_addr[10:8] == 3'(b));
  end

  assign engine_busy = eng_rd_hit | eng_wr_hit;
  assign cap_gnt = cap_req && !engine_busy[cap_addr[10:8]];
  assign rd_gnt = rd_req && !engine_busy[rd_addr[10:8]] && !(cap_req && (cap_addr[10:8] == rd_addr[10:8]));

  // WRITE ASSEMBLY
  logic [1:0][31:0] step_a;
  logic [1:0][31:0] step_b;
  logic [1:0][31:0] first_a;
  logic [1:0][31:0] first_b;
  logic [1:0][31:0] second_b;
  logic [127:0]     wr_data;

  if (LANES == 2) begin : g_two
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign step_a[l] = {lane_a_im[l], lane_a_re[l]};
      assign step_b[l] = {lane_b_im[l], lane_b_re[l]};
    end
  end else begin : g_one
    // One lane computes the two butterflies of a step in consecutive cycles.
    logic [31:0] held_a;
    logic [31:0] held_b;

    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        held_a <= '0;
        held_b <= '0;
      end else if (asm_hold) begin
        held_a <= {lane_a_im[0], lane_a_re[0]};
        held_b <= {lane_b_im[0], lane_b_re[0]};
      end
    end

    assign step_a[0] = held_a;
    assign step_b[0] = held_b;
    assign step_a[1] = {lane_a_im[0], lane_a_re[0]};
    assign step_b[1] = {lane_b_im[0], lane_b_re[0]};
  end

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_a <= '0;
      first_b <= '0;
    end else begin
      first_a <= step_a;
      first_b <= step_b;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      second_b <= '0;
    end else begin
      second_b <= step_b;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else if (asm_load_b) begin
      wr_data <= {second_b[1], second_b[0], first_b[1], first_b[0]};
    end else begin
      case (asm_mode)
        ASM_FWD: wr_data <= {step_b[1], step_b[0], step_a[1], step_a[0]};
        ASM_INV: wr_data <= {step_b[1], step_a[1], step_b[0], step_a[0]};
        default: wr_data <= {step_a[1], step_a[0], first_a[1], first_a[0]};
      endcase
    end
  end

  // BANK PORTS
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][127:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_port
    assign bank_ce[b] = engine_busy[b] || cap_hit[b] || rd_hit[b];
    assign bank_we[b] = eng_wr_hit[b] || cap_hit[b];
    assign bank_wdata[b] = eng_wr_hit[b] ? wr_data : cap_data;

    always_comb begin
      if (eng_wr_hit[b]) begin
        bank_addr[b] = eng_wr_addr[7:0];
      end else if (eng_rd_hit[b]) begin
        bank_addr[b] = eng_rd_addr[7:0];
      end else if (cap_hit[b]) begin
        bank_addr[b] = cap_addr[7:0];
      end else begin
        bank_addr[b] = rd_addr[7:0];
      end
    end
  end

  // BANKS
  bank_ram u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  bank_ram u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  bank_ram u_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  bank_ram u_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  bank_ram u_bank4 (
    .clk(clk),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_addr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  bank_ram u_bank5 (
    .clk(clk),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_addr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  bank_ram u_bank6 (
    .clk(clk),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_addr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  bank_ram u_bank7 (
    .clk(clk),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_addr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // READ REGISTERS
  // Each is placed beside its bank and clocked only in the cycle after a read.
  logic [7:0]        bank_read;
  logic [7:0][127:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_ce & ~bank_we;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_read
    logic         read_clk;
    logic [127:0] word_q;

    clk_gate u_read_gate (
      .clk(clk),
      .enable(bank_read[b]),
      .rst_active(rst_active),
      .test_en(test_mode),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= bank_rdata[b];
      end
    end

    assign read_q[b] = word_q;
  end

  // READ SELECT
  logic [1:0][2:0] eng_bank_q;
  logic [1:0][2:0] rd_bank_q;
  logic [2:0]      rd_valid_q;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      eng_bank_q <= '0;
    end else begin
      eng_bank_q <= {eng_bank_q[0], eng_rd_addr[10:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bank_q <= '0;
      rd_valid_q <= '0;
    end else begin
      rd_bank_q <= {rd_bank_q[0], rd_addr[10:8]};
      rd_valid_q <= {rd_valid_q[1:0], rd_gnt};
    end
  end

  clk_gate u_result_gate (
    .clk(clk),
    .enable(rd_valid_q[1]),
    .rst_active(rst_active),
    .test_en(test_mode),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_q[rd_bank_q[1]];
    end
  end

  assign eng_rd_data = read_q[eng_bank_q[1]];
  assign rd_valid = rd_valid_q[2];

endmodule
