// Top-level bench with bench partitions: AHB access, tables, broadcast timing.
`timescale 1ns / 1ps
module tb_top;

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
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [15:0] scan_out;

  always #0.4521ns clk = !clk;
  initial begin
    #0.7ns;
    forever #1.25ns hclk = !hclk;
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
    .hready(hready), .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp),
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

  // INTERCONNECT
  // HREADY is the slave's hreadyout in the slave's data phases and high
  // otherwise, also during reset. Outside a data phase hreadyout must be high.
  logic slave_data = 1'b0;
  int   bus_edges = 0;

  assign hready = slave_data ? hreadyout : 1'b1;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      slave_data <= 1'b0;
    end else if (hready) begin
      slave_data <= hsel && htrans[1];
    end
  end

  always @(negedge hclk) begin
    bus_edges++;
    if (bus_edges > 10) begin
      check(slave_data || hreadyout === 1'b1, $sformatf("hreadyout %b outside a data phase, hresetn %b", hreadyout, hresetn));
    end
  end

  // AHB MASTER
  // One transfer at a time. Signals change on the falling edge and are read
  // there too. stalls counts data-phase wait cycles, error_shape is set when
  // an ERROR came as one low-ready cycle and one high-ready cycle.
  int stalls;
  bit error_shape;

  task automatic ahb(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int low_cycles = 0;
    bit first_error = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    hwrite = write;
    htrans = 2'b10;
    hsize = size;
    while (!hready) @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) begin
      if (low_cycles == 0) first_error = hresp;
      low_cycles++;
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    stalls = low_cycles;
    error_shape = first_error && hresp && (low_cycles == 1);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb(addr, 1'b1, data, 3'd2, unused, error);
    check(!error, $sformatf("write to %h gave ERROR", addr));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb(addr, 1'b0, '0, 3'd2, data, error);
    check(!error, $sformatf("read of %h gave ERROR", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read(addr, data);
    check(data == value, $sformatf("read %h: %h, expected %h", addr, data, value));
  endtask

  task automatic expect_error(input logic [15:0] addr, input bit write, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    ahb(addr, write, 32'h0, size, unused, error);
    check(error && error_shape, $sformatf("no two-cycle ERROR at %h size %0d", addr, size));
  endtask

  // TABLES
  logic [38:0] entries [4][2048];
  int table_size [4] = '{839, 139, 2048, 512};

  function automatic logic [38:0] table_word(input logic [18:0] i, input logic [18:0] q);
    return {^{q, i}, q, i};
  endfunction

  task automatic load_tables();
    for (int t = 0; t < 4; t++) begin
      write(16'h020, {4'h0, 12'h0, 14'h0, 2'(t)});
      for (int e = 0; e < table_size[t]; e++) begin
        logic [18:0] i;
        logic [18:0] q;
        i = 19'($urandom);
        q = 19'($urandom);
        entries[t][e] = table_word(i, q);
        write(16'h024, {13'h0, i});
        write(16'h028, {13'h0, q});
      end
    end
  endtask

  // BROADCAST LATENCY
  // A word read at address A in the address register must be in every
  // partition's input register exactly five cycles later, the same at all
  // eight. The expected word comes from the entries written, not the macros.
  logic [10:0] read_addr [$];
  longint read_cycle [$];
  longint cycle = 0;
  int pairs_checked = 0;

  function automatic logic [38:0] macro_word(input bit odd, input logic [10:0] addr);
    int t;
    int index;
    if (addr >= 11'(TBL_BASE_FILT512)) t = 3;
    else if (addr >= 11'(TBL_BASE_FILT2048)) t = 2;
    else if (addr >= 11'(TBL_BASE_CHIRP139)) t = 1;
    else t = 0;
    index = 2 * (int'(addr) - (t == 0 ? TBL_BASE_CHIRP839 : t == 1 ? TBL_BASE_CHIRP139 : t == 2 ? TBL_BASE_FILT2048 : TBL_BASE_FILT512)) + int'(odd);
    if (index >= table_size[t]) return '0;
    return entries[t][index];
  endfunction

  `define PART_BC(k) {dut.u_part``k.bc_valid_q, dut.u_part``k.bc_cmd_q, dut.u_part``k.bc_word0_q, dut.u_part``k.bc_word1_q}

  always @(posedge clk) begin
    logic [86:0] seen [8];
    cycle++;
    seen[0] = `PART_BC(0);
    seen[1] = `PART_BC(1);
    seen[2] = `PART_BC(2);
    seen[3] = `PART_BC(3);
    seen[4] = `PART_BC(4);
    seen[5] = `PART_BC(5);
    seen[6] = `PART_BC(6);
    seen[7] = `PART_BC(7);
    // registers hold X until the first core reset edge in a four-state simulator
    if (dut.core_rst_n !== 1'b1) begin
      for (int k = 0; k < 8; k++) seen[k] = '0;
    end
    for (int k = 1; k < 8; k++) begin
      check(seen[k] == seen[0], $sformatf("partition %0d sees a different broadcast", k));
    end
    if (read_cycle.size() != 0 && read_cycle[0] + 5 == cycle) begin
      logic [10:0] addr;
      addr = read_addr.pop_front();
      void'(read_cycle.pop_front());
      check(seen[0][86], "no table pair five cycles after its address");
      check(seen[0][77:39] == macro_word(1'b0, addr) && seen[0][38:0] == macro_word(1'b1, addr),
            $sformatf("pair at address %0d: %h %h", addr, seen[0][77:39], seen[0][38:0]));
      pairs_checked++;
    end else begin
      check(!seen[0][86], "table pair without an address five cycles before");
    end
    if (dut.u_tbl_bcast.read_a) begin
      read_addr.push_back(dut.u_tbl_bcast.addr_a);
      read_cycle.push_back(cycle);
    end
  end

  // PAIR TIMING
  // With DFT_START in the input register as cycle 0, pair k of each phase is
  // there at S + 4 + kC and holds entries 2k and 2k + 1 of the phase's table.
  int transforms [2];
  longint last_dft = -1;
  int last_length = 0;

  always @(posedge clk) begin
    if (dut.u_part0.bc_cmd_q[7:5] == BC_DFT_START) begin
      automatic bit long_size = dut.u_part0.bc_cmd_q[2];
      if (last_dft >= 0) begin
        check(cycle - last_dft >= last_length, "DFT_START too soon after the previous");
      end
      last_dft = cycle;
      last_length = long_size ? T_LONG : T_SHORT;
      fork
        check_schedule(long_size);
      join_none
    end
  end

  task automatic check_schedule(input bit long_size);
    int starts [3];
    int counts [3];
    int tables [3];
    int c = 0;
    starts = '{S_PRE, long_size ? S_FILT_LONG : S_FILT_SHORT, long_size ? S_POST_LONG : S_POST_SHORT};
    counts = '{long_size ? PAIRS_CHIRP_LONG : PAIRS_CHIRP_SHORT, long_size ? PAIRS_FILT_LONG : PAIRS_FILT_SHORT,
               long_size ? PAIRS_CHIRP_LONG : PAIRS_CHIRP_SHORT};
    tables = '{long_size ? 0 : 1, long_size ? 2 : 3, long_size ? 0 : 1};
    for (int phase = 0; phase < 3; phase++) begin
      for (int k = 0; k < counts[phase]; k++) begin
        int due;
        due = starts[phase] + 4 + k * C;
        while (c < due) begin
          @(posedge clk);
          c++;
          if (c < due) check(!dut.u_part0.bc_valid_q || (c < S_PRE + 4), "table pair off schedule");
        end
        begin
          logic [38:0] even_word;
          logic [38:0] odd_word;
          even_word = entries[tables[phase]][2 * k];
          odd_word = (2 * k + 1 < table_size[tables[phase]]) ? entries[tables[phase]][2 * k + 1] : '0;
          check(dut.u_part0.bc_valid_q && dut.u_part0.bc_word0_q == even_word && dut.u_part0.bc_word1_q == odd_word,
                $sformatf("phase %0d pair %0d at cycle %0d wrong", phase, k, c));
        end
      end
    end
    transforms[long_size]++;
  endtask

  // CLOCK GATES
  // The broadcast data path must stop between transforms.
  longint bcast_stopped = 0;

  always @(posedge clk) begin
    #0.1ns;
    if (!dut.u_tbl_bcast.gclk) bcast_stopped++;
  end

  // STREAMS
  // All eight streams carry the same timing, one word a cycle. Stream 5 can
  // be given one bad parity word.
  longint sample = 0;
  longint next_start = 500;
  int stream_symbol = 12;
  logic [1:0] ant = '0;
  bit streaming = 1'b0;
  bit bad_word = 1'b0;

  always @(negedge clk) begin
    if (streaming) begin
      logic sos;
      logic [34:0] body;
      sos = 1'b0;
      if (ant == 2'd0) begin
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
        smp_data[p] <= {^body ^ (bad_word && p == 5), body};
      end
      bad_word = 1'b0;
      ant <= ant + 2'd1;
    end
  end

  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk);
  endtask

  initial begin
    logic [31:0] data;
    #2ns;
    repeat (70) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (30) @(posedge hclk);

    // REGISTERS
    expect_read(16'h000, {16'h5052, 8'h01, 4'h0, 4'(LANES)});
    write(16'h010, 32'hFFFF_FFFD);
    expect_read(16'h010, 32'h0000_000D);
    write(16'h014, 32'hFFFF_0000 | 32'd42048);
    expect_read(16'h014, 32'd42048);
    repeat (20) @(negedge clk);
    check(dut.u_occ_seq.pend_cp_len == 16'd42048, "format 1 prefix did not reach the sequencer");
    write(16'h014, 32'hFFFF_0000 | 32'd1240);
    expect_read(16'h014, 32'd1240);
    write(16'h018, 32'hABCD_1023);
    expect_read(16'h018, 32'h0000_1023);
    write(16'h024, 32'hFFFF_FFFF);
    expect_read(16'h024, 32'h0007_FFFF);
    for (int n = 0; n < 32; n++) write(16'h100 + 16'(4 * n), 32'h0100_0000 * n + 32'h1234 * n + 32'hFF00_0000);
    for (int n = 0; n < 32; n++) expect_read(16'h100 + 16'(4 * n), (32'h1234 * n + 32'h0100_0000 * n) & 32'h00FF_FFFF);
    check(dut.u_part3.cfg_addr_q == 8'h1F, "last NCO write did not reach the partitions");
    expect_error(16'h000, 1'b0, 3'd1);
    expect_error(16'h004, 1'b1, 3'd0);
    expect_error(16'h006, 1'b0, 3'd2);
    expect_error(16'h01C, 1'b0, 3'd2);
    expect_error(16'h180, 1'b1, 3'd2);
    expect_error(16'h220, 1'b0, 3'd2);
    expect_error(16'h400, 1'b0, 3'd2);
    expect_read(16'h004, 32'h0);

    // posted writes: the second core write waits for the first
    write(16'h010, 32'd13);
    check(stalls == 0, "first core write stalled");
    write(16'h010, 32'd13);
    check(stalls > 0, "second core write did not wait for the first");
    check(dut.u_occ_seq.pend_format == 4'd13, "format did not reach the sequencer");

    // TABLES AND THE SHORT TRANSFORM
    load_tables();
    $display("tables loaded at cycle %0d", cycle);
    write(16'h018, {16'h0, 4'd0, 4'd0, 4'd1, 4'd2});     // C0 at symbol 2 of every slot
    write(16'h004, 32'd1);
    write(16'h008, 32'd0);
    read(16'h00C, data);
    check(data[0], "STATUS does not show the commit pending");
    streaming = 1'b1;
    wait_cycles(2192 * 4 * 14 * 2);
    check(transforms[0] >= 4, $sformatf("%0d short transforms", transforms[0]));

    // STATUS FLAGS AND INTERRUPT
    expect_read(16'h214, 32'h0);
    bad_word = 1'b1;
    wait_cycles(20);
    expect_read(16'h214, 32'h1);
    expect_read(16'h210, 32'h0);
    check(!irq, "interrupt without enable");
    write(16'h004, 32'd3);
    repeat (2) @(negedge hclk);
    check(irq, "no interrupt with a flag set");
    write(16'h214, 32'h1);
    repeat (8) @(negedge hclk);
    check(!irq, "interrupt after the clear");
    expect_read(16'h214, 32'h0);

    // LONG TRANSFORM
    write(16'h010, 32'd3);
    write(16'h014, 32'd6336);
    write(16'h018, 32'h0);
    write(16'h008, 32'd0);
    wait_cycles(2192 * 4 * 14 * 2);
    check(transforms[1] >= 4, $sformatf("%0d long transforms", transforms[1]));

    // CORE RESET ALONE
    // The register file keeps its contents and STATUS reports the reset. A
    // write in the first cycle after the reset reaches the core.
    @(negedge clk);
    rst_n = 1'b0;
    streaming = 1'b0;
    smp_valid = '0;
    repeat (64) @(posedge clk);
    rst_n = 1'b1;
    read(16'h00C, data);
    check(data[1], "STATUS.CORE_RESET not set");
    expect_read(16'h010, 32'd3);
    write(16'h00C, 32'h2);
    read(16'h00C, data);
    check(!data[1], "STATUS.CORE_RESET not cleared");
    write(16'h010, 32'd9);
    repeat (20) @(negedge clk);
    check(dut.u_occ_seq.pend_format == 4'd9, "write after the core reset lost");

    // AHB RESET ALONE
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    hresetn = 1'b1;
    expect_read(16'h010, 32'd0);
    check(dut.u_occ_seq.pend_format == 4'd9, "core settings lost on an AHB reset");

    // FIRST TRANSFERS AFTER AN AHB RESET
    // A transfer whose address phase is in the first hclk cycle after
    // hresetn rises waits for the register file and is then done.
    @(posedge hclk);
    #0.2ns hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    #0.2ns hresetn = 1'b1;
    begin
      logic [31:0] unused;
      bit error;
      ahb(16'h010, 1'b1, 32'd4, 3'd2, unused, error);
      check(!error, "first write after the AHB reset gave ERROR");
      $display("tb_top: first write after the AHB reset took %0d wait states", stalls);
    end
    expect_read(16'h010, 32'd4);
    repeat (20) @(negedge clk);
    check(dut.u_occ_seq.pend_format == 4'd4, "first write after the AHB reset did not reach the core");
    @(posedge hclk);
    #0.2ns hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    #0.2ns hresetn = 1'b1;
    read(16'h010, data);
    check(data == 32'd0, $sformatf("first read after the AHB reset returned %h", data));
    $display("tb_top: first read after the AHB reset took %0d wait states", stalls);

    check(bcast_stopped > 1000, $sformatf("broadcast clock stopped for %0d cycles", bcast_stopped));
    $display("tb_top: %0d pairs checked, %0d short and %0d long transforms, %0d errors",
             pairs_checked, transforms[0], transforms[1], errors);
    if (errors != 0 || pairs_checked == 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
