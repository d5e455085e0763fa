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

  // STAGE 1 READ SLOTS
  // Each antenna owns every fourth cycle, so one output takes 124 cycles and
  // its accumulator is touched only once in four cycles.
  logic [1:0] slot;
  logic [3:0] s1_busy;
  logic [4:0] s1_tap [4];
  logic [4:0] s1_base [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      s1_busy <= 4'd0;
      for (int a = 0; a < 4; a++) begin
        s1_tap[a] <= 5'd0;
        s1_base[a] <= 5'd0;
      end
    end else begin
      slot <= slot + 2'd1;
      if (s1_busy[slot]) begin
        s1_tap[slot] <= s1_tap[slot] + 5'd1;
        if (s1_tap[slot] == 5'd30) begin
          s1_busy[slot] <= 1'b0;
        end
      end
      if (s1_trigger) begin
        s1_busy[in_ant] <= 1'b1;
        s1_tap[in_ant] <= 5'd0;
        s1_base[in_ant] <= w_index + 5'd2;
      end
    end
  end

  assign h0_re = s1_busy[slot];
  assign h0_raddr = {slot, s1_base[slot] + s1_tap[slot]};

  // STAGE 1 MAC
  logic                      s1_valid [5];
  logic [1:0]                s1_ant [5];
  logic                      s1_first [5];
  logic                      s1_last [5];
  logic [4:0]                s1_index;
  logic signed [17:0]        s1_sample_i;
  logic signed [17:0]        s1_sample_q;
  logic signed [17:0]        s1_coef;
  logic signed [35:0]        s1_product_i;
  logic signed [35:0]        s1_product_q;
  logic signed [37:0]        s1_acc_i [4];
  logic signed [37:0]        s1_acc_q [4];
  logic signed [37:0]        s1_round_i;
  logic signed [37:0]        s1_round_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_index <= 5'd0;
      s1_sample_i <= 18'sd0;
      s1_sample_q <= 18'sd0;
      s1_coef <= 18'sd0;
      for (int s = 0; s < 5; s++) begin
        s1_valid[s] <= 1'b0;
        s1_ant[s] <= 2'd0;
        s1_first[s] <= 1'b0;
        s1_last[s] <= 1'b0;
      end
    end else begin
      s1_valid[0] <= h0_re;
      s1_ant[0] <= slot;
      s1_first[0] <= s1_tap[slot] == 5'd0;
      s1_last[0] <= s1_tap[slot] == 5'd30;
      s1_index <= s1_tap[slot];
      for (int s = 1; s < 5; s++) begin
        s1_valid[s] <= s1_valid[s-1];
        s1_ant[s] <= s1_ant[s-1];
        s1_first[s] <= s1_first[s-1];
        s1_last[s] <= s1_last[s-1];
      end
      s1_sample_i <= h0_rdata[17:0];
      s1_sample_q <= h0_rdata[35:18];
      s1_coef <= FIR1_COEF[s1_index];
    end
  end

  front_mul #(.AW(18), .BW(18)) u_mul_s1_i (.clk(clk), .rst_n(rst_n), .a(s1_sample_i), .b(s1_coef), .p(s1_product_i));
  front_mul #(.AW(18), .BW(18)) u_mul_s1_q (.clk(clk), .rst_n(rst_n), .a(s1_sample_q), .b(s1_coef), .p(s1_product_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        s1_acc_i[a] <= 38'sd0;
        s1_acc_q[a] <= 38'sd0;
      end
    end else if (s1_valid[3]) begin
      s1_acc_i[s1_ant[3]] <= (s1_first[3] ? 38'sd0 : s1_acc_i[s1_ant[3]]) + 38'(s1_product_i);
      s1_acc_q[s1_ant[3]] <= (s1_first[3] ? 38'sd0 : s1_acc_q[s1_ant[3]]) + 38'(s1_product_q);
    end
  end

  assign s1_round_i = (s1_acc_i[s1_ant[4]] + 38'sd65536) >>> 17;
  assign s1_round_q = (s1_acc_q[s1_ant[4]] + 38'sd65536) >>> 17;

  // STAGE 1 RESULTS WAITING
  logic [3:0]         y1_waiting;
  logic signed [17:0] y1_i [4];
  logic signed [17:0] y1_q [4];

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
  logic [4:0]         step;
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
  logic [23:0] rs_scaled [4];   // rem·K_N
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

  // stage-1 results go to history whenever the unit does not write
  logic       store;
  logic [1:0] store_ant;

  always_comb begin
    store = 1'b0;
    store_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (y1_waiting[a] && state != UNIT_WRITE) begin
        store = 1'b1;
        store_ant = 2'(a);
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
    h1_we = 1'b1;
    h1_waddr = {2'b10, job_ant, v_count[job_ant][2:0]};
    h1_wdata = {job_q, job_i};
    if (state != UNIT_WRITE) begin
      h1_we = store;
      h1_waddr = two_stage[store_ant] ? {1'b0, store_ant, y1_count[store_ant][3:0]}
                                      : {2'b10, store_ant, v_count[store_ant][2:0]};
      h1_wdata = {y1_q[store_ant], y1_i[store_ant]};
    end
  end

  assign read_offset = job_base + 4'(step);
  assign read_v = 3'(rs_centre[job_ant] - 13'd1 + 13'(step));

  always_comb begin
    h1_re = 1'b0;
    h1_raddr = {2'b10, job_ant, read_v};
    if (state == UNIT_STAGE2 && step <= 5'd14) begin
      h1_re = 1'b1;
      h1_raddr = {1'b0, job_ant, read_offset};
    end else if (state == UNIT_RESAMPLE && step <= 5'd3) begin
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

  // SHARED MULTIPLIERS
  logic signed [23:0] operand_i;
  logic signed [23:0] operand_q;
  logic signed [17:0] operand_b;
  logic signed [41:0] product_i;
  logic signed [41:0] product_q;

  front_mul #(.AW(24), .BW(18)) u_mul_unit_i (.clk(clk), .rst_n(rst_n), .a(operand_i), .b(operand_b), .p(product_i));
  front_mul #(.AW(24), .BW(18)) u_mul_unit_q (.clk(clk), .rst_n(rst_n), .a(operand_q), .b(operand_b), .p(product_q));

  // RESAMPLER DATAPATH
  logic signed [17:0] x_i [4];   // v[i-1], v[i], v[i+1], v[i+2]
  logic signed [17:0] x_q [4];
  logic signed [21:0] a3_i;
  logic signed [21:0] a3_q;
  logic signed [21:0] a2_i;
  logic signed [21:0] a2_q;
  logic signed [21:0] a1_i;
  logic signed [21:0] a1_q;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic signed [21:0] y_i;
  logic signed [21:0] y_q;
  logic signed [39:0] s2_acc_i;
  logic signed [39:0] s2_acc_q;
  logic [15:0]        job_mu;

  assign scaled_i = 24'(product_i >>> 16);
  assign scaled_q = 24'(product_q >>> 16);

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

  logic signed [21:0] final_i;
  logic signed [21:0] final_q;
  logic signed [39:0] s2_round_i;
  logic signed [39:0] s2_round_q;

  assign final_i = (y_i + 22'sd2) >>> 2;
  assign final_q = (y_q + 22'sd2) >>> 2;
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
      step <= 5'd0;
      job_ant <= 2'd0;
      job_i <= 18'sd0;
      job_q <= 18'sd0;
      job_base <= 4'd0;
      job_mu <= 16'd0;
      y1_waiting <= 4'd0;
      rs_active <= 4'd0;
      operand_i <= 24'sd0;
      operand_q <= 24'sd0;
      operand_b <= 18'sd0;
      a3_i <= 22'sd0;
      a3_q <= 22'sd0;
      a2_i <= 22'sd0;
      a2_q <= 22'sd0;
      a1_i <= 22'sd0;
      a1_q <= 22'sd0;
      y_i <= 22'sd0;
      y_q <= 22'sd0;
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
        y1_i[a] <= 18'sd0;
        y1_q[a] <= 18'sd0;
        y1_count[a] <= 15'd0;
        v_count[a] <= 13'd0;
        rs_centre[a] <= 13'd0;
        rs_rem[a] <= 10'd0;
        rs_scaled[a] <= 24'd0;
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
      if (store) begin
        y1_waiting[store_ant] <= 1'b0;
        y1_count[store_ant] <= y1_count[store_ant] + 15'd1;
        if (!two_stage[store_ant]) begin
          v_count[store_ant] <= v_count[store_ant] + 13'd1;
        end
      end
      if (s1_valid[4] && s1_last[4]) begin
        y1_waiting[s1_ant[4]] <= 1'b1;
        y1_i[s1_ant[4]] <= sat18(40'(s1_round_i));
        y1_q[s1_ant[4]] <= sat18(40'(s1_round_q));
      end

      case (state)
        UNIT_IDLE: begin
          step <= 5'd0;
          job_ant <= pick_ant;
          job_base <= {v_count[pick_ant][1:0], 2'b00} + 4'd9;
          job_mu <= rs_scaled[pick_ant][23:8];
          if (pick_valid) begin
            state <= pick_stage2 ? UNIT_STAGE2 : UNIT_RESAMPLE;
          end
        end

        UNIT_WRITE: begin
          v_count[job_ant] <= v_count[job_ant] + 13'd1;
          state <= UNIT_IDLE;
        end

        UNIT_STAGE2: begin
          step <= step + 5'd1;
          if (step >= 5'd2 && step <= 5'd16) begin
            operand_i <= 24'(read_i);
            operand_q <= 24'(read_q);
            operand_b <= FIR2_COEF[4'(step - 5'd2)];
          end
          if (step >= 5'd5 && step <= 5'd19) begin
            s2_acc_i <= (step == 5'd5 ? 40'sd0 : s2_acc_i) + 40'(product_i);
            s2_acc_q <= (step == 5'd5 ? 40'sd0 : s2_acc_q) + 40'(product_q);
          end
          if (step == 5'd20) begin
            job_i <= sat18(s2_round_i);
            job_q <= sat18(s2_round_q);
            state <= UNIT_WRITE;
          end
        end

        UNIT_RESAMPLE: begin
          step <= step + 5'd1;
          if (step >= 5'd2 && step <= 5'd5) begin
            x_i[3] <= read_i;
            x_q[3] <= read_q;
            for (int n = 0; n < 3; n++) begin
              x_i[n] <= x_i[n+1];
              x_q[n] <= x_q[n+1];
            end
          end
          if (step == 5'd6) begin
            a3_i <= third_diff(x_i[0], x_i[1], x_i[2], x_i[3]);
            a3_q <= third_diff(x_q[0], x_q[1], x_q[2], x_q[3]);
            a2_i <= second_diff(x_i[0], x_i[1], x_i[2]);
            a2_q <= second_diff(x_q[0], x_q[1], x_q[2]);
          end
          if (step == 5'd7) begin
            a1_i <= first_diff(x_i[1], x_i[2], a2_i, a3_i);
            a1_q <= first_diff(x_q[1], x_q[2], a2_q, a3_q);
            operand_i <= 24'(a3_i);
            operand_q <= 24'(a3_q);
            operand_b <= {2'b00, job_mu};
          end
          if (step == 5'd10) begin
            operand_i <= 24'(a2_i) + scaled_i;
            operand_q <= 24'(a2_q) + scaled_q;
          end
          if (step == 5'd13) begin
            operand_i <= 24'(a1_i) + scaled_i;
            operand_q <= 24'(a1_q) + scaled_q;
          end
          if (step == 5'd16) begin
            operand_i <= (24'(x_i[1]) <<< 2) + (24'(x_i[1]) <<< 1) + scaled_i;
            operand_q <= (24'(x_q[1]) <<< 2) + (24'(x_q[1]) <<< 1) + scaled_q;
            operand_b <= 18'sd10923;
          end
          if (step == 5'd19) begin
            y_i <= 22'((product_i + 42'sd32768) >>> 16);
            y_q <= 22'((product_q + 42'sd32768) >>> 16);
          end
          if (step == 5'd20) begin
            out_valid <= 1'b1;
            out_ant <= job_ant;
            out_i <= sat16(final_i);
            out_q <= sat16(final_q);
            out_rep <= rs_rep[job_ant];
            out_first <= rs_k[job_ant] == 10'd0;
            out_last <= rs_last_k;
            out_long <= long_size[job_ant];
            out_occ <= occ_number[job_ant];
            if (rs_last_k) begin
              rs_k[job_ant] <= 10'd0;
              rs_rep[job_ant] <= rs_rep[job_ant] + 4'd1;
              rs_rem[job_ant] <= 10'd0;
              rs_scaled[job_ant] <= 24'd0;
              rs_centre[job_ant] <= rs_centre[job_ant] + 13'd2;
              if (rs_rep[job_ant] == reps_last[job_ant]) begin
                rs_active[job_ant] <= 1'b0;
              end
            end else begin
              rs_k[job_ant] <= rs_k[job_ant] + 10'd1;
              if (rs_double) begin
                rs_centre[job_ant] <= rs_centre[job_ant] + 13'd2;
                rs_rem[job_ant] <= 10'(rs_sum - (long_size[job_ant] ? 11'd839 : 11'd139));
                rs_scaled[job_ant] <= rs_scaled[job_ant] + (long_size[job_ant] ? -24'sd2839432 : -24'sd2655378);
              end else begin
                rs_centre[job_ant] <= rs_centre[job_ant] + 13'd1;
                rs_rem[job_ant] <= rs_sum[9:0];
                rs_scaled[job_ant] <= rs_scaled[job_ant] + (long_size[job_ant] ? 24'd13937212 : 24'd14121783);
              end
            end
            state <= UNIT_IDLE;
          end
        end

        default: state <= UNIT_IDLE;
      endcase

      // new occasion for one antenna
      if (in_valid && in_first) begin
        y1_count[in_ant] <= 15'd2;
        v_count[in_ant] <= (in_format <= FMT_2) ? 13'd3 : 13'd2;
        rs_active[in_ant] <= 1'b1;
        rs_centre[in_ant] <= 13'd8;
        rs_rem[in_ant] <= 10'd0;
        rs_scaled[in_ant] <= 24'd0;
        rs_k[in_ant] <= 10'd0;
        rs_rep[in_ant] <= 4'd0;
      end
    end
  end

endmodule
