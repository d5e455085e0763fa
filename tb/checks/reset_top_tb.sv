// Reset from an unknown state: the top's outputs after both resets at their minimum length, then three AHB reads.
`timescale 1ns / 1ps
module reset_top_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = 'x;
  logic hwrite = 1'bx;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 'x;
  logic [31:0] hwdata = 'x;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire res_valid;
  wire res_last;
  wire [63:0] res_data;
  wire [15:0] scan_out;

  always #0.4521ns clk = !clk;
  initial begin
    #0.7ns;
    forever #1.25ns hclk = !hclk;
  end

  // Sample data stays unknown while its valid is low.
  prach_top u_dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .smp0_valid(1'b0), .smp0_data('x), .smp1_valid(1'b0), .smp1_data('x),
    .smp2_valid(1'b0), .smp2_data('x), .smp3_valid(1'b0), .smp3_data('x),
    .smp4_valid(1'b0), .smp4_data('x), .smp5_valid(1'b0), .smp5_data('x),
    .smp6_valid(1'b0), .smp6_data('x), .smp7_valid(1'b0), .smp7_data('x),
    .res_valid(res_valid), .res_last(res_last), .res_data(res_data), .res_ready(1'b1),
    .hsel(hsel), .haddr(haddr), .hwrite(hwrite), .htrans(htrans), .hsize(hsize), .hready(hreadyout),
    .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // CHECKS
  // Each output is sampled on the falling edge of its own clock once both
  // resets have been released.
  bit armed = 1'b0;
  int core_cycles = 0;
  int bus_cycles = 0;
  string names [4] = '{"res_valid", "hreadyout", "hresp", "irq"};
  int unknown [string];
  int valid_words = 0;
  int unknown_words = 0;
  int reads = 0;
  int unknown_reads = 0;
  string first_unknown = "";

  function automatic void note(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      unknown[name]++;
      if (first_unknown == "") first_unknown = $sformatf("%s %b at cycle %0d", name, value, cycle);
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      core_cycles++;
      note("res_valid", res_valid, core_cycles);
      if (res_valid === 1'b1) begin
        valid_words++;
        if ($isunknown({res_last, res_data})) unknown_words++;
      end
    end
  end

  always @(negedge hclk) begin
    if (armed) begin
      bus_cycles++;
      note("hreadyout", hreadyout, bus_cycles);
      note("hresp", hresp, bus_cycles);
      note("irq", irq, bus_cycles);
    end
  end

  // AHB READ
  // hrdata is data, valid when a read's data phase ends with hreadyout high.
  task automatic read(input logic [15:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    hwrite = 1'b0;
    htrans = 2'b10;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    haddr = 'x;
    hwrite = 1'bx;
    htrans = 2'b00;
    hsize = 'x;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    reads++;
    if ($isunknown(hrdata)) begin
      unknown_reads++;
      if (first_unknown == "") first_unknown = $sformatf("hrdata %h reading %h", hrdata, address);
    end
  endtask

  initial begin
    int core_reset;
    int bus_reset;
    int run_cycles;
    if (!$value$plusargs("rst_n_cycles=%d", core_reset) || !$value$plusargs("hresetn_cycles=%d", bus_reset) ||
        !$value$plusargs("run_cycles=%d", run_cycles)) begin
      $display("reset_top_tb: no +rst_n_cycles, +hresetn_cycles or +run_cycles");
      $fatal(1);
    end
    foreach (names[i]) unknown[names[i]] = 0;
    fork
      begin
        repeat (core_reset) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (bus_reset) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    @(posedge clk);
    armed = 1'b1;
    fork
      repeat (run_cycles) @(posedge clk);
      begin
        repeat (20) @(posedge hclk);
        read(16'h000);
        read(16'h00C);
        read(16'h200);
      end
    join
    @(negedge clk);
    $display("control res_valid: %0d cycles checked, %0d unknown", core_cycles, unknown["res_valid"]);
    $display("control hreadyout: %0d cycles checked, %0d unknown", bus_cycles, unknown["hreadyout"]);
    $display("control hresp: %0d cycles checked, %0d unknown", bus_cycles, unknown["hresp"]);
    $display("control irq: %0d cycles checked, %0d unknown", bus_cycles, unknown["irq"]);
    $display("data res_data res_last: %0d valid cycles checked, %0d unknown", valid_words, unknown_words);
    $display("data hrdata: %0d reads checked, %0d unknown", reads, unknown_reads);
    if (first_unknown != "") $display("first unknown %s", first_unknown);
    $display("reset check: done");
    $finish;
  end

endmodule
