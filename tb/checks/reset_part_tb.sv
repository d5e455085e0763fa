// Reset from an unknown state: the partition's outputs after the core reset at its minimum length.
`timescale 1ns / 1ps
module reset_part_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [35:0] smp_data = 'x;
  logic bc_valid = 1'b0;
  logic [7:0] bc_cmd = 8'd0;
  logic [38:0] bc_word0 = 'x;
  logic [38:0] bc_word1 = 'x;
  logic cfg_valid = 1'b0;
  logic [7:0] cfg_addr = 'x;
  logic [31:0] cfg_data = 'x;
  wire [7:0] sts_flags;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire [7:0] scan_out;

  always #0.4521ns clk = !clk;

  // Data inputs stay unknown while their valid is low, so that none of them
  // can reach a control output unqualified.
  prach_part u_dut (
    .clk(clk), .rst_n(rst_n), .part_id(3'd5),
    .smp_valid(smp_valid), .smp_data(smp_data),
    .bc_valid(bc_valid), .bc_cmd(bc_cmd), .bc_word0(bc_word0), .bc_word1(bc_word1),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .sts_flags(sts_flags), .res_valid(res_valid), .res_last(res_last), .res_data(res_data),
    .res_credit(1'b0),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // CHECKS
  // Sampled on the falling edge from the first rising edge after the reset.
  bit armed = 1'b0;
  int cycles = 0;
  int unknown_valid = 0;
  int unknown_flags = 0;
  int valid_words = 0;
  int unknown_words = 0;
  string first_unknown = "";

  always @(negedge clk) begin
    if (armed) begin
      cycles++;
      if ($isunknown(res_valid)) begin
        unknown_valid++;
        if (first_unknown == "") first_unknown = $sformatf("res_valid %b at cycle %0d", res_valid, cycles);
      end
      if ($isunknown(sts_flags)) begin
        unknown_flags++;
        if (first_unknown == "") first_unknown = $sformatf("sts_flags %b at cycle %0d", sts_flags, cycles);
      end
      if (res_valid === 1'b1) begin
        valid_words++;
        if ($isunknown({res_last, res_data})) unknown_words++;
      end
    end
  end

  initial begin
    int reset_cycles;
    int run_cycles;
    if (!$value$plusargs("rst_n_cycles=%d", reset_cycles) || !$value$plusargs("run_cycles=%d", run_cycles)) begin
      $display("reset_part_tb: no +rst_n_cycles or +run_cycles");
      $fatal(1);
    end
    @(negedge clk);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    armed = 1'b1;
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    $display("control res_valid: %0d cycles checked, %0d unknown", cycles, unknown_valid);
    $display("control sts_flags: %0d cycles checked, %0d unknown", cycles, unknown_flags);
    $display("data res_data res_last: %0d valid cycles checked, %0d unknown", valid_words, unknown_words);
    if (first_unknown != "") $display("first unknown %s", first_unknown);
    $display("reset check: done");
    $finish;
  end

endmodule
