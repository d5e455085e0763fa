// Sample word check, antenna order and group symbol start.
module smp_in
  import prach_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              smp_valid,
  input  logic [SMP_W-1:0]  smp_data,
  output logic              out_valid,
  output logic [1:0]        out_ant,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic              out_sos,     // symbol start of the whole group
  output logic              err_parity,
  output logic              err_sequence
);

  // WORD CHECK
  logic        parity_bad;
  logic [1:0]  tag;
  logic [1:0]  expected;
  logic [1:0]  antenna;
  logic        good_sos;
  logic        group_first;
  logic [31:0] sample;

  assign parity_bad = ^smp_data;
  assign tag = smp_data[SMP_TAG_LSB +: 2];
  assign antenna = parity_bad ? expected : tag;
  assign good_sos = !parity_bad && smp_data[SMP_SOS_BIT];
  assign group_first = antenna == 2'd0;
  assign sample = parity_bad ? 32'd0 : smp_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 2'd0;
      err_parity <= 1'b0;
      err_sequence <= 1'b0;
    end else begin
      err_parity <= smp_valid && parity_bad;
      err_sequence <= smp_valid && !parity_bad && tag != expected;
      if (smp_valid) begin
        expected <= antenna + 2'd1;
      end
    end
  end

  // GROUP FLAG
  // Words of the open group (cur) take the group's flag whenever a later word
  // of the group brings a symbol start, so the oldest entry leaves with the
  // flag of its whole group.
  logic        group_sos;
  logic        group_sos_next;
  logic [3:0]  line_full;
  logic [3:0]  line_cur;
  logic [3:0]  line_sos;
  logic [1:0]  line_ant [4];
  logic [31:0] line_data [4];

  assign group_sos_next = group_first ? good_sos : (group_sos | good_sos);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sos <= 1'b0;
      line_full <= '0;
      line_cur <= '0;
      line_sos <= '0;
      for (int k = 0; k < 4; k++) begin
        line_ant[k] <= 2'd0;
        line_data[k] <= 32'd0;
      end
    end else if (smp_valid) begin
      group_sos <= group_sos_next;
      line_full <= {line_full[2:0], 1'b1};
      line_cur <= {line_cur[2:0] & {3{!group_first}}, 1'b1};
      line_sos[0] <= group_sos_next;
      for (int k = 0; k < 3; k++) begin
        line_sos[k+1] <= (line_cur[k] && !group_first) ? group_sos_next : line_sos[k];
        line_ant[k+1] <= line_ant[k];
        line_data[k+1] <= line_data[k];
      end
      line_ant[0] <= antenna;
      line_data[0] <= sample;
    end
  end

  // DELAYED OUTPUT
  // A word leaves the line when the word four places behind it comes in, and
  // its flag is final by then.
  assign out_valid = smp_valid && line_full[3];
  assign out_ant = line_ant[3];
  assign out_i = line_data[3][15:0];
  assign out_q = line_data[3][31:16];
  assign out_sos = line_sos[3];

endmodule
