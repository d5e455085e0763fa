// Phase accumulators and complex mixer, one sample at a time.
module nco_mixer
  import prach_coef_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_ant,
  input  logic [15:0]        in_i,
  input  logic [15:0]        in_q,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [23:0]        in_inc,
  input  logic [3:0]         in_format,
  input  logic [7:0]         in_occ,
  output logic               out_valid,
  output logic [1:0]         out_ant,
  output logic signed [17:0] out_wi,
  output logic signed [17:0] out_wq,
  output logic               out_first,
  output logic               out_last,
  output logic [3:0]         out_format,
  output logic [7:0]         out_occ
);

  localparam int DEPTH = 6;  // input to output, in cycles

  // TAG PIPELINE
  logic       tag_valid [DEPTH];
  logic [1:0] tag_ant [DEPTH];
  logic       tag_first [DEPTH];
  logic       tag_last [DEPTH];
  logic [3:0] tag_format [DEPTH];
  logic [7:0] tag_occ [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        tag_valid[s] <= 1'b0;
        tag_ant[s] <= 2'd0;
        tag_first[s] <= 1'b0;
        tag_last[s] <= 1'b0;
        tag_format[s] <= 4'd0;
        tag_occ[s] <= 8'd0;
      end
    end else begin
      tag_valid[0] <= in_valid;
      tag_ant[0] <= in_ant;
      tag_first[0] <= in_first;
      tag_last[0] <= in_last;
      tag_format[0] <= in_format;
      tag_occ[0] <= in_occ;
      for (int s = 1; s < DEPTH; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_ant[s] <= tag_ant[s-1];
        tag_first[s] <= tag_first[s-1];
        tag_last[s] <= tag_last[s-1];
        tag_format[s] <= tag_format[s-1];
        tag_occ[s] <= tag_occ[s-1];
      end
    end
  end

  // PHASE ACCUMULATORS
  logic [23:0] phase [4];
  logic [23:0] phase_now;
  logic [9:0]  angle;
  logic signed [15:0] sample_i [3];
  logic signed [15:0] sample_q [3];

  assign phase_now = in_first ? 24'd0 : phase[in_ant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle <= 10'd0;
      for (int a = 0; a < 4; a++) begin
        phase[a] <= 24'd0;
      end
      for (int s = 0; s < 3; s++) begin
        sample_i[s] <= 16'sd0;
        sample_q[s] <= 16'sd0;
      end
    end else begin
      if (in_valid) begin
        phase[in_ant] <= phase_now + in_inc;
      end
      angle <= phase_now[23:14];
      sample_i[0] <= in_i;
      sample_q[0] <= in_q;
      for (int s = 1; s < 3; s++) begin
        sample_i[s] <= sample_i[s-1];
        sample_q[s] <= sample_q[s-1];
      end
    end
  end

  // QUARTER-WAVE TABLE
  // NCO_COS[0..256] holds a quarter wave, and the table is exactly symmetric,
  // so cosine and sine come from two reads of that quarter.
  logic [7:0]  mirror;
  logic [1:0]  quadrant;
  logic [15:0] near_value;
  logic [15:0] far_value;

  assign mirror = 8'd0 - angle[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant <= 2'd0;
      near_value <= 16'd0;
      far_value <= 16'd0;
    end else begin
      quadrant <= angle[9:8];
      near_value <= NCO_COS[{2'b00, angle[7:0]}];
      far_value <= angle[7:0] == 8'd0 ? 16'd0 : NCO_COS[{2'b00, mirror}];
    end
  end

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cosine <= 16'sd0;
      sine <= 16'sd0;
    end else begin
      case (quadrant)
        2'd0: begin
          cosine <= near_value;
          sine <= far_value;
        end
        2'd1: begin
          cosine <= -far_value;
          sine <= near_value;
        end
        2'd2: begin
          cosine <= -near_value;
          sine <= -far_value;
        end
        default: begin
          cosine <= far_value;
          sine <= -near_value;
        end
      endcase
    end
  end

  // MIXER PRODUCTS
  logic signed [31:0] i_cos;
  logic signed [31:0] q_sin;
  logic signed [31:0] q_cos;
  logic signed [31:0] i_sin;

  front_mul #(.AW(16), .BW(16)) u_mul_i_cos (.clk(clk), .rst_n(rst_n), .a(sample_i[2]), .b(cosine), .p(i_cos));
  front_mul #(.AW(16), .BW(16)) u_mul_q_sin (.clk(clk), .rst_n(rst_n), .a(sample_q[2]), .b(sine), .p(q_sin));
  front_mul #(.AW(16), .BW(16)) u_mul_q_cos (.clk(clk), .rst_n(rst_n), .a(sample_q[2]), .b(cosine), .p(q_cos));
  front_mul #(.AW(16), .BW(16)) u_mul_i_sin (.clk(clk), .rst_n(rst_n), .a(sample_i[2]), .b(sine), .p(i_sin));

  // ROUND TO 18 BITS
  logic signed [32:0] mixed_i;
  logic signed [32:0] mixed_q;

  assign mixed_i = 33'(i_cos) + 33'(q_sin) + 33'sd16384;
  assign mixed_q = 33'(q_cos) - 33'(i_sin) + 33'sd16384;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wi <= 18'sd0;
      out_wq <= 18'sd0;
    end else begin
      out_wi <= 18'(mixed_i >>> 15);
      out_wq <= 18'(mixed_q >>> 15);
    end
  end

  assign out_valid = tag_valid[DEPTH-1];
  assign out_ant = tag_ant[DEPTH-1];
  assign out_first = tag_first[DEPTH-1];
  assign out_last = tag_last[DEPTH-1];
  assign out_format = tag_format[DEPTH-1];
  assign out_occ = tag_occ[DEPTH-1];

endmodule
