// Table read schedule and broadcast path to the partitions.
module tbl_bcast (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          rst_pair_n,     // pair registers
  input  logic                test_mode,
  input  logic                cmd_valid,
  input  logic [7:0]          cmd,
  input  logic                wr_valid,
  input  logic [1:0]          wr_sel,
  input  logic [11:0]         wr_index,
  input  logic [18:0]         wr_i,
  input  logic [18:0]         wr_q,
  output logic                wr_ready,
  output logic [3:0]          bc_valid,
  output logic [3:0][7:0]     bc_cmd,
  output logic [3:0][38:0]    bc_word0,
  output logic [3:0][38:0]    bc_word1
);

  import prach_pkg::*;
  import top_sched_pkg::*;

  typedef enum logic [1:0] {
    PHASE_PRE,
    PHASE_FILT,
    PHASE_POST,
    PHASE_IDLE
  } phase_t;

  // SCHEDULE
  // count is the number of cycles since the command entered the address
  // stage. Pair k of a phase is loaded at the end of cycle S + 3 + kC, so it
  // sits in the address register at S + 4 + kC.
  logic          dft_start;
  logic          long_size;
  phase_t        phase;
  logic [14:0]   count;
  logic [14:0]   next_load;
  logic [10:0]   pair;
  logic          load_pair;
  logic [10:0]   pair_count;
  logic [10:0]   pair_base;
  logic [14:0]   next_phase_load;
  logic          last_pair;

  assign dft_start = cmd_valid && (cmd[7:5] == BC_DFT_START);
  assign load_pair = (phase != PHASE_IDLE) && (count == next_load);

  // CLOCK GATE
  // The schedule, the address and write data and the broadcast words change
  // only while a transform runs, a table write waits or a pair is still on
  // its way out. Commands and valid flags stay on the free clock.
  logic busy;
  logic gclk;
  logic read_a;
  logic read_b;
  logic valid_r;
  logic valid_c;

  assign busy = dft_start || (phase != PHASE_IDLE) || wr_valid || read_a || read_b || valid_r || valid_c;

  clk_gate u_gate (
    .clk(clk),
    .enable(busy),
    .rst_active(!rst_n || !(&rst_pair_n)),
    .test_en(test_mode),
    .gclk(gclk)
  );

  always_comb begin
    pair_count = 11'(long_size ? PAIRS_CHIRP_LONG : PAIRS_CHIRP_SHORT);
    pair_base = 11'(long_size ? TBL_BASE_CHIRP839 : TBL_BASE_CHIRP139);
    next_phase_load = 15'(long_size ? S_FILT_LONG + PAIR_OFFSET - 1 : S_FILT_SHORT + PAIR_OFFSET - 1);
    case (phase)
      PHASE_FILT: begin
        pair_count = 11'(long_size ? PAIRS_FILT_LONG : PAIRS_FILT_SHORT);
        pair_base = 11'(long_size ? TBL_BASE_FILT2048 : TBL_BASE_FILT512);
        next_phase_load = 15'(long_size ? S_POST_LONG + PAIR_OFFSET - 1 : S_POST_SHORT + PAIR_OFFSET - 1);
      end
      default: ;
    endcase
  end

  assign last_pair = (pair == pair_count - 11'd1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      long_size <= 1'b0;
      count <= '0;
      next_load <= '0;
      pair <= '0;
    end else if (dft_start) begin
      phase <= PHASE_PRE;
      long_size <= cmd[2];
      count <= '0;
      next_load <= 15'(S_PRE + PAIR_OFFSET - 1);
      pair <= '0;
    end else if (phase != PHASE_IDLE) begin
      count <= count + 15'd1;
      if (load_pair) begin
        if (last_pair) begin
          pair <= '0;
          next_load <= next_phase_load;
          phase <= (phase == PHASE_POST) ? PHASE_IDLE : phase_t'(phase + 2'd1);
        end else begin
          pair <= pair + 11'd1;
          next_load <= next_load + 15'(C);
        end
      end
    end
  end

  // ADDRESS STAGE
  // A broadcast read wins the macros. A table write waits for a cycle with no read.
  logic [10:0] write_base;
  logic [10:0] addr_a;
  logic [1:0]  ce_a;
  logic        we_a;
  logic [38:0] wdata_a;
  logic        zero_a;
  logic [7:0]  cmd_a;

  always_comb begin
    case (wr_sel)
      2'd0: write_base = 11'(TBL_BASE_CHIRP839);
      2'd1: write_base = 11'(TBL_BASE_CHIRP139);
      2'd2: write_base = 11'(TBL_BASE_FILT2048);
      default: write_base = 11'(TBL_BASE_FILT512);
    endcase
  end

  assign wr_ready = !load_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a <= '0;
      we_a <= 1'b0;
      read_a <= 1'b0;
      zero_a <= 1'b0;
      cmd_a <= {BC_NOP, 5'd0};
    end else begin
      cmd_a <= cmd_valid ? cmd : {BC_NOP, 5'd0};
      read_a <= load_pair;
      zero_a <= load_pair && (phase != PHASE_FILT) && last_pair;
      we_a <= 1'b0;
      ce_a <= 2'b00;
      if (load_pair) begin
        ce_a <= 2'b11;
      end else if (wr_valid) begin
        ce_a <= wr_index[0] ? 2'b10 : 2'b01;
        we_a <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      addr_a <= '0;
      wdata_a <= '0;
    end else if (load_pair) begin
      addr_a <= pair_base + pair;
    end else if (wr_valid) begin
      addr_a <= write_base + wr_index[11:1];
      wdata_a <= {^{wr_q, wr_i}, wr_q, wr_i};
    end
  end

  // MACROS
  logic [38:0] rdata0;
  logic [38:0] rdata1;

  tbl_ram u_tbl0 (
    .clk(clk),
    .ce(ce_a[0]),
    .we(we_a),
    .addr(addr_a),
    .wdata(wdata_a),
    .rdata(rdata0)
  );

  tbl_ram u_tbl1 (
    .clk(clk),
    .ce(ce_a[1]),
    .we(we_a),
    .addr(addr_a),
    .wdata(wdata_a),
    .rdata(rdata1)
  );

  // ACCESS, READ, CENTRE AND PAIR STAGES
  logic        zero_b;
  logic [7:0]  cmd_b;
  logic [7:0]  cmd_r;
  logic [38:0] word0_r;
  logic [38:0] word1_r;
  logic [7:0]  cmd_c;
  logic [38:0] word0_c;
  logic [38:0] word1_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_b <= 1'b0;
      zero_b <= 1'b0;
      cmd_b <= '0;
      valid_r <= 1'b0;
      cmd_r <= '0;
      valid_c <= 1'b0;
      cmd_c <= '0;
    end else begin
      read_b <= read_a;
      zero_b <= zero_a;
      cmd_b <= cmd_a;
      valid_r <= read_b;
      cmd_r <= cmd_b;
      valid_c <= valid_r;
      cmd_c <= cmd_r;
    end
  end

  // A word moves on in the cycle after it was loaded, so with the clock
  // gated outside valid_r and valid_c every stage already holds its input.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      word0_r <= '0;
      word1_r <= '0;
      word0_c <= '0;
      word1_c <= '0;
    end else begin
      if (read_b) begin
        word0_r <= rdata0;
        word1_r <= zero_b ? '0 : rdata1;
      end
      word0_c <= word0_r;
      word1_c <= word1_r;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_pair_n[p]) begin
        bc_valid[p] <= 1'b0;
        bc_cmd[p] <= '0;
      end else begin
        bc_valid[p] <= valid_c;
        bc_cmd[p] <= cmd_c;
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_pair_n[p]) begin
        bc_word0[p] <= '0;
        bc_word1[p] <= '0;
      end else begin
        bc_word0[p] <= word0_c;
        bc_word1[p] <= word1_c;
      end
    end
  end

endmodule
