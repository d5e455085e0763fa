// The eight banks with their read registers, read select, write assembly and arbitration.
module bank_xbar
  import prach_pkg::*;
  import engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

    always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_a <= '0;
      first_b <= '0;
      second_b <= '0;
    end else begin
      if (asm_first) begin
        first_a <= step_a;
        first_b <= step_b;
      end
      if (asm_second) begin
        second_b <= step_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else if (asm_load_b) begin
      wr_data <= {second_b[1], second_b[0], first_b[1], first_b[0]};
    end else if (asm_load) begin
      case (asm_mode)
        ASM_FWD: wr_data <= {step_b[1], step_b[0], step_a[1], step_a[0]};
        ASM_INV: wr_data <= {step_b[1], step_a[1], step_b[0], step_a[0]};
        default: wr_data <= {step_a[1], step_a[0], first_a[1], first_a[0]};
      endcase
    end
  end

  // BANKS
  logic [7:0][127:0] bank_rdata;
  logic [7:0]        bank_read;
  logic [7:0][127:0] read_q;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign ce = engine_busy[b] || cap_hit[b] || rd_hit[b];
    assign we = eng_wr_hit[b] || cap_hit[b];

    always_comb begin
      if (eng_wr_hit[b]) begin
        addr = eng_wr_addr[7:0];
      end else if (eng_rd_hit[b]) begin
        addr = eng_rd_addr[7:0];
      end else if (cap_hit[b]) begin
        addr = cap_addr[7:0];
      end else begin
        addr = rd_addr[7:0];
      end
    end

    assign wdata = eng_wr_hit[b] ? wr_data : cap_data;

    bank_ram u_bank (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(bank_rdata[b])
    );

    // Read register next to the bank, loaded only after a read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read[b] <= 1'b0;
        read_q[b] <= '0;
      end else begin
        bank_read[b] <= ce && !we;
        if (bank_read[b]) begin
          read_q[b] <= bank_rdata[b];
        end
      end
    end
  end

  // READ SELECT
  logic [1:0][2:0] eng_bank_q;
  logic [1:0][2:0] rd_bank_q;
  logic [2:0]      rd_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_bank_q <= '0;
      rd_bank_q <= '0;
      rd_valid_q <= '0;
      rd_data <= '0;
    end else begin
      eng_bank_q <= {eng_bank_q[0], eng_rd_addr[10:8]};
      rd_bank_q <= {rd_bank_q[0], rd_addr[10:8]};
      rd_valid_q <= {rd_valid_q[1:0], rd_gnt};
      if (rd_valid_q[1]) begin
        rd_data <= read_q[rd_bank_q[1]];
      end
    end
  end

  assign eng_rd_data = read_q[eng_bank_q[1]];
  assign rd_valid = rd_valid_q[2];

endmodule
