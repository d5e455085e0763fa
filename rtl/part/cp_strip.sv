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
  input  logic              flush,
  input  logic [3:0]        cur_format,
  input  logic [15:0]       cur_cp_len,
  input  logic [3:0][23:0]  cur_nco_inc,
  output logic              out_valid,
  output logic [1:0]        out_ant,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic              out_first,   // u[0]
  output logic              out_last,    // last sample of the tail
  output logic [23:0]       out_inc,
  output logic [3:0]        out_format,
  output logic [7:0]        out_occ,
  output logic              arm_taken,   // an arm takes occ_count
  output logic [3:0]        arm_reps,
  output logic [7:0]        occ_count,   // count of the next arm
  output logic [7:0]        next_occ     // occ_count after this cycle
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
    arm_reps = 4'd4;
    case (cur_format)
      FMT_0: begin
        arm_prime = 9'd256;
        arm_span = 18'd49408;
        arm_reps = 4'd1;
      end
      FMT_1: begin
        arm_prime = 9'd256;
        arm_span = 18'd98560;
        arm_reps = 4'd2;
      end
      FMT_2: begin
        arm_prime = 9'd256;
        arm_span = 18'd196864;
      end
      FMT_3: arm_span = 18'd49216;
      FMT_A1: begin
        arm_span = 18'd4160;
        arm_reps = 4'd2;
      end
      FMT_A2: arm_span = 18'd8256;
      FMT_A3: begin
        arm_span = 18'd12352;
        arm_reps = 4'd6;
      end
      FMT_B1: begin
        arm_span = 18'd4160;
        arm_reps = 4'd2;
      end
      FMT_B4: begin
        arm_span = 18'd24640;
        arm_reps = 4'd12;
      end
      FMT_C0: begin
        arm_span = 18'd2112;
        arm_reps = 4'd1;
      end
      FMT_C2: arm_span = 18'd8256;
      default: arm_known = 1'b0;
    endcase
  end

  logic [16:0] arm_prefix;

  assign arm_prefix = {1'b0, cur_cp_len} + (occ_long_cp ? 17'd32 : 17'd0);

  // WINDOW CONTEXTS
  // Two contexts take turns, so that a window can start while the previous
  // one is still taking its tail. An arm fills the context that did not start
  // last, or refills the one still waiting for its symbol start. Every arm
  // takes the next occasion count, even one that is replaced or flushed
  // before its symbol start, so that the count agrees with the sequencer's.
  logic             waiting;
  logic             newest;
  logic             group_starting;
  logic             group_context;
  logic [3:0]       context_format [2];
  logic [17:0]      context_begin [2];
  logic [17:0]      context_end [2];
  logic [3:0][23:0] context_inc [2];
  logic [7:0]       context_occ [2];
  logic [3:0]       active [2];
  logic [17:0]      position [2][4];

  logic             lead_word;   // antenna-0 word of the group that opens the waiting window
  logic             lead_start;
  logic             target;

  assign lead_word = in_ant == 2'd0 && in_sos && waiting;
  assign lead_start = in_valid && lead_word;
  assign target = (waiting && !lead_start) ? newest : !newest;
  assign arm_taken = occ_arm && arm_known;
  assign next_occ = occ_count + 8'(arm_taken);

  // PER-CONTEXT POSITION
  logic [1:0]  start_here;
  logic [1:0]  live;
  logic [1:0]  taken;
  logic [17:0] here [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (in_ant == 2'd0) begin
        start_here[c] = lead_word && newest == 1'(c);
      end else begin
        start_here[c] = group_starting && group_context == 1'(c) && in_sos && !active[c][in_ant];
      end
      here[c] = start_here[c] ? 18'd0 : position[c][in_ant] + 18'd1;
      live[c] = start_here[c] || active[c][in_ant];
      taken[c] = live[c] && here[c] >= context_begin[c];
    end
  end

  // The older window of the antenna ends at the newer one's u[0], a cycle
  // later to keep it off the sample select. The antenna's next sample is
  // several cycles away.
  logic       end_older;
  logic       end_context;
  logic [1:0] end_ant;
  logic       pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      newest <= 1'b0;
      group_starting <= 1'b0;
      group_context <= 1'b0;
      occ_count <= 8'd0;
      for (int c = 0; c < 2; c++) begin
        context_format[c] <= 4'd0;
        context_begin[c] <= 18'd0;
        context_end[c] <= 18'd0;
        context_inc[c] <= '0;
        context_occ[c] <= 8'd0;
        active[c] <= 4'd0;
        for (int a = 0; a < 4; a++) begin
          position[c][a] <= 18'd0;
        end
      end
    end else begin
      if (in_valid) begin
        for (int c = 0; c < 2; c++) begin
          if (live[c]) begin
            position[c][in_ant] <= here[c];
            active[c][in_ant] <= here[c] != context_end[c];
          end
        end
      end
      if (end_older) begin
        active[end_context][end_ant] <= 1'b0;
      end

      if (in_valid && in_ant == 2'd0) begin
        group_starting <= lead_start;
        group_context <= newest;
      end

      if (lead_start) begin
        waiting <= 1'b0;
      end

      // an arm cuts whatever window its context still holds
      if (arm_taken) begin
        occ_count <= next_occ;
        waiting <= 1'b1;
        newest <= target;
        context_occ[target] <= occ_count;
        context_format[target] <= cur_format;
        context_begin[target] <= 18'(arm_prefix) - 18'(arm_prime);
        context_end[target] <= 18'(arm_prefix) + arm_span - 18'd1;
        context_inc[target] <= cur_nco_inc;
        active[target] <= 4'd0;
      end

      // a flush ends the open windows and cancels a waiting one
      if (flush) begin
        waiting <= 1'b0;
        for (int c = 0; c < 2; c++) begin
          active[c] <= 4'd0;
        end
      end
    end
  end

  // SELECTED SAMPLES
  // The newer window wins if both would take the sample, so the chain moves
  // to the new occasion at its u[0] whatever is left of the older window.
  assign pick = taken[newest] ? newest : !newest;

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
      end_older <= 1'b0;
      end_context <= 1'b0;
      end_ant <= 2'd0;
    end else begin
      end_older <= in_valid && taken[pick] && pick == newest && here[pick] == context_begin[pick];
      end_context <= !pick;
      end_ant <= in_ant;
      out_valid <= in_valid && taken != 2'b00;
      if (in_valid) begin
        out_ant <= in_ant;
        out_i <= in_i;
        out_q <= in_q;
        out_first <= here[pick] == context_begin[pick];
        out_last <= here[pick] == context_end[pick];
        out_inc <= context_inc[pick][in_ant];
        out_format <= context_format[pick];
        out_occ <= context_occ[pick];
      end
    end
  end

endmodule
