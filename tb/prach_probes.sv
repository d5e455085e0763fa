module prach_probes (
  input logic        clk,
  input logic        hclk,
  input logic        test_mode,
  input logic        core_side_rst_n,
  input logic        ahb_side_rst_n,
  input logic        core_rst_n_ahb,
  input logic [63:0] free0,
  input logic [63:0] free1,
  input logic [63:0] free2,
  input logic [63:0] free3,
  input logic [63:0] free4,
  input logic [63:0] free5,
  input logic [63:0] free6,
  input logic [63:0] free7
);

  // RESET EDGES
  // A synchronous reset may change only in the time step of a rising edge of
  // its own clock, so that every register it resets sees it from the same
  // edge. Test mode drives the resets from the pins.
  realtime clk_edge;
  realtime hclk_edge;

  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(posedge hclk) begin
    hclk_edge = $realtime;
  end

  function automatic void off_edge(input string name, input realtime last_rise);
    if (prach_tb.armed && !test_mode && $realtime != last_rise) begin
      prach_tb.probe_errors++;
      if (prach_tb.probe_errors <= 20) begin
        $display("BENCH FAIL: probe %s changed %.3f ns after a rising edge of its clock, at %0t", name,
                 $realtime - last_rise, $realtime);
      end
    end
  endfunction

  always @(core_side_rst_n) begin
    off_edge("u_cfg_cdc.core_side_rst_n (clk)", clk_edge);
  end

  always @(ahb_side_rst_n) begin
    off_edge("u_cfg_cdc.ahb_side_rst_n (hclk)", hclk_edge);
  end

  always @(core_rst_n_ahb) begin
    off_edge("u_ahb_regs.core_rst_n_ahb (hclk)", hclk_edge);
  end

  // PAGE POOLS
  always @(posedge clk) begin
    prach_tb.probes_bound = 1'b1;
    prach_tb.probe_free_pages[0] = $countones(free0);
    prach_tb.probe_free_pages[1] = $countones(free1);
    prach_tb.probe_free_pages[2] = $countones(free2);
    prach_tb.probe_free_pages[3] = $countones(free3);
    prach_tb.probe_free_pages[4] = $countones(free4);
    prach_tb.probe_free_pages[5] = $countones(free5);
    prach_tb.probe_free_pages[6] = $countones(free6);
    prach_tb.probe_free_pages[7] = $countones(free7);
  end

endmodule

// Every name that the bench reads inside the design is here. The probes are
// compiled with the bench for runs of the RTL only, since a netlist has
// other names and sign-off's bench may not reach inside the design.
bind prach_top prach_probes u_probes (
  .clk(clk),
  .hclk(hclk),
  .test_mode(test_mode),
  .core_side_rst_n(u_cfg_cdc.core_side_rst_n),
  .ahb_side_rst_n(u_cfg_cdc.ahb_side_rst_n),
  .core_rst_n_ahb(u_ahb_regs.core_rst_n_ahb),
  .free0(u_part0.u_capture.page_free),
  .free1(u_part1.u_capture.page_free),
  .free2(u_part2.u_capture.page_free),
  .free3(u_part3.u_capture.page_free),
  .free4(u_part4.u_capture.page_free),
  .free5(u_part5.u_capture.page_free),
  .free6(u_part6.u_capture.page_free),
  .free7(u_part7.u_capture.page_free)
);
