// One butterfly lane: operand select, complex multiply, add and subtract, scaler.
module bfly_lane
  import engine_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                active,       // clock enable from dft_ctrl

  input  logic [1:0]          op,           // held for a whole phase
  input  logic [1:0]          sh,           // held for a whole phase

  input  logic [127:0]        rd_word,
  input  logic [1:0]          a_sel,
  input  logic [1:0]          b_sel,
  input  logic                a_zero,
  input  logic                b_zero,
  input  logic                diff,         // filter stage: multiply a - b
  input  logic signed [15:0]  tw_re,
  input  logic signed [15:0]  tw_im,
  input  logic [37:0]         tbl,          // table entry, I[18:0] and Q[37:19]

  output logic signed [15:0]  out_a_re,
  output logic signed [15:0]  out_a_im,
  output logic signed [15:0]  out_b_re,
  output logic signed [15:0]  out_b_im
);

  // CLOCK GATE
  logic lane_clk;

  clk_gate u_gate (
    .clk(clk),
    .enable(active),
    .rst_active(!rst_n),
    .test_en(test_mode),
    .gclk(lane_clk)
  );

  // OPERAND SELECT
  logic signed [15:0] sel_a_re;
  logic signed [15:0] sel_a_im;
  logic signed [15:0] sel_b_re;
  logic signed [15:0] sel_b_im;
  logic               use_table;

  assign sel_a_re = a_zero ? 16'sd0 : rd_word[{a_sel, 5'd0} +: 16];
  assign sel_a_im = a_zero ? 16'sd0 : rd_word[{a_sel, 5'd16} +: 16];
  assign sel_b_re = b_zero ? 16'sd0 : rd_word[{b_sel, 5'd0} +: 16];
  assign sel_b_im = b_zero ? 16'sd0 : rd_word[{b_sel, 5'd16} +: 16];
  assign use_table = (op == OP_MUL) || (op == OP_FILT);

  // E0: OPERANDS
  logic signed [15:0] e0_a_re;
  logic signed [15:0] e0_a_im;
  logic signed [15:0] e0_b_re;
  logic signed [15:0] e0_b_im;
  logic signed [18:0] e0_w_re;
  logic signed [18:0] e0_w_im;
  logic               e0_diff;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e0_a_re <= '0;
      e0_a_im <= '0;
      e0_b_re <= '0;
      e0_b_im <= '0;
      e0_w_re <= '0;
      e0_w_im <= '0;
      e0_diff <= 1'b0;
    end else begin
      e0_a_re <= sel_a_re;
      e0_a_im <= sel_a_im;
      e0_b_re <= sel_b_re;
      e0_b_im <= sel_b_im;
      e0_w_re <= use_table ? tbl[18:0] : 19'(tw_re);
      e0_w_im <= use_table ? tbl[37:19] : 19'(tw_im);
      e0_diff <= diff;
    end
  end

  // E1: PRE-ADD
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] dif_re;
  logic signed [16:0] dif_im;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [16:0] add_re;
  logic signed [16:0] add_im;

  assign sum_re = 17'(e0_a_re) + 17'(e0_b_re);
  assign sum_im = 17'(e0_a_im) + 17'(e0_b_im);
  assign dif_re = 17'(e0_a_re) - 17'(e0_b_re);
  assign dif_im = 17'(e0_a_im) - 17'(e0_b_im);

  always_comb begin
    x_re = 17'(e0_a_re);
    x_im = 17'(e0_a_im);
    add_re = '0;
    add_im = '0;
    case (op)
      OP_FWD: begin
        x_re = dif_re;
        x_im = dif_im;
        add_re = sum_re;
        add_im = sum_im;
      end
      OP_FILT: begin
        x_re = e0_diff ? dif_re : sum_re;
        x_im = e0_diff ? dif_im : sum_im;
      end
      OP_INV: begin
        x_re = 17'(e0_b_re);
        x_im = 17'(e0_b_im);
        add_re = 17'(e0_a_re);
        add_im = 17'(e0_a_im);
      end
      default: begin
      end
    endcase
  end

  // The three-multiply product needs x_re + x_im. It is formed here from the
  // operands as one four-input sum, to keep a second adder out of this stage.
  logic               use_a;
  logic               use_b;
  logic               negate_b;
  logic signed [17:0] part_a_re;
  logic signed [17:0] part_a_im;
  logic signed [17:0] part_b_re;
  logic signed [17:0] part_b_im;
  logic signed [17:0] x_sum;

  always_comb begin
    use_a = 1'b1;
    use_b = 1'b0;
    negate_b = 1'b0;
    case (op)
      OP_FWD: begin
        use_b = 1'b1;
        negate_b = 1'b1;
      end
      OP_FILT: begin
        use_b = 1'b1;
        negate_b = e0_diff;
      end
      OP_INV: begin
        use_a = 1'b0;
        use_b = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign part_a_re = use_a ? 18'(e0_a_re) : 18'sd0;
  assign part_a_im = use_a ? 18'(e0_a_im) : 18'sd0;
  assign part_b_re = !use_b ? 18'sd0 : (negate_b ? ~18'(e0_b_re) : 18'(e0_b_re));
  assign part_b_im = !use_b ? 18'sd0 : (negate_b ? ~18'(e0_b_im) : 18'(e0_b_im));
  assign x_sum = part_a_re + part_a_im + part_b_re + part_b_im + {16'd0, use_b && negate_b, 1'b0};

  logic signed [16:0] e1_x_re;
  logic signed [16:0] e1_x_im;
  logic signed [17:0] e1_x_sum;
  logic signed [16:0] e1_add_re;
  logic signed [16:0] e1_add_im;
  logic signed [18:0] e1_w_re;
  logic signed [19:0] e1_w_sum;
  logic signed [19:0] e1_w_dif;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e1_x_re <= '0;
      e1_x_im <= '0;
      e1_x_sum <= '0;
      e1_add_re <= '0;
      e1_add_im <= '0;
      e1_w_re <= '0;
      e1_w_sum <= '0;
      e1_w_dif <= '0;
    end else begin
      e1_x_re <= x_re;
      e1_x_im <= x_im;
      e1_x_sum <= x_sum;
      e1_add_re <= add_re;
      e1_add_im <= add_im;
      e1_w_re <= e0_w_re;
      e1_w_sum <= 20'(e0_w_re) + 20'(e0_w_im);
      e1_w_dif <= 20'(e0_w_im) - 20'(e0_w_re);
    end
  end

  // E2: PARTIAL PRODUCTS
  // Three products k1 = w_re(x_re + x_im), k2 = x_re(w_im - w_re) and
  // k3 = x_im(w_re + w_im) give I = k1 - k3 and Q = k1 + k2. Each coefficient
  // is split into a signed upper part and an unsigned lower 10 bits, so each
  // cycle holds an 18x11 multiply at most and the sums follow in E3.
  logic signed [10:0] w_re_low;
  logic signed [10:0] w_sum_low;
  logic signed [10:0] w_dif_low;
  logic signed [8:0]  w_re_high;
  logic signed [9:0]  w_sum_high;
  logic signed [9:0]  w_dif_high;

  assign w_re_low = {1'b0, e1_w_re[9:0]};
  assign w_sum_low = {1'b0, e1_w_sum[9:0]};
  assign w_dif_low = {1'b0, e1_w_dif[9:0]};
  assign w_re_high = e1_w_re[18:10];
  assign w_sum_high = e1_w_sum[19:10];
  assign w_dif_high = e1_w_dif[19:10];

  logic signed [27:0] e2_k1_low;
  logic signed [25:0] e2_k1_high;
  logic signed [26:0] e2_k2_low;
  logic signed [25:0] e2_k2_high;
  logic signed [26:0] e2_k3_low;
  logic signed [25:0] e2_k3_high;
  logic signed [16:0] e2_add_re;
  logic signed [16:0] e2_add_im;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e2_k1_low <= '0;
      e2_k1_high <= '0;
      e2_k2_low <= '0;
      e2_k2_high <= '0;
      e2_k3_low <= '0;
      e2_k3_high <= '0;
      e2_add_re <= '0;
      e2_add_im <= '0;
    end else begin
      e2_k1_low <= 28'(e1_x_sum) * 28'(w_re_low);
      e2_k1_high <= 26'(e1_x_sum) * 26'(w_re_high);
      e2_k2_low <= 27'(e1_x_re) * 27'(w_dif_low);
      e2_k2_high <= 26'(e1_x_re) * 26'(w_dif_high);
      e2_k3_low <= 27'(e1_x_im) * 27'(w_sum_low);
      e2_k3_high <= 26'(e1_x_im) * 26'(w_sum_high);
      e2_add_re <= e1_add_re;
      e2_add_im <= e1_add_im;
    end
  end

  // E3: COMPLEX PRODUCT
  // The sums wrap modulo 2^37, which is exact because I and Q fit in 37 bits.
  logic signed [36:0] k1;
  logic signed [36:0] prod_re;
  logic signed [36:0] prod_im;

  assign k1 = (37'(e2_k1_high) <<< 10) + 37'(e2_k1_low);
  assign prod_re = k1 - (37'(e2_k3_high) <<< 10) - 37'(e2_k3_low);
  assign prod_im = k1 + (37'(e2_k2_high) <<< 10) + 37'(e2_k2_low);

  logic signed [36:0] e3_u_re;
  logic signed [36:0] e3_u_im;
  logic signed [16:0] e3_add_re;
  logic signed [16:0] e3_add_im;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e3_u_re <= '0;
      e3_u_im <= '0;
      e3_add_re <= '0;
      e3_add_im <= '0;
    end else begin
      e3_u_re <= prod_re;
      e3_u_im <= prod_im;
      e3_add_re <= e2_add_re;
      e3_add_im <= e2_add_im;
    end
  end

  // E4: ADD AND SUBTRACT
  logic signed [37:0] scaled_add_re;
  logic signed [37:0] scaled_add_im;
  logic signed [37:0] value_a_re;
  logic signed [37:0] value_a_im;
  logic signed [37:0] value_b_re;
  logic signed [37:0] value_b_im;

  assign scaled_add_re = 38'(e3_add_re) <<< 15;
  assign scaled_add_im = 38'(e3_add_im) <<< 15;

  always_comb begin
    value_a_re = 38'(e3_u_re);
    value_a_im = 38'(e3_u_im);
    value_b_re = '0;
    value_b_im = '0;
    case (op)
      OP_FWD: begin
        value_a_re = scaled_add_re;
        value_a_im = scaled_add_im;
        value_b_re = 38'(e3_u_re);
        value_b_im = 38'(e3_u_im);
      end
      OP_INV: begin
        value_a_re = scaled_add_re + 38'(e3_u_re);
        value_a_im = scaled_add_im + 38'(e3_u_im);
        value_b_re = scaled_add_re - 38'(e3_u_re);
        value_b_im = scaled_add_im - 38'(e3_u_im);
      end
      default: begin
      end
    endcase
  end

  logic signed [37:0] e4_a_re;
  logic signed [37:0] e4_a_im;
  logic signed [37:0] e4_b_re;
  logic signed [37:0] e4_b_im;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      e4_a_re <= '0;
      e4_a_im <= '0;
      e4_b_re <= '0;
      e4_b_im <= '0;
    end else begin
      e4_a_re <= value_a_re;
      e4_a_im <= value_a_im;
      e4_b_re <= value_b_re;
      e4_b_im <= value_b_im;
    end
  end

  // SCALER
  // Shift right by 15 + extra with truncation; the extra is 3 for the chirp
  // multiply, 2 + sh for the filter stage and sh for the butterflies. The
  // choice is registered one-hot, so the scaler is a single AND-OR level.
  logic [2:0] extra;
  logic [4:0] scale_sel;

  always_comb begin
    case (op)
      OP_MUL: extra = 3'd3;
      OP_FILT: extra = 3'd2 + 3'(sh);
      default: extra = 3'(sh);
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      scale_sel <= 5'd1;
    end else begin
      scale_sel <= 5'd1 << extra;
    end
  end

  function automatic logic [15:0] scale(logic [37:0] value, logic [4:0] select);
    logic [15:0] result;
    result = '0;
    for (int k = 0; k < 5; k++) begin
      result = result | (value[15 + k +: 16] & {16{select[k]}});
    end
    return result;
  endfunction

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      out_a_re <= '0;
      out_a_im <= '0;
      out_b_re <= '0;
      out_b_im <= '0;
    end else begin
      out_a_re <= scale(e4_a_re, scale_sel);
      out_a_im <= scale(e4_a_im, scale_sel);
      out_b_re <= scale(e4_b_re, scale_sel);
      out_b_im <= scale(e4_b_im, scale_sel);
    end
  end

endmodule
