// Scan shift testbench of the top's netlist: both clocks from the shift clock, functional inputs at zero.
`timescale 1ns / 1ps
module scan_shift_top;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  scan_shifter #(.CHAINS(16)) u_shifter (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  prach_top u_dut (
    .clk(clk), .rst_n(1'b1), .hclk(clk), .hresetn(1'b1),
    .smp0_valid(1'b0), .smp0_data(36'd0), .smp1_valid(1'b0), .smp1_data(36'd0),
    .smp2_valid(1'b0), .smp2_data(36'd0), .smp3_valid(1'b0), .smp3_data(36'd0),
    .smp4_valid(1'b0), .smp4_data(36'd0), .smp5_valid(1'b0), .smp5_data(36'd0),
    .smp6_valid(1'b0), .smp6_data(36'd0), .smp7_valid(1'b0), .smp7_data(36'd0),
    .res_valid(res_valid), .res_last(res_last), .res_data(res_data), .res_ready(1'b0),
    .hsel(1'b0), .haddr(16'd0), .hwrite(1'b0), .htrans(2'd0), .hsize(3'd2), .hready(1'b1),
    .hwdata(32'd0), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata), .irq(irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
