// Decimation by 8 (and 4) and the fractional resampler for four antennas.
module decim_chain
  import prach_pkg::*;
  import prach_coef_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_ant,
  input  logic signed [17:0] in_wi,
  input  logic signed [17:0] in_wq,
  input  logic               in_first,
  input  logic [3:0]         in_format,
  input  logic [7:0]         in_occ,
  input  logic [3:0]         out_busy,   // capture cannot take a sample of that antenna yet
  output logic               out_valid,
  output logic [1:0]         out_ant,
  output logic [15:0]        out_i,
  output logic [15:0]        out_q,
  output logic [3:0]         out_rep,
  output logic               out_first,  // k = 0
  output logic               out_last,   // k = N-1
  output logic               out_long,   // N = 839
  output logic [7:0]         out_occ
);

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end else if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // COEFFICIENT TABLES
  // Stage 1 keeps h1[0] to h1[15], the taps of one half and the middle. Stage
  // 2 is padded to 16 entries, so that no index can pass the end of a table.
  typedef logic signed [17:0] coef_table_t [16];

  function automatic coef_table_t fir1_half();
    coef_table_t table_out;
    for (int t = 0; t < 16; t++) begin
      table_out[t] = FIR1_COEF[t];
    end
    return table_out;
  endfunction

  function automatic coef_table_t fir2_padded();
    coef_table_t table_out;
    for (int t = 0; t < 16; t++) begin
      table_out[t] = t < 15 ? FIR2_COEF[t] : 18'sd0;
    end
    return table_out;
  endfunction

  localparam coef_table_t FIR1_TABLE = fir1_half();
  localparam coef_table_t FIR2_TABLE = fir2_padded();

  function automatic logic [3:0] last_rep(input logic [3:0] format);
    case (format)
      FMT_0: return 4'd0;
      FMT_1: return 4'd1;
      FMT_A1: return 4'd1;
      FMT_A3: return 4'd5;
      FMT_B1: return 4'd1;
      FMT_B4: return 4'd11;
      FMT_C0: return 4'd0;
      default: return 4'd3;
    endcase
  endfunction

  // A first sample restarts its antenna's chain. Work of the antenna still in
  // the filters, which a newer window's first sample can meet, is dropped, so
  // that none of it reaches the new window's outputs.
  logic squash;

  assign squash = in_valid && in_first;

  // OCCASION SETTINGS PER ANTENNA
  logic [3:0] two_stage;  // formats 0 to 2
  logic [3:0] long_size;  // N = 839
  logic [3:0] reps_last [4];
  logic [7:0] occ_number [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_stage <= 4'd0;
      long_size <= 4'd0;
      for (int a = 0; a < 4; a++) begin
        reps_last[a] <= 4'd0;
        occ_number[a] <= 8'd0;
      end
    end else if (in_valid && in_first) begin
      two_stage[in_ant] <= (in_format <= FMT_2);
      long_size[in_ant] <= (in_format <= FMT_3);
      reps_last[in_ant] <= last_rep(in_format);
      occ_number[in_ant] <= in_occ;
    end
  end

  // STAGE 1 HISTORY WRITE
  logic [4:0] w_next [4];
  logic [3:0] primed;
  logic [4:0] w_index;
  logic       w_primed;
  logic       s1_trigger;

  assign w_index = in_first ? 5'd0 : w_next[in_ant];
  assign w_primed = !in_first && primed[in_ant];
  assign s1_trigger = in_valid && w_index[2:0] == 3'd7 && (w_primed || w_index == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 4'd0;
      for (int a = 0; a < 4; a++) begin
        w_next[a] <= 5'd0;
      end
    end else if (in_valid) begin
      w_next[in_ant] <= w_index + 5'd1;
      primed[in_ant] <= w_primed || w_index == 5'd31;
    end
  end

  logic        h0_re;
  logic [6:0]  h0_raddr;
  logic [63:0] h0_rdata;

  hist_ram u_hist0 (
    .clk(clk),
    .re(h0_re),
    .raddr(h0_raddr),
    .rdata(h0_rdata),
    .we(in_valid),
    .waddr({in_ant, w_index}),
    .wdata({28'd0, in_wq, in_wi})
  );

  // STAGE 1 READS
  // The filter is symmetric, so taps j and 30 - j are read in two cycles as a
  // pair and added before one multiply. Busy antennas take pairs in turn, so
  // with all four busy an output takes 16 pairs or 128 cycles, and tap j is
  // always read well before the new samples reach it.
  logic       second;       // second read of the owner's pair
  logic [1:0] owner;
  logic [1:0] turn;         // the antenna after the last owner comes first
  logic       read_start;
  logic [1:0] read_ant;
  logic [3:0] s1_busy;
  logic [3:0] s1_pair [4];
  logic [4:0] s1_base [4];

  always_comb begin
    read_start = 1'b0;
    read_ant = turn;
    for (int k = 3; k >= 0; k--) begin
      if (s1_busy[2'(turn + 2'(k))]) begin
        read_start = !second;
        read_ant = 2'(turn + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      owner <= 2'd0;
      turn <= 2'd0;
      s1_busy <= 4'd0;
      for (int a = 0; a < 4; a++) begin
        s1_pair[a] <= 4'd0;
        s1_base[a] <= 5'd0;
      end
    end else begin
      second <= read_start;
      if (read_start) begin
        owner <= read_ant;
        turn <= read_ant + 2'd1;
      end
      if (second) begin
        s1_pair[owner] <= s1_pair[owner] + 4'd1;
        if (s1_pair[owner] == 4'd15) begin
          s1_busy[owner] <= 1'b0;
        end
      end
      if (s1_trigger) begin
        s1_busy[in_ant] <= 1'b1;
        s1_pair[in_ant] <= 4'd0;
        s1_base[in_ant] <= w_index + 5'd2;
      end
      if (squash) begin
        s1_busy[in_ant] <= 1'b0;
      end
    end
  end

  // The middle tap is read twice and the second copy is masked.
  assign h0_re = read_start || second;
  assign h0_raddr = second ? {owner, s1_base[owner] + 5'd30 - 5'(s1_pair[owner])}
                           : {read_ant, s1_base[read_ant] + 5'(s1_pair[read_ant])};

  // STAGE 1 MAC
  // Pair tags run from the first read (stage 1) to the result (stage 8). The
  // pre-add sum of I goes to the multiplier in stage 4 and that of Q in stage
  // 5, so I is accumulated in stage 6 and Q in stage 7.
  logic        tag_valid [1:8];
  logic [1:0]  tag_ant [1:8];
  logic        tag_first [1:8];
  logic        tag_last [1:8];
  logic [3:0]  tag_pair [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 8; s++) begin
        tag_valid[s] <= 1'b0;
        tag_ant[s] <= 2'd0;
        tag_first[s] <= 1'b0;
        tag_last[s] <= 1'b0;
      end
      for (int s = 1; s <= 3; s++) begin
        tag_pair[s] <= 4'd0;
      end
    end else begin
      tag_valid[1] <= read_start && !(squash && read_ant == in_ant);
      tag_ant[1] <= read_ant;
      tag_first[1] <= s1_pair[read_ant] == 4'd0;
      tag_last[1] <= s1_pair[read_ant] == 4'd15;
      tag_pair[1] <= s1_pair[read_ant];
      for (int s = 2; s <= 8; s++) begin
        tag_valid[s] <= tag_valid[s-1] && !(squash && tag_ant[s-1] == in_ant);
        tag_ant[s] <= tag_ant[s-1];
        tag_first[s] <= tag_first[s-1];
        tag_last[s] <= tag_last[s-1];
      end
      for (int s = 2; s <= 3; s++) begin
        tag_pair[s] <= tag_pair[s-1];
      end
    end
  end

  // pre-add
  logic signed [17:0] tap_i;
  logic signed [17:0] tap_q;
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;
  logic signed [18:0] pair_q;
  logic signed [18:0] s1_operand;
  logic signed [17:0] s1_coef;
  logic signed [36:0] s1_product;
  logic signed [17:0] mirror_i;
  logic signed [17:0] mirror_q;

  assign mirror_i = tag_last[3] ? 18'sd0 : tap_i;
  assign mirror_q = tag_last[3] ? 18'sd0 : tap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_i <= 18'sd0;
      tap_q <= 18'sd0;
      first_i <= 18'sd0;
      first_q <= 18'sd0;
      pair_q <= 19'sd0;
      s1_operand <= 19'sd0;
      s1_coef <= 18'sd0;
    end else begin
      tap_i <= h0_rdata[17:0];
      tap_q <= h0_rdata[35:18];
      first_i <= tap_i;
      first_q <= tap_q;
      if (tag_valid[3]) begin
        s1_operand <= 19'(first_i) + 19'(mirror_i);
        pair_q <= 19'(first_q) + 19'(mirror_q);
        s1_coef <= FIR1_TABLE[tag_pair[3]];
      end else begin
        s1_operand <= pair_q;
      end
    end
  end

  front_mul #(.AW(19), .BW(18)) u_mul_s1 (.clk(clk), .rst_n(rst_n), .a(s1_operand), .b(s1_coef), .p(s1_product));

  // accumulate, I in stage 6 and Q in stage 7
  logic signed [37:0] s1_acc_i [4];
  logic signed [37:0] s1_acc_q [4];
  logic               acc_q_turn;
  logic [1:0]         acc_ant;
  logic               acc_first;
  logic signed [37:0] acc_old;
  logic signed [37:0] acc_new;
  logic signed [37:0] s1_round_i;
  logic signed [37:0] s1_round_q;

  assign acc_q_turn = tag_valid[7];
  assign acc_ant = acc_q_turn ? tag_ant[7] : tag_ant[6];
  assign acc_first = acc_q_turn ? tag_first[7] : tag_first[6];
  assign acc_old = acc_q_turn ? s1_acc_q[acc_ant] : s1_acc_i[acc_ant];
  assign acc_new = (acc_first ? 38'sd0 : acc_old) + 38'(s1_product);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        s1_acc_i[a] <= 38'sd0;
        s1_acc_q[a] <= 38'sd0;
      end
    end else if (tag_valid[6]) begin
      s1_acc_i[acc_ant] <= acc_new;
    end else if (tag_valid[7]) begin
      s1_acc_q[acc_ant] <= acc_new;
    end
  end

  assign s1_round_i = (s1_acc_i[tag_ant[8]] + 38'sd65536) >>> 17;
  assign s1_round_q = (s1_acc_q[tag_ant[8]] + 38'sd65536) >>> 17;

  // STAGE 1 RESULT
  // Stage-1 results come at most one a cycle and go to history in the next
  // cycle, ahead of the unit's own write, so one register holds them.
  logic               y1_valid;
  logic [1:0]         y1_ant;
  logic signed [17:0] y1_i;
  logic signed [17:0] y1_q;

  // SECOND UNIT
  // Jobs are due by level, from the counters: stage 2 output m once y1[4m+7]
  // is stored, and resampler output k once v[i+2] is stored. A late job
  // therefore only waits and is never lost.
  typedef enum logic [1:0] {
    UNIT_IDLE,
    UNIT_WRITE,
    UNIT_STAGE2,
    UNIT_RESAMPLE
  } unit_state_t;

  unit_state_t        state;
  logic [5:0]         step;
  logic [1:0]         job_ant;
  logic signed [17:0] job_i;
  logic signed [17:0] job_q;
  logic [3:0]         job_base;   // ring slot of the oldest stage-2 tap

  logic [14:0] y1_count [4];
  logic [12:0] v_count [4];

  // resampler state per antenna
  logic [3:0]  rs_active;
  logic [12:0] rs_centre [4];
  logic [9:0]  rs_rem [4];
  logic [9:0]  rs_k [4];
  logic [3:0]  rs_rep [4];

  // pick
  logic [3:0] stage2_due;
  logic [3:0] resample_due;
  logic       pick_valid;
  logic       pick_stage2;
  logic [1:0] pick_ant;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      stage2_due[a] = two_stage[a] && y1_count[a] >= {v_count[a], 2'b00} + 15'd8;
      resample_due[a] = rs_active[a] && !out_busy[a] && v_count[a] >= rs_centre[a] + 13'd3;
    end
    pick_valid = 1'b0;
    pick_stage2 = 1'b0;
    pick_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (resample_due[a]) begin
        pick_valid = 1'b1;
        pick_ant = 2'(a);
      end
    end
    for (int a = 3; a >= 0; a--) begin
      if (stage2_due[a]) begin
        pick_valid = 1'b1;
        pick_stage2 = 1'b1;
        pick_ant = 2'(a);
      end
    end
  end


  // HISTORY 1: stage-2 ring at 0..63, v ring at 64..95
  logic        h1_re;
  logic [6:0]  h1_raddr;
  logic [63:0] h1_rdata;
  logic        h1_we;
  logic [6:0]  h1_waddr;
  logic [3:0]  read_offset;
  logic [2:0]  read_v;

  logic [35:0] h1_wdata;

  always_comb begin
    h1_we = state == UNIT_WRITE;
    h1_waddr = {2'b10, job_ant, v_count[job_ant][2:0]};
    h1_wdata = {job_q, job_i};
    if (y1_valid) begin
      h1_we = 1'b1;
      h1_waddr = two_stage[y1_ant] ? {1'b0, y1_ant, y1_count[y1_ant][3:0]}
                                   : {2'b10, y1_ant, v_count[y1_ant][2:0]};
      h1_wdata = {y1_q, y1_i};
    end
  end

  assign read_offset = job_base + step[4:1];
  assign read_v = 3'(rs_centre[job_ant] - 13'd1 + 13'(step[1:0]));

  always_comb begin
    h1_re = 1'b0;
    h1_raddr = {2'b10, job_ant, read_v};
    if (state == UNIT_STAGE2 && step <= 6'd29) begin
      h1_re = 1'b1;
      h1_raddr = {1'b0, job_ant, read_offset};
    end else if (state == UNIT_RESAMPLE && step <= 6'd3) begin
      h1_re = 1'b1;
    end
  end

  logic unused_high;

  assign unused_high = ^{h0_rdata[63:36], h1_rdata[63:36]};

  hist_ram u_hist1 (
    .clk(clk),
    .re(h1_re),
    .raddr(h1_raddr),
    .rdata(h1_rdata),
    .we(h1_we),
    .waddr(h1_waddr),
    .wdata({28'd0, h1_wdata})
  );

  logic signed [17:0] read_i;
  logic signed [17:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_i <= 18'sd0;
      read_q <= 18'sd0;
    end else begin
      read_i <= h1_rdata[17:0];
      read_q <= h1_rdata[35:18];
    end
  end

  // SHARED MULTIPLIER
  // I and Q take turns. A stage-2 tap is read in two cycles, one for each
  // component, and the resampler puts Q into the cycle after I, which the
  // three-cycle gaps of its Horner steps leave free.
  logic signed [23:0] operand;
  logic signed [17:0] operand_b;
  logic signed [41:0] product;

  front_mul #(.AW(24), .BW(18)) u_mul_unit (.clk(clk), .rst_n(rst_n), .a(operand), .b(operand_b), .p(product));

  // RESAMPLER DATAPATH
  logic signed [17:0] x_i [4];   // v[i-1], v[i], v[i+1], v[i+2]
  logic signed [17:0] x_q [4];
  logic signed [21:0] a3_i;
  logic signed [21:0] a3_q;
  logic signed [21:0] a2_i;
  logic signed [21:0] a2_q;
  logic signed [21:0] a1_i;
  logic signed [21:0] a1_q;
  logic signed [23:0] scaled;
  logic signed [39:0] s2_acc_i;
  logic signed [39:0] s2_acc_q;
  logic [15:0]        job_mu;

  assign scaled = 24'(product >>> 16);

  function automatic logic signed [21:0] third_diff(input logic signed [17:0] xm, input logic signed [17:0] x0,
                                                     input logic signed [17:0] x1, input logic signed [17:0] x2);
    logic signed [21:0] d0;
    d0 = 22'(x0) - 22'(x1);
    return (22'(x2) - 22'(xm)) + d0 + (d0 <<< 1);
  endfunction

  function automatic logic signed [21:0] second_diff(input logic signed [17:0] xm, input logic signed [17:0] x0,
                                                      input logic signed [17:0] x1);
    logic signed [21:0] s0;
    s0 = 22'(x1) + 22'(xm);
    return s0 + (s0 <<< 1) - (22'(x0) <<< 2) - (22'(x0) <<< 1);
  endfunction

  function automatic logic signed [21:0] first_diff(input logic signed [17:0] x0, input logic signed [17:0] x1,
                                                     input logic signed [21:0] a2, input logic signed [21:0] a3);
    logic signed [21:0] d1;
    d1 = 22'(x1) - 22'(x0);
    return (d1 <<< 2) + (d1 <<< 1) - a2 - a3;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [21:0] final_value;
  logic signed [39:0] s2_round_i;
  logic signed [39:0] s2_round_q;

  assign final_value = 22'((product + 42'sd163840) >>> 18);
  assign s2_round_i = (s2_acc_i + 40'sd65536) >>> 17;
  assign s2_round_q = (s2_acc_q + 40'sd65536) >>> 17;

  // RESAMPLER STEP
  logic        rs_last_k;
  logic [10:0] rs_sum;
  logic        rs_double;

  assign rs_last_k = rs_k[job_ant] == (long_size[job_ant] ? 10'd838 : 10'd138);
  assign rs_sum = {1'b0, rs_rem[job_ant]} + (long_size[job_ant] ? 11'd697 : 11'd117);
  assign rs_double = rs_sum >= (long_size[job_ant] ? 11'd839 : 11'd139);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UNIT_IDLE;
      step <= 6'd0;
      job_ant <= 2'd0;
      job_i <= 18'sd0;
      job_q <= 18'sd0;
      job_base <= 4'd0;
      job_mu <= 16'd0;
      y1_valid <= 1'b0;
      y1_ant <= 2'd0;
      y1_i <= 18'sd0;
      y1_q <= 18'sd0;
      rs_active <= 4'd0;
      operand <= 24'sd0;
      operand_b <= 18'sd0;
      a3_i <= 22'sd0;
      a3_q <= 22'sd0;
      a2_i <= 22'sd0;
      a2_q <= 22'sd0;
      a1_i <= 22'sd0;
      a1_q <= 22'sd0;
      s2_acc_i <= 40'sd0;
      s2_acc_q <= 40'sd0;
      out_valid <= 1'b0;
      out_ant <= 2'd0;
      out_i <= 16'd0;
      out_q <= 16'd0;
      out_rep <= 4'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_long <= 1'b0;
      out_occ <= 8'd0;
      for (int a = 0; a < 4; a++) begin
        y1_count[a] <= 15'd0;
        v_count[a] <= 13'd0;
        rs_centre[a] <= 13'd0;
        rs_rem[a] <= 10'd0;
        rs_k[a] <= 10'd0;
        rs_rep[a] <= 4'd0;
      end
      for (int n = 0; n < 4; n++) begin
        x_i[n] <= 18'sd0;
        x_q[n] <= 18'sd0;
      end
    end else begin
      out_valid <= 1'b0;

      // stage 1 results
      if (y1_valid) begin
        y1_count[y1_ant] <= y1_count[y1_ant] + 15'd1;
        if (!two_stage[y1_ant]) begin
          v_count[y1_ant] <= v_count[y1_ant] + 13'd1;
        end
      end
      y1_valid <= tag_valid[8] && tag_last[8] && !(squash && tag_ant[8] == in_ant);
      y1_ant <= tag_ant[8];
      y1_i <= sat18(40'(s1_round_i));
      y1_q <= sat18(40'(s1_round_q));

      case (state)
        UNIT_IDLE: begin
          step <= 6'd0;
          job_ant <= pick_ant;
          job_base <= {v_count[pick_ant][1:0], 2'b00} + 4'd9;
          operand <= 24'(rs_rem[pick_ant]);
          operand_b <= long_size[pick_ant] ? 18'sd19996 : 18'sd120699;
          if (pick_valid) begin
            state <= pick_stage2 ? UNIT_STAGE2 : UNIT_RESAMPLE;
          end
        end

        UNIT_WRITE: begin
          if (!y1_valid) begin
            v_count[job_ant] <= v_count[job_ant] + 13'd1;
            state <= UNIT_IDLE;
          end
        end

        UNIT_STAGE2: begin
          step <= step + 6'd1;
          if (step >= 6'd2 && step <= 6'd31) begin
            operand <= step[0] ? 24'(read_q) : 24'(read_i);
            operand_b <= FIR2_TABLE[4'((step - 6'd2) >> 1)];
          end
          if (step >= 6'd5 && step <= 6'd34) begin
            if (step[0]) begin
              s2_acc_i <= (step == 6'd5 ? 40'sd0 : s2_acc_i) + 40'(product);
            end else begin
              s2_acc_q <= (step == 6'd6 ? 40'sd0 : s2_acc_q) + 40'(product);
            end
          end
          if (step == 6'd35) begin
            job_i <= sat18(s2_round_i);
            job_q <= sat18(s2_round_q);
            state <= UNIT_WRITE;
          end
        end

        UNIT_RESAMPLE: begin
          step <= step + 6'd1;
          if (step == 6'd2) begin
            job_mu <= product[23:8];
          end
          if (step >= 6'd2 && step <= 6'd5) begin
            x_i[3] <= read_i;
            x_q[3] <= read_q;
            for (int n = 0; n < 3; n++) begin
              x_i[n] <= x_i[n+1];
              x_q[n] <= x_q[n+1];
            end
          end
          if (step == 6'd6) begin
            a3_i <= third_diff(x_i[0], x_i[1], x_i[2], x_i[3]);
            a3_q <= third_diff(x_q[0], x_q[1], x_q[2], x_q[3]);
            a2_i <= second_diff(x_i[0], x_i[1], x_i[2]);
            a2_q <= second_diff(x_q[0], x_q[1], x_q[2]);
          end
          if (step == 6'd7) begin
            a1_i <= first_diff(x_i[1], x_i[2], a2_i, a3_i);
            a1_q <= first_diff(x_q[1], x_q[2], a2_q, a3_q);
            operand <= 24'(a3_i);
            operand_b <= {2'b00, job_mu};
          end
          if (step == 6'd8) begin
            operand <= 24'(a3_q);
          end
          if (step == 6'd10) begin
            operand <= 24'(a2_i) + scaled;
          end
          if (step == 6'd11) begin
            operand <= 24'(a2_q) + scaled;
          end
          if (step == 6'd13) begin
            operand <= 24'(a1_i) + scaled;
          end
          if (step == 6'd14) begin
            operand <= 24'(a1_q) + scaled;
          end
          if (step == 6'd16) begin
            operand <= (24'(x_i[1]) <<< 2) + (24'(x_i[1]) <<< 1) + scaled;
            operand_b <= 18'sd10923;
          end
          if (step == 6'd17) begin
            operand <= (24'(x_q[1]) <<< 2) + (24'(x_q[1]) <<< 1) + scaled;
          end
          if (step == 6'd19) begin
            out_i <= sat16(final_value);
          end
          if (step == 6'd20) begin
            out_valid <= 1'b1;
            out_ant <= job_ant;
            out_q <= sat16(final_value);
            out_rep <= rs_rep[job_ant];
            out_first <= rs_k[job_ant] == 10'd0;
            out_last <= rs_last_k;
            out_long <= long_size[job_ant];
            out_occ <= occ_number[job_ant];
            if (rs_last_k) begin
              rs_k[job_ant] <= 10'd0;
              rs_rep[job_ant] <= rs_rep[job_ant] + 4'd1;
              rs_rem[job_ant] <= 10'd0;
              rs_centre[job_ant] <= rs_centre[job_ant] + 13'd2;
              if (rs_rep[job_ant] == reps_last[job_ant]) begin
                rs_active[job_ant] <= 1'b0;
              end
            end else begin
              rs_k[job_ant] <= rs_k[job_ant] + 10'd1;
              if (rs_double) begin
                rs_centre[job_ant] <= rs_centre[job_ant] + 13'd2;
                rs_rem[job_ant] <= 10'(rs_sum - (long_size[job_ant] ? 11'd839 : 11'd139));
              end else begin
                rs_centre[job_ant] <= rs_centre[job_ant] + 13'd1;
                rs_rem[job_ant] <= rs_sum[9:0];
              end
            end
            state <= UNIT_IDLE;
          end
        end

        default: state <= UNIT_IDLE;
      endcase

      // new occasion for one antenna
      if (squash && (state == UNIT_IDLE ? pick_valid && pick_ant == in_ant : job_ant == in_ant)) begin
        state <= UNIT_IDLE;
        out_valid <= 1'b0;
      end
      if (squash) begin
        y1_count[in_ant] <= 15'd2;
        v_count[in_ant] <= (in_format <= FMT_2) ? 13'd3 : 13'd2;
        rs_active[in_ant] <= 1'b1;
        rs_centre[in_ant] <= 13'd8;
        rs_rem[in_ant] <= 10'd0;
        rs_k[in_ant] <= 10'd0;
        rs_rep[in_ant] <= 4'd0;
      end
    end
  end

endmodule
