// Settings bench: a write around the sequencer's decision, applied alike in the sequencer and every partition.
`timescale 1ns / 1ps
module tb_apply;

  import prach_pkg::*;
  import top_sched_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic [7:0] smp_valid = '0;
  logic [7:0][35:0] smp_data = '0;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic hwrite = 1'b0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [15:0] scan_out;

  // CLOCKS
  // The low phase of hclk can be stretched once, so that a data phase ends
  // at a chosen time.
  real hclk_stretch = 0.0;

  always #0.4521ns clk = !clk;
  initial begin
    #0.7ns;
    forever begin
      hclk = 1'b1;
      #1.25ns;
      hclk = 1'b0;
      #1.25ns;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch * 1ns);
        hclk_stretch = 0.0;
      end
    end
  end

  prach_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .smp0_valid(smp_valid[0]), .smp0_data(smp_data[0]),
    .smp1_valid(smp_valid[1]), .smp1_data(smp_data[1]),
    .smp2_valid(smp_valid[2]), .smp2_data(smp_data[2]),
    .smp3_valid(smp_valid[3]), .smp3_data(smp_data[3]),
    .smp4_valid(smp_valid[4]), .smp4_data(smp_data[4]),
    .smp5_valid(smp_valid[5]), .smp5_data(smp_data[5]),
    .smp6_valid(smp_valid[6]), .smp6_data(smp_data[6]),
    .smp7_valid(smp_valid[7]), .smp7_data(smp_data[7]),
    .res_valid(res_valid), .res_last(res_last), .res_data(res_data), .res_ready(1'b1),
    .hsel(hsel), .haddr(haddr), .hwrite(hwrite), .htrans(htrans), .hsize(hsize),
    .hready(hreadyout), .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp),
    .hrdata(hrdata), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // CORE CYCLES
  longint cycle = 0;
  real    clk_edge = 0.0;          // time of the last rising clk edge
  real    clk_period = 0.0;

  always @(posedge clk) begin
    if (cycle > 0) clk_period = $realtime - clk_edge;
    cycle++;
    clk_edge = $realtime;
  end

  function automatic real cycle_time(input longint n);
    return clk_edge + real'(n - cycle) * clk_period;
  endfunction

  // STREAMS
  // All eight streams carry the same timing, one word a cycle, so antenna-0
  // sample n is presented in cycle stream_cycle + 4n. The first symbol start
  // is symbol 12 at sample 500.
  localparam longint FIRST_START = 500;
  longint sample = 0;
  longint stream_cycle = -1;
  longint next_start = FIRST_START;
  int stream_symbol = 12;
  logic [1:0] ant = '0;
  bit streaming = 1'b0;

  always @(negedge clk) begin
    if (streaming) begin
      logic sos;
      logic [34:0] body;
      sos = 1'b0;
      if (ant == 2'd0) begin
        if (sample == 0) stream_cycle = cycle;
        if (sample == next_start) begin
          sos = 1'b1;
          next_start = next_start + ((stream_symbol == 0) ? 2224 : 2192);
          stream_symbol = (stream_symbol + 1) % 14;
        end
        sample++;
      end
      body = {sos, ant, 32'($urandom)};
      for (int p = 0; p < 8; p++) begin
        smp_valid[p] <= 1'b1;
        smp_data[p] <= {^body, body};
      end
      ant <= ant + 2'd1;
    end
  end

  // start sample and symbol of the j-th symbol start
  function automatic longint start_sample(input int j);
    longint at = FIRST_START;
    for (int i = 0; i < j; i++) at += ((12 + i) % 14 == 0) ? 2224 : 2192;
    return at;
  endfunction

  // AHB MASTER
  // Signals change on the falling edge and are read there too.
  task automatic ahb(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    hwrite = write;
    htrans = 2'b10;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) @(negedge hclk);
    rdata = hrdata;
    check(!hresp, $sformatf("ERROR at %h", addr));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb(addr, 1'b1, data, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    ahb(addr, 1'b0, '0, data);
  endtask

  // A write whose data phase ends, with no wait state, at the rising hclk
  // edge at time finish.
  task automatic write_at(input real finish, input logic [15:0] addr, input logic [31:0] data);
    real rise;
    real shift;
    @(negedge hclk);
    rise = $realtime + 1.25;
    shift = finish - 2.5 - rise;
    check(shift >= 2.5, "write_at called too late");
    hclk_stretch = shift - 2.5 * $floor(shift / 2.5);
    @(posedge hclk);
    @(negedge hclk);
    while ($realtime + 1.25 < finish - 2.5 - 0.01) @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    hwrite = 1'b1;
    htrans = 2'b10;
    check(hreadyout, "address phase of the timed write not taken at once");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    check(hreadyout, "timed write has a wait state");
    @(posedge hclk);
    check($realtime > finish - 0.01 && $realtime < finish + 0.01,
          $sformatf("timed write ended at %0.3f ns, wanted %0.3f ns", $realtime, finish));
  endtask

  // APPLIED SETTINGS
  // Every OCC_START is logged with the cycle of the decision that placed it.
  `define PART_FORMAT(k) dut.u_part``k.u_part_cfg.cur_format

  longint decide_cycle = -1;
  longint occ_cycle [$];
  longint occ_decide [$];
  bit     occ_apply [$];

  always @(posedge clk) begin
    if (dut.u_occ_seq.decide) decide_cycle = cycle - 1;
    if (dut.u_occ_seq.cmd_valid && dut.u_occ_seq.cmd[7:5] == BC_OCC_START) begin
      occ_cycle.push_back(cycle);
      occ_decide.push_back(decide_cycle);
      occ_apply.push_back(dut.u_occ_seq.cmd[0]);
    end
  end

  function automatic bit formats_agree();
    logic [3:0] part [8];
    part[0] = `PART_FORMAT(0);
    part[1] = `PART_FORMAT(1);
    part[2] = `PART_FORMAT(2);
    part[3] = `PART_FORMAT(3);
    part[4] = `PART_FORMAT(4);
    part[5] = `PART_FORMAT(5);
    part[6] = `PART_FORMAT(6);
    part[7] = `PART_FORMAT(7);
    foreach (part[k]) if (part[k] !== dut.u_occ_seq.cur_format) return 1'b0;
    return 1'b1;
  endfunction

  // wait for OCC_START number seen and the 20 cycles it takes to reach every partition
  task automatic next_occasion(input int seen, output longint decided, output bit applied);
    while (occ_cycle.size() <= seen) @(posedge clk);
    decided = occ_decide[seen];
    applied = occ_apply[seen];
    repeat (20) @(posedge clk);
  endtask

  // Decision of the next occasion whose symbol start is at least 400 samples
  // ahead. The occasions are at symbols 2 to 12, so the decisions are in the
  // odd symbols 1 to 11.
  longint latency;                 // cycle of the decision after its sample's cycle

  function automatic longint next_decision();
    for (int j = 0; ; j++) begin
      int symbol = (12 + j) % 14;
      longint at = start_sample(j) + 32;
      if (symbol % 2 == 1 && symbol <= 11 && at > sample + 400) return stream_cycle + 4 * at + latency;
    end
  endfunction

  // OFFSET SWEEPS
  // In each trial one write ends offset cycles after a decision. The
  // sequencer and all eight partitions must place the occasion with the same
  // format, old or new, and a commit shows in STATUS[0] from its write until
  // the occasion that applies it.
  // - LATE_FORMAT: the format is set and committed well before, then set to
  //   the other code by the timed write.
  // - LATE_COMMIT: the format is set well before, and the timed write commits
  //   it.
  typedef enum {LATE_FORMAT, LATE_COMMIT} late_t;

  task automatic sweep(input late_t late, input int first, input int last,
                       output int old_count, output int new_count);
    old_count = 0;
    new_count = 0;
    for (int offset = first; offset <= last; offset++) begin
      logic [3:0] old_format;
      logic [3:0] new_format;
      logic [3:0] applied_format;
      logic [31:0] status;
      string trial;
      longint due;
      longint decided;
      bit applied;
      int seen;
      trial = $sformatf("%s offset %0d", late.name(), offset);
      old_format = (offset % 2 == 0) ? FMT_A1 : FMT_C0;
      new_format = (offset % 2 == 0) ? FMT_C0 : FMT_A1;
      if (late == LATE_COMMIT) begin
        write(16'h010, 32'(new_format));
      end else begin
        write(16'h010, 32'(old_format));
        write(16'h008, 32'd0);
      end
      due = next_decision();
      seen = occ_cycle.size();
      if (late == LATE_COMMIT) begin
        write_at(cycle_time(due + offset) + 0.45, 16'h008, 32'd0);
      end else begin
        write_at(cycle_time(due + offset) + 0.45, 16'h010, 32'(new_format));
      end
      read(16'h00C, status);
      check(late == LATE_FORMAT || status[0], $sformatf("%s: STATUS[0] clear after the commit", trial));

      next_occasion(seen, decided, applied);
      check(decided == due, $sformatf("%s: decision in cycle %0d, expected %0d", trial, decided, due));
      applied_format = dut.u_occ_seq.cur_format;
      check(formats_agree(), $sformatf("%s: the sequencer placed format %0d, partition 0 applied %0d",
                                       trial, applied_format, `PART_FORMAT(0)));
      if (late == LATE_FORMAT) begin
        check(applied && (applied_format == old_format || applied_format == new_format),
              $sformatf("%s: format %0d applied", trial, applied_format));
      end else begin
        check(!applied || applied_format == new_format, $sformatf("%s: format %0d applied", trial, applied_format));
      end
      if (applied && applied_format == new_format) begin
        new_count++;
      end else begin
        old_count++;
      end

      // a commit not yet applied stays pending until the next occasion
      read(16'h00C, status);
      if (late == LATE_FORMAT || applied_format == new_format) begin
        check(!status[0], $sformatf("%s: STATUS[0] set after the occasion that applied the commit", trial));
      end else begin
        check(status[0], $sformatf("%s: STATUS[0] clear with the commit not yet applied", trial));
        next_occasion(seen + 1, decided, applied);
        check(applied && dut.u_occ_seq.cur_format == new_format && formats_agree(),
              $sformatf("%s: format %0d not applied at the next occasion", trial, new_format));
      end
    end
    $display("tb_apply: %s at offsets %0d to %0d, %0d old and %0d new", late.name(), first, last, old_count, new_count);
  endtask

  initial begin
    int old_count;
    int new_count;
    longint decided;
    bit applied;
    #2ns;
    repeat (70) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (30) @(posedge hclk);

    // A1 and C0 at symbols 2, 4, ..., 12 of every slot
    write(16'h010, 32'(FMT_A1));
    write(16'h014, 32'd288);
    write(16'h018, {16'h0, 4'd0, 4'd0, 4'd6, 4'd2});
    write(16'h004, 32'd1);
    write(16'h008, 32'd0);
    streaming = 1'b1;

    // calibrate the decision's latency on the first occasion
    latency = 0;
    next_occasion(0, decided, applied);
    begin
      int j = 0;
      while (stream_cycle + 4 * (start_sample(j + 1) + 32) <= decided) j++;
      latency = decided - (stream_cycle + 4 * (start_sample(j) + 32));
    end
    check(applied, "first occasion without the apply bit");
    $display("tb_apply: decision %0d cycles after its sample is presented", latency);

    sweep(LATE_FORMAT, -50, 50, old_count, new_count);
    check(old_count > 0 && new_count > 0, "format sweep did not straddle the decision");
    sweep(LATE_COMMIT, -16, 16, old_count, new_count);
    check(old_count > 0 && new_count > 0, "commit sweep did not straddle the decision");

    $display("tb_apply: %0d errors", errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
