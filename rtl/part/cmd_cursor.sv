// Arms whose commands are due, and the repetition each antenna's next DFT_START was issued for.
module cmd_cursor
  import prach_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       bc_cmd,        // [4:2] unused
  input  logic [7:0]       occ_count,     // count of the next arm, [7:2] unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             flush,
  input  logic             arm_taken,
  input  logic [3:0]       arm_reps,
  output logic [3:0][2:0]  cur_behind,    // the cursor's count is occ_count less this, 0 with no arm due
  output logic [3:0][3:0]  cur_rep,
  output logic [3:0]       cmd_seen       // a command with an identity since the flush
);

  // ARMS
  // Every arm takes the next count, so the arms due are the counts from the
  // oldest cursor up to the next arm's, and each keeps its repetition count
  // in the slot of its count's low bits. A cursor is kept as its distance
  // from the next arm's count, at most four. An arm that finds four arms due
  // overwrites the oldest, and a cursor still on that one moves to the next
  // arm.
  logic [3:0] arm_slot_reps [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        arm_slot_reps[s] <= 4'd0;
      end
    end else if (arm_taken) begin
      arm_slot_reps[occ_count[1:0]] <= arm_reps;
    end
  end

  // CURSORS
  // One command comes at a time, so the commanded antenna's cursor is
  // stepped by shared logic.
  logic       start;
  logic [1:0] start_ant;
  logic [2:0] step_behind;
  logic [1:0] step_slot;
  logic [3:0] step_rep_next;
  logic       step_valid;
  logic       step_last;                         // the arm's last command

  assign start = bc_cmd[7:5] == BC_DFT_START;
  assign start_ant = bc_cmd[1:0];
  assign step_behind = cur_behind[start_ant];
  assign step_slot = occ_count[1:0] - step_behind[1:0];
  assign step_rep_next = cur_rep[start_ant] + 4'd1;
  assign step_valid = start && step_behind != 3'd0;
  assign step_last = step_rep_next == arm_slot_reps[step_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_behind <= '0;
      cur_rep <= '0;
      cmd_seen <= 4'd0;
    end else if (flush) begin
      cur_behind <= '0;
      cur_rep <= '0;
      cmd_seen <= 4'd0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (arm_taken && cur_behind[a] == 3'd4) begin
          cur_rep[a] <= 4'd0;
        end else begin
          cur_behind[a] <= cur_behind[a] + 3'(arm_taken) - 3'(step_valid && start_ant == 2'(a) && step_last);
          if (step_valid && start_ant == 2'(a)) begin
            cur_rep[a] <= step_last ? 4'd0 : step_rep_next;
          end
        end
        if (step_valid && start_ant == 2'(a)) begin
          cmd_seen[a] <= 1'b1;
        end
      end
    end
  end

endmodule
