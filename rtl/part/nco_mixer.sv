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
  output logic [3:0]         out_format,  // valid with out_first
  output logic [7:0]         out_occ      // valid with out_first
);

  localparam int DEPTH = 9;  // input to output, in cycles

  // TAG PIPELINE
  // Format and occasion number are only read with the first sample, and the
  // four antennas start an occasion within one group, so one copy is kept.
  logic       tag_valid [DEPTH];
  logic [1:0] tag_ant [DEPTH];
  logic       tag_first [DEPTH];
  logic       tag_last [DEPTH];
  logic [3:0] occ_format;
  logic [7:0] occ_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_format <= 4'd0;
      occ_number <= 8'd0;
      for (int s = 0; s < DEPTH; s++) begin
        tag_valid[s] <= 1'b0;
        tag_ant[s] <= 2'd0;
        tag_first[s] <= 1'b0;
        tag_last[s] <= 1'b0;
      end
    end else begin
      if (in_valid && in_first) begin
        occ_format <= in_format;
        occ_number <= in_occ;
      end
      tag_valid[0] <= in_valid;
      tag_ant[0] <= in_ant;
      tag_first[0] <= in_first;
      tag_last[0] <= in_last;
      for (int s = 1; s < DEPTH; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_ant[s] <= tag_ant[s-1];
        tag_first[s] <= tag_first[s-1];
        tag_last[s] <= tag_last[s-1];
      end
    end
  end

  // PHASE ACCUMULATORS
  logic [23:0] phase [4];
  logic [23:0] phase_now;
  logic [9:0]  angle;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;

  assign phase_now = in_first ? 24'd0 : phase[in_ant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle <= 10'd0;
      word_i <= 16'sd0;
      word_q <= 16'sd0;
      for (int a = 0; a < 4; a++) begin
        phase[a] <= 24'd0;
      end
    end else begin
      if (in_valid) begin
        phase[in_ant] <= phase_now + in_inc;
      end
      angle <= phase_now[23:14];
      word_i <= in_i;
      word_q <= in_q;
    end
  end

  // QUARTER-WAVE TABLE
  // NCO_COS[0..256] holds a quarter wave, and the table is exactly symmetric,
  // so cosine and sine come from two reads of that quarter. The values are
  // held for the four multiply cycles of the sample.
  logic [7:0]  mirror;
  logic [1:0]  quadrant;
  logic [15:0] near_value;
  logic [15:0] far_value;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  assign mirror = 8'd0 - angle[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant <= 2'd0;
      near_value <= 16'd0;
      far_value <= 16'd0;
      held_i <= 16'sd0;
      held_q <= 16'sd0;
    end else if (tag_valid[0]) begin
      quadrant <= angle[9:8];
      near_value <= NCO_COS[{2'b00, angle[7:0]}];
      far_value <= angle[7:0] == 8'd0 ? 16'd0 : NCO_COS[{2'b00, mirror}];
      held_i <= word_i;
      held_q <= word_q;
    end
  end

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = near_value;
        sine = far_value;
      end
      2'd1: begin
        cosine = -far_value;
        sine = near_value;
      end
      2'd2: begin
        cosine = -near_value;
        sine = -far_value;
      end
      default: begin
        cosine = far_value;
        sine = -near_value;
      end
    endcase
  end

  // MIXER PRODUCTS
  // One multiplier takes four cycles a sample: uI·cos, uQ·sin, uQ·cos and
  // uI·sin. Words must therefore come at least four cycles apart, which the
  // stream's spacing of four or five cycles gives.
  logic signed [15:0] operand_word;
  logic signed [15:0] operand_trig;
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_word <= 16'sd0;
      operand_trig <= 16'sd0;
    end else begin
      operand_word <= (tag_valid[1] || tag_valid[4]) ? held_i : held_q;
      operand_trig <= (tag_valid[1] || tag_valid[3]) ? cosine : sine;
    end
  end

  front_mul #(.AW(16), .BW(16)) u_mul (.clk(clk), .rst_n(rst_n), .a(operand_word), .b(operand_trig), .p(product));

  // ROUND TO 18 BITS
  // The cosine products arrive in stages 4 and 6 and their partners one cycle
  // later.
  logic signed [32:0] cos_part;
  logic signed [32:0] mixed;
  logic signed [17:0] mixed_i;

  assign mixed = tag_valid[5] ? cos_part + 33'(product) : cos_part - 33'(product);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cos_part <= 33'sd0;
      mixed_i <= 18'sd0;
      out_wi <= 18'sd0;
      out_wq <= 18'sd0;
    end else begin
      if (tag_valid[4] || tag_valid[6]) begin
        cos_part <= 33'(product) + 33'sd16384;
      end
      if (tag_valid[5]) begin
        mixed_i <= 18'(mixed >>> 15);
      end
      if (tag_valid[7]) begin
        out_wi <= mixed_i;
        out_wq <= 18'(mixed >>> 15);
      end
    end
  end

  assign out_valid = tag_valid[DEPTH-1];
  assign out_ant = tag_ant[DEPTH-1];
  assign out_first = tag_first[DEPTH-1];
  assign out_last = tag_last[DEPTH-1];
  assign out_format = occ_format;
  assign out_occ = occ_number;

endmodule
