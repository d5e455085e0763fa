// Result collection bench: eight bench partitions, random framer ready.
`timescale 1ns / 1ps
module tb_res;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic res_ready;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic [7:0] part_valid;
  logic [7:0] part_last;
  logic [7:0][63:0] part_data;
  logic [7:0] part_credit;
  logic [7:0][7:0] unused_flags;
  logic [7:0][7:0] unused_scan;

  always #0.4521ns clk = !clk;

  // The clock gates are held open with +test_mode.
  logic test_mode = 1'b0;

  initial test_mode = $test$plusargs("test_mode");

  res_collect dut (
    .clk(clk),
    .rst_north_n(rst_n),
    .rst_centre_n(rst_n),
    .rst_pair_n({4{rst_n}}),
    .test_mode(test_mode),
    .part_valid(part_valid),
    .part_last(part_last),
    .part_data(part_data),
    .part_credit(part_credit),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  for (genvar p = 0; p < 8; p++) begin : g_part
    prach_part u_part (
      .clk(clk), .rst_n(rst_n), .part_id(3'(p)),
      .smp_valid(1'b0), .smp_data('0),
      .bc_valid(1'b0), .bc_cmd('0), .bc_word0('0), .bc_word1('0),
      .cfg_valid(1'b0), .cfg_addr('0), .cfg_data('0),
      .sts_flags(unused_flags[p]),
      .res_valid(part_valid[p]), .res_last(part_last[p]), .res_data(part_data[p]),
      .res_credit(part_credit[p]),
      .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(unused_scan[p])
    );
  end

  // READY PATTERN
  int unsigned ready_rate;
  int unsigned seed;
  int unsigned rnd;

  initial begin
    if (!$value$plusargs("ready_rate=%d", ready_rate)) ready_rate = 70;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rnd = seed;
  end

  always @(negedge clk) begin
    rnd = rnd * 1664525 + 1013904223;
    res_ready <= ((rnd >> 8) % 100) < ready_rate;
  end

  // OUTPUT CHECK
  // Blocks must arrive whole, in each partition's own order, with every word
  // once, and the output must hold still while stalled.
  int errors = 0;
  int blocks = 0;
  int words = 0;
  logic [7:0] next_block [8];
  logic in_block = 1'b0;
  logic [2:0] cur_part;
  logic [7:0] cur_block;
  int cur_len;
  int cur_index;
  logic held_valid = 1'b0;
  logic [64:0] held_word;

  initial for (int p = 0; p < 8; p++) next_block[p] = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!res_valid || {res_last, res_data} != held_word)) begin
        $error("output changed while stalled");
        errors++;
      end
      held_valid <= res_valid && !res_ready;
      held_word <= {res_last, res_data};
      if (res_valid && res_ready) begin
        words++;
        if (!in_block) begin
          if (res_data[63:60] != 4'hA) begin
            $error("expected a header, got %h", res_data);
            errors++;
          end
          cur_part = res_data[58:56];
          cur_block = res_data[53:46];
          cur_len = int'(res_data[35:24]) / 2;
          cur_index = 0;
          if (cur_block != next_block[cur_part]) begin
            $error("partition %0d: block %0d, expected %0d", cur_part, cur_block, next_block[cur_part]);
            errors++;
          end
          next_block[cur_part] = cur_block + 8'd1;
          in_block = 1'b1;
          if (res_last) begin
            $error("header marked last");
            errors++;
          end
        end else begin
          if (res_data != {cur_part, cur_block, 21'(cur_index), 32'hC0DE0000 | 32'(cur_len)}) begin
            $error("partition %0d block %0d word %0d: got %h", cur_part, cur_block, cur_index, res_data);
            errors++;
          end
          cur_index++;
          if (res_last != (cur_index == cur_len)) begin
            $error("last flag wrong at word %0d of %0d", cur_index, cur_len);
            errors++;
          end
          if (res_last) begin
            in_block = 1'b0;
            blocks++;
          end
        end
      end
    end
  end

  // FAIRNESS
  // From the cycle a partition's block waits at the arbiter until it is
  // chosen, no other partition may be chosen twice.
  int grants_since [8][8];
  logic [7:0] waiting = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        if (dut.head_valid[p] && !waiting[p]) begin
          waiting[p] = 1'b1;
          for (int q = 0; q < 8; q++) grants_since[p][q] = 0;
        end
      end
      if (dut.start) begin
        for (int p = 0; p < 8; p++) begin
          if (waiting[p] && p != int'(dut.pick)) begin
            grants_since[p][dut.pick]++;
            if (grants_since[p][dut.pick] > 1) begin
              $error("partition %0d waited while %0d was chosen twice", p, dut.pick);
              errors++;
            end
          end
        end
        waiting[dut.pick] = 1'b0;
      end
    end
  end

  // CLOCK GATES
  // Partition 0's buffer and the north slice stop their data clocks when no
  // word comes in. In test mode every gate stays open.
  longint stopped = 0;

  always @(posedge clk) begin
    #0.1ns;
    if (rst_n && (!dut.g_part[0].u_buffer.gclk || !dut.u_north_slice.gclk)) stopped++;
  end

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    repeat (70) @(posedge clk);
    rst_n = 1'b1;
    repeat (cycles) @(posedge clk);
    if (test_mode ? (stopped != 0) : (stopped == 0)) begin
      $error("data clocks stopped for %0d cycles, test mode %0d", stopped, test_mode);
      errors++;
    end
    $display("tb_res: %0d blocks, %0d words, %0d errors", blocks, words, errors);
    if (blocks < 100 || errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
