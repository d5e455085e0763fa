// Crossing bench: random clock phase, each reset alone and both together in
// every cycle of a transfer, held data checked under every reset, resets that
// change only on their own clock's edges, and a random configuration hold.
`timescale 1ns / 1ps
module tb_cdc;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_rst_n;
  logic core_rst_n;
  logic ahb_rst_n_core;
  logic core_rst_n_ahb;

  logic        cfg_start = 1'b0;
  logic [7:0]  cfg_addr_in = '0;
  logic [31:0] cfg_data_in = '0;
  logic        tbl_start = 1'b0;
  logic [1:0]  tbl_sel_in = '0;
  logic [11:0] tbl_index_in = '0;
  logic [18:0] tbl_i_in = '0;
  logic [18:0] tbl_q_in = '0;
  logic        wr_ready;
  logic        wr_busy;
  logic        sts_start = 1'b0;
  logic [2:0]  sts_part_in = '0;
  logic        sts_ready;
  logic        sts_done;
  logic [7:0]  sts_value;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        tbl_valid;
  logic [1:0]  tbl_sel;
  logic [11:0] tbl_index;
  logic [18:0] tbl_i;
  logic [18:0] tbl_q;
  logic        tbl_ready = 1'b0;
  logic        cfg_hold = 1'b0;
  logic [7:0][7:0] sts_flags;

  // CLOCKS WITH A RANDOM PHASE
  int unsigned seed;
  initial begin
    int unsigned phase;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    phase = $urandom_range(0, 2499);
    #(phase * 1ps);
    forever #1.25ns hclk = !hclk;
  end
  always #0.4521ns clk = !clk;

  rst_sync u_rst_sync (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .test_mode(1'b0),
    .core_rst_n(core_rst_n), .ahb_rst_n(ahb_rst_n),
    .ahb_rst_n_core(ahb_rst_n_core), .core_rst_n_ahb(core_rst_n_ahb)
  );

  cfg_cdc dut (.*, .rst_n(core_rst_n));

  for (genvar p = 0; p < 8; p++) begin : g_flags
    assign sts_flags[p] = 8'(p * 37 + 5);
  end

  always @(negedge clk) tbl_ready <= ($urandom_range(0, 3) != 0);

  int errors = 0;

  // CONFIGURATION HOLD
  // Holds of 1 to 40 cycles at random. No configuration write may leave in
  // the cycle after one in which the hold was high.
  int hold_left = 0;
  logic hold_last = 1'b0;

  always @(negedge clk) begin
    if (hold_left > 0) begin
      hold_left--;
    end else if ($urandom_range(0, 59) == 0) begin
      hold_left = $urandom_range(1, 40);
    end
    cfg_hold <= (hold_left > 0);
  end

  always @(posedge clk) begin
    if (cfg_valid && hold_last) begin
      $error("configuration write passed during the hold");
      errors++;
    end
    hold_last = cfg_hold;
  end

  // RESET EDGES
  // Every reset that the domain's registers see changes only at a rising edge
  // of the domain's clock, whenever the pin changes.
  realtime clk_edge = -1.0;
  realtime hclk_edge = -1.0;
  int clk_resets_changed = 0;
  int hclk_resets_changed = 0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge hclk) hclk_edge = $realtime;

  always @(core_rst_n or ahb_rst_n_core or dut.core_side_rst_n) begin
    if ($realtime > 10.0) begin
      clk_resets_changed++;
      if ($realtime != clk_edge) begin
        $error("a clk domain reset changed %0.3f ns after the clk edge", $realtime - clk_edge);
        errors++;
      end
    end
  end

  always @(ahb_rst_n or core_rst_n_ahb or dut.ahb_side_rst_n) begin
    if ($realtime > 10.0) begin
      hclk_resets_changed++;
      if ($realtime != hclk_edge) begin
        $error("an hclk domain reset changed %0.3f ns after the hclk edge", $realtime - hclk_edge);
        errors++;
      end
    end
  end

  // HELD DATA UNDER RESET
  logic [51:0] held_tbl_last;
  logic [39:0] held_cfg_last;
  logic [2:0]  held_part_last;
  logic [7:0]  held_flags_last;
  logic        ahb_any_reset;
  logic        core_any_reset;

  assign ahb_any_reset = !hresetn || !ahb_rst_n || !core_rst_n_ahb;
  assign core_any_reset = !rst_n || !core_rst_n || !ahb_rst_n_core;

  always @(posedge hclk) begin
    if (ahb_any_reset) begin
      if ({dut.held_cfg_addr, dut.held_cfg_data} !== held_cfg_last ||
          {dut.held_tbl_sel, dut.held_tbl_index, dut.held_tbl_i, dut.held_tbl_q} !== held_tbl_last ||
          dut.held_sts_part !== held_part_last) begin
        $error("held data changed during a reset");
        errors++;
      end
    end
    @(negedge hclk);
    held_cfg_last = {dut.held_cfg_addr, dut.held_cfg_data};
    held_tbl_last = {dut.held_tbl_sel, dut.held_tbl_index, dut.held_tbl_i, dut.held_tbl_q};
    held_part_last = dut.held_sts_part;
  end

  always @(posedge clk) begin
    if (core_any_reset && dut.held_sts_flags !== held_flags_last) begin
      $error("held flags changed during a reset");
      errors++;
    end
    @(negedge clk);
    held_flags_last = dut.held_sts_flags;
  end

  // FOUR-PHASE RULE
  // Seen on the AHB side, a request rises only while its acknowledge is low
  // and falls only once the acknowledge is high or a reset clears it.
  logic [2:0] req_last = '0;
  logic [2:0] ack_last = '0;
  logic       reset_last = 1'b0;

  always @(negedge hclk) begin
    logic [2:0] req;
    logic [2:0] ack;
    logic       reset_now;
    req = {dut.sts_req, dut.tbl_req, dut.cfg_req};
    ack = {dut.sts_ack_sync, dut.tbl_ack_sync, dut.cfg_ack_sync};
    reset_now = !dut.ahb_side_rst_n;
    for (int c = 0; c < 3; c++) begin
      if (req[c] && !req_last[c] && ack_last[c]) begin
        $error("channel %0d: request raised while acknowledged", c);
        errors++;
      end
      if (!req[c] && req_last[c] && !ack_last[c] && !reset_now && !reset_last) begin
        $error("channel %0d: request dropped before its acknowledge", c);
        errors++;
      end
    end
    req_last = req;
    ack_last = ack;
    reset_last = reset_now;
  end

  // TRANSFERS
  // Every word sent is logged with a flag that says whether a reset touched
  // it. Untouched words must arrive exactly once, touched ones at most once.
  typedef struct {
    logic [51:0] word;
    bit to_table;
  } sent_t;
  sent_t sent [$];
  int arrived [int];
  bit touched [int];
  int open_index = -1;           // transfer in flight
  int delivered = 0;

  always @(posedge clk) begin
    if (cfg_valid || (tbl_valid && tbl_ready)) begin
      logic [51:0] got;
      bit to_table;
      bit found;
      found = 1'b0;
      to_table = !cfg_valid;
      got = cfg_valid ? {12'h0, cfg_addr, cfg_data} : {tbl_sel, tbl_index, tbl_i, tbl_q};
      for (int i = sent.size() - 1; i >= 0 && i >= sent.size() - 3; i--) begin
        if (!found && sent[i].word == got && sent[i].to_table == to_table) begin
          found = 1'b1;
          arrived[i] = arrived[i] + 1;
        end
      end
      if (!found) begin
        $error("word %h arrived that was not sent last", got);
        errors++;
      end
      delivered++;
    end
  end

  always @(posedge hclk) begin
    if ((!hresetn || !rst_n) && open_index >= 0) touched[open_index] = 1'b1;
  end

  task automatic send_write(input bit to_table);
    @(negedge hclk);
    while (!wr_ready) @(negedge hclk);
    sent.push_back('{{$urandom, $urandom}, to_table});
    arrived[sent.size() - 1] = 0;
    touched[sent.size() - 1] = 1'b0;
    open_index = sent.size() - 1;
    if (to_table) begin
      {tbl_sel_in, tbl_index_in, tbl_i_in, tbl_q_in} = sent[open_index].word;
      tbl_start = 1'b1;
    end else begin
      sent[open_index].word[51:40] = '0;
      {cfg_addr_in, cfg_data_in} = sent[open_index].word[39:0];
      cfg_start = 1'b1;
    end
    @(negedge hclk);
    cfg_start = 1'b0;
    tbl_start = 1'b0;
  endtask

  int reads = 0;

  task automatic send_read(input logic [2:0] part, input bit may_abort);
    int waited = 0;
    @(negedge hclk);
    while (!sts_ready) @(negedge hclk);
    sts_part_in = part;
    sts_start = 1'b1;
    @(negedge hclk);
    sts_start = 1'b0;
    while (!sts_done && waited < 40) begin
      @(negedge hclk);
      waited++;
    end
    if (sts_done) begin
      reads++;
      if (sts_value != 8'(part * 37 + 5)) begin
        $error("status of partition %0d read as %h", part, sts_value);
        errors++;
      end
    end else if (!may_abort) begin
      $error("status read of partition %0d never answered", part);
      errors++;
    end
  endtask

  task automatic settle();
    repeat (20) @(negedge hclk);
    open_index = -1;
  endtask

  // RESET PULSES AT THE SPECIFIED MINIMUM LENGTHS
  task automatic pulse_reset(input int which);
    fork
      if (which != 1) begin
        hresetn = 1'b0;
        repeat (16) @(posedge hclk);
        #($urandom_range(0, 2499) * 1ps);
        hresetn = 1'b1;
      end
      if (which != 0) begin
        #($urandom_range(0, 900) * 1ps);
        rst_n = 1'b0;
        repeat (64) @(posedge clk);
        #($urandom_range(0, 900) * 1ps);
        rst_n = 1'b1;
      end
    join
  endtask

  initial begin
    string names [3] = '{"AHB", "core", "both"};
    int cycles;
    #3ns;
    hresetn = 1'b0;
    rst_n = 1'b0;
    #100ns;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);

    for (int i = 0; i < 60; i++) begin
      send_write(i % 3 == 1);
      if (i % 5 == 0) send_read(3'(i), 1'b0);
    end
    settle();

    // Reset in each hclk cycle of a transfer, for each channel
    for (int which = 0; which < 3; which++) begin
      for (int channel = 0; channel < 3; channel++) begin
        for (int delay = 0; delay < 14; delay++) begin
          fork
            begin
              if (channel == 2) send_read(3'(delay), 1'b1);
              else send_write(channel == 1);
            end
            begin
              @(posedge hclk);
              repeat (delay) @(posedge hclk);
              #($urandom_range(0, 2499) * 1ps);
              pulse_reset(which);
            end
          join
          // an access right after the reset ends
          if (channel == 2) send_read(3'(delay + 1), 1'b0);
          else send_write(channel == 0);
          settle();
        end
      end
      $display("resets of %s side done", names[which]);
    end

    settle();
    foreach (sent[i]) begin
      if (arrived[i] > 1 || (!touched[i] && arrived[i] != 1)) begin
        $error("transfer %0d arrived %0d times, touched by a reset: %0d", i, arrived[i], touched[i]);
        errors++;
      end
    end
    if (clk_resets_changed == 0 || hclk_resets_changed == 0) begin
      $error("reset edges not checked");
      errors++;
    end
    $display("tb_cdc: %0d writes, %0d delivered, %0d reads, %0d reset changes checked, %0d errors",
             sent.size(), delivered, reads, clk_resets_changed + hclk_resets_changed, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
