// Occasion window per antenna and selection of the chain's input samples.
module cp_strip
  import prach_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [1:0]        in_ant,
  input  logic [15:0]       in_i,
  input  logic [15:0]       in_q,
  input  logic              in_sos,
  input  logic              occ_arm,
  input  logic              occ_long_cp,
  input  logic [3:0]        cur_format,
  input  logic [13:0]       cur_cp_len,
  input  logic [3:0][23:0]  cur_nco_inc,
  output logic              out_valid,
  output logic [1:0]        out_ant,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic              out_first,   // u[0]
  output logic              out_last,    // last sample of the tail
  output logic [23:0]       out_inc,
  output logic [3:0]        out_format,
  output logic [7:0]        out_occ
);

  // FORMAT TABLE
  // span is R·L + T, the window's length after the prefix
  logic        arm_known;
  logic [8:0]  arm_prime;
  logic [17:0] arm_span;

  always_comb begin
    arm_known = 1'b1;
    arm_prime = 9'd64;
    arm_span = 18'd0;
    case (cur_format)
      FMT_0: begin
        arm_prime = 9'd256;
        arm_span = 18'd49408;
      end
      FMT_1: begin
        arm_prime = 9'd256;
        arm_span = 18'd98560;
      end
      FMT_2: begin
        arm_prime = 9'd256;
        arm_span = 18'd196864;
      end
      FMT_3: arm_span = 18'd49216;
      FMT_A1: arm_span = 18'd4160;
      FMT_A2: arm_span = 18'd8256;
      FMT_A3: arm_span = 18'd12352;
      FMT_B1: arm_span = 18'd4160;
      FMT_B4: arm_span = 18'd24640;
      FMT_C0: arm_span = 18'd2112;
      FMT_C2: arm_span = 18'd8256;
      default: arm_known = 1'b0;
    endcase
  end

  logic [14:0] arm_prefix;

  assign arm_prefix = {1'b0, cur_cp_len} + (occ_long_cp ? 15'd32 : 15'd0);

  // SETTINGS COPIES
  // The armed copy waits here until a symbol start finds every window closed.
  logic             armed;
  logic [3:0]       armed_format;
  logic [17:0]      armed_begin;
  logic [17:0]      armed_end;
  logic [3:0][23:0] armed_inc;
  logic [3:0]       run_format;
  logic [17:0]      run_begin;
  logic [17:0]      run_end;
  logic [3:0][23:0] run_inc;
  logic [7:0]       run_occ;
  logic [7:0]       occ_count;

  // WINDOW START
  logic [3:0]  active;
  logic        start_now;
  logic        group_starting;
  logic        start_here;

  assign start_now = in_valid && in_ant == 2'd0 && in_sos && armed && active == 4'd0;
  assign start_here = in_ant == 2'd0 ? start_now : (group_starting && in_sos && !active[in_ant]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_format <= 4'd0;
      armed_begin <= 18'd0;
      armed_end <= 18'd0;
      armed_inc <= '0;
      run_format <= 4'd0;
      run_begin <= 18'd0;
      run_end <= 18'd0;
      run_inc <= '0;
      run_occ <= 8'd0;
      occ_count <= 8'd0;
      group_starting <= 1'b0;
    end else begin
      if (occ_arm && arm_known) begin
        armed <= 1'b1;
        armed_format <= cur_format;
        armed_begin <= 18'(arm_prefix) - 18'(arm_prime);
        armed_end <= 18'(arm_prefix) + arm_span - 18'd1;
        armed_inc <= cur_nco_inc;
      end else if (start_now) begin
        armed <= 1'b0;
      end

      if (start_now) begin
        run_format <= armed_format;
        run_begin <= armed_begin;
        run_end <= armed_end;
        run_inc <= armed_inc;
        run_occ <= occ_count;
        occ_count <= occ_count + 8'd1;
      end

      if (in_valid && in_ant == 2'd0) begin
        group_starting <= start_now;
      end
    end
  end

  // WINDOW POSITION
  logic [17:0] position [4];
  logic [17:0] here;
  logic        live;
  logic [17:0] window_begin;
  logic [17:0] window_end;

  assign here = start_here ? 18'd0 : position[in_ant] + 18'd1;
  assign live = start_here || active[in_ant];
  assign window_begin = start_now ? armed_begin : run_begin;
  assign window_end = start_now ? armed_end : run_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 4'd0;
      for (int a = 0; a < 4; a++) begin
        position[a] <= 18'd0;
      end
    end else if (in_valid && live) begin
      position[in_ant] <= here;
      active[in_ant] <= here != window_end;
    end
  end

  // SELECTED SAMPLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ant <= 2'd0;
      out_i <= 16'd0;
      out_q <= 16'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_inc <= 24'd0;
      out_format <= 4'd0;
      out_occ <= 8'd0;
    end else begin
      out_valid <= in_valid && live && here >= window_begin;
      if (in_valid) begin
        out_ant <= in_ant;
        out_i <= in_i;
        out_q <= in_q;
        out_first <= here == window_begin;
        out_last <= here == window_end;
        out_inc <= start_now ? armed_inc[in_ant] : run_inc[in_ant];
        out_format <= start_now ? armed_format : run_format;
        out_occ <= start_now ? occ_count : run_occ;
      end
    end
  end

endmodule
