// Scan shift testbench of the partition's netlist, functional inputs held at zero.
`timescale 1ns / 1ps
module scan_shift_part;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire [7:0] sts_flags;

  scan_shifter #(.CHAINS(8)) u_shifter (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  prach_part u_dut (
    .clk(clk), .rst_n(1'b1), .part_id(3'd0),
    .smp_valid(1'b0), .smp_data(36'd0),
    .bc_valid(1'b0), .bc_cmd(8'd0), .bc_word0(39'd0), .bc_word1(39'd0),
    .cfg_valid(1'b0), .cfg_addr(8'd0), .cfg_data(32'd0),
    .sts_flags(sts_flags), .res_valid(res_valid), .res_last(res_last), .res_data(res_data),
    .res_credit(1'b0),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
