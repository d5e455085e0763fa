module tb_result_checker #(
  parameter int DEPTH = 1 << 17,
  parameter int BLOCKS = 4096,
  parameter int PEER_DEPTH = 1 << 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  longint      cycle,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  input  logic        res_ready
);

  // EXPECTED BLOCKS
  logic [64:0] lines [DEPTH];
  int line_count;
  int block_count;
  int block_start [BLOCKS];
  int block_length [BLOCKS];
  int block_order [BLOCKS];                   // position among the blocks of its partition and antenna
  int key_block [1 << 17];
  int order_total [8][4];

  // PROGRESS OF THE CURRENT PASS
  logic block_seen [BLOCKS];
  longint block_done_cycle [BLOCKS];
  int next_order [8][4];
  int required;
  int required_seen;
  int received;
  int cut_blocks;
  int errors;
  int held_cycles;
  int longest_hold;
  int hold_length;

  // BLOCKS OUTSIDE THE CASE
  // Once peers is set, a block that the case does not hold must equal, but for
  // its partition field, the other partitions' block of the same antenna,
  // occasion and repetition. The bench sets it only where every partition
  // sees the same stream and settings.
  logic        peers;
  int          peer_received;
  int          peer_start [1 << 14];          // by {antenna, occasion, repetition}
  int          peer_length [1 << 14];
  logic [7:0]  peer_parts [1 << 14];
  logic [63:0] peer_lines [PEER_DEPTH];
  int          peer_used;
  int          part_received [8];

  // WORD ASSEMBLY
  logic [63:0] current [512];
  int current_length;
  int reset_edges;
  logic held_valid;
  logic held_last;
  logic [63:0] held_data;

  initial begin
    line_count = 0;
    block_count = 0;
    required = 0;
    required_seen = 0;
    received = 0;
    cut_blocks = 0;
    errors = 0;
    held_cycles = 0;
    longest_hold = 0;
    hold_length = 0;
    current_length = 0;
    reset_edges = 0;
    held_valid = 1'b0;
    held_last = 1'b0;
    held_data = '0;
    for (int i = 0; i < (1 << 17); i++) begin
      key_block[i] = -1;
    end
    peers = 1'b0;
    peer_received = 0;
    peer_used = 0;
    for (int g = 0; g < (1 << 14); g++) begin
      peer_start[g] = -1;
      peer_length[g] = 0;
      peer_parts[g] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      part_received[p] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 4; a++) begin
        order_total[p][a] = 0;
        next_order[p][a] = 0;
      end
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: results %s at %0t", text, $realtime);
    end
  endfunction

  function automatic logic [16:0] header_key(input logic [63:0] header);
    return {header[58:56], header[55:54], header[53:46], header[45:42]};
  endfunction

  function automatic string header_text(input logic [63:0] header);
    return $sformatf("partition %0d antenna %0d occasion %0d repetition %0d",
                     header[58:56], header[55:54], header[53:46], header[45:42]);
  endfunction

  // LOADING
  task automatic load(input string directory, input int count);
    int i;
    int part;
    int antenna;
    logic [16:0] key;

    if (count > DEPTH) begin
      fail($sformatf("expect.hex holds %0d words, more than %0d", count, DEPTH));
      count = DEPTH;
    end
    $readmemh($sformatf("%s/expect.hex", directory), lines);
    line_count = count;

    i = 0;
    while (i < line_count && block_count < BLOCKS) begin
      block_start[block_count] = i;
      while (i < line_count && !lines[i][64]) begin
        i++;
      end
      block_length[block_count] = i - block_start[block_count] + 1;
      i++;
      key = header_key(lines[block_start[block_count]][63:0]);
      part = int'(key[16:14]);
      antenna = int'(key[13:12]);
      if (key_block[key] >= 0) begin
        fail($sformatf("expect.hex repeats %s", header_text(lines[block_start[block_count]][63:0])));
      end
      key_block[key] = block_count;
      block_order[block_count] = order_total[part][antenna];
      order_total[part][antenna]++;
      block_count++;
    end
    restart();
  endtask

  // Every block of the case must arrive in each pass.
  task automatic restart();
    required = block_count;
    required_seen = 0;
    received = 0;
    current_length = 0;
    for (int b = 0; b < block_count; b++) begin
      block_seen[b] = 1'b0;
      block_done_cycle[b] = -1;
    end
    for (int p = 0; p < 8; p++) begin
      part_received[p] = 0;
      for (int a = 0; a < 4; a++) begin
        next_order[p][a] = 0;
      end
    end
  endtask

  // Requires only the blocks of the first repetitions of each occasion, from
  // the partitions in the mask.
  task automatic require_only(input int repetitions, input logic [7:0] partitions);
    logic [63:0] header;
    required = 0;
    for (int b = 0; b < block_count; b++) begin
      header = lines[block_start[b]][63:0];
      if (int'(header[45:42]) < repetitions && partitions[header[58:56]]) begin
        required++;
      end
    end
  endtask

  // PEER CHECK
  function automatic void check_peer(input logic [13:0] group, input int part);
    logic [63:0] word;
    int first_bad;

    if (peer_parts[group][part]) begin
      fail($sformatf("block received twice, %s", header_text(current[0])));
      return;
    end
    peer_parts[group][part] = 1'b1;
    peer_received++;

    if (peer_start[group] < 0) begin
      if (peer_used + current_length > PEER_DEPTH) begin
        fail("no room left for the blocks outside the case");
        return;
      end
      peer_start[group] = peer_used;
      peer_length[group] = current_length;
      for (int j = 0; j < current_length; j++) begin
        word = current[j];
        if (j == 0) begin
          word[58:56] = 3'd0;
        end
        peer_lines[peer_used + j] = word;
      end
      peer_used += current_length;
      return;
    end

    first_bad = -1;
    for (int j = 0; j < current_length && j < peer_length[group]; j++) begin
      word = current[j];
      if (j == 0) begin
        word[58:56] = 3'd0;
      end
      if (word !== peer_lines[peer_start[group] + j] && first_bad < 0) begin
        first_bad = j;
      end
    end
    if (current_length != peer_length[group]) begin
      fail($sformatf("%s has %0d words, another partition's block %0d", header_text(current[0]),
                     current_length, peer_length[group]));
    end else if (first_bad >= 0) begin
      fail($sformatf("%s differs from another partition's block at word %0d: 0x%016h against 0x%016h",
                     header_text(current[0]), first_bad, current[first_bad],
                     peer_lines[peer_start[group] + first_bad]));
    end
  endfunction

  // Every block outside the case must have come from all eight partitions.
  function automatic void check_peers_complete(input int expected);
    if (peer_received != expected) begin
      fail($sformatf("%0d blocks outside the case arrived, expected %0d", peer_received, expected));
    end
    for (int g = 0; g < (1 << 14); g++) begin
      if (peer_start[g] >= 0 && peer_parts[g] != 8'hFF) begin
        fail($sformatf("antenna %0d occasion %0d repetition %0d came only from partitions %08b", g[13:12],
                       g[11:4], g[3:0], peer_parts[g]));
      end
    end
  endfunction

  function automatic logic all_partitions_reached(input int blocks);
    for (int p = 0; p < 8; p++) begin
      if (part_received[p] < blocks) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // BLOCK CHECK
  function automatic void check_block();
    logic [63:0] header;
    logic [16:0] key;
    int points;
    int part;
    int antenna;
    int b;
    int first_bad;

    header = current[0];
    key = header_key(header);
    part = int'(key[16:14]);
    antenna = int'(key[13:12]);
    points = int'(header[35:24]);
    received++;

    if (header[63:60] != 4'hA || header[59] || header[15:0] != 16'h0) begin
      fail($sformatf("header 0x%016h has a bad mark or nonzero spare bits", header));
    end
    if (points != 839 && points != 139) begin
      fail($sformatf("header 0x%016h gives N = %0d", header, points));
    end else if (current_length != 1 + (points + 1) / 2) begin
      fail($sformatf("%s has %0d words, expected %0d", header_text(header), current_length,
                     1 + (points + 1) / 2));
    end else if (current[current_length - 1][63:32] != 32'h0) begin
      fail($sformatf("%s has a nonzero bin after bin N-1", header_text(header)));
    end

    part_received[part]++;
    b = key_block[key];
    if (b < 0 && peers) begin
      check_peer(key[13:0], part);
      return;
    end
    if (b < 0) begin
      fail($sformatf("unexpected block, %s", header_text(header)));
      return;
    end
    if (block_seen[b]) begin
      fail($sformatf("block received twice, %s", header_text(header)));
      return;
    end
    if (block_order[b] != next_order[part][antenna]) begin
      fail($sformatf("%s arrived as block %0d of its antenna, expected block %0d", header_text(header),
                     block_order[b], next_order[part][antenna]));
    end
    next_order[part][antenna] = block_order[b] + 1;
    block_seen[b] = 1'b1;
    block_done_cycle[b] = cycle;
    required_seen++;

    first_bad = -1;
    for (int j = 0; j < current_length && j < block_length[b]; j++) begin
      if (current[j] !== lines[block_start[b] + j][63:0] && first_bad < 0) begin
        first_bad = j;
      end
    end
    if (current_length != block_length[b]) begin
      fail($sformatf("%s has %0d words, the model gives %0d", header_text(header), current_length,
                     block_length[b]));
    end else if (first_bad >= 0) begin
      fail($sformatf("%s differs from the model at word %0d: 0x%016h, expected 0x%016h", header_text(header),
                     first_bad, current[first_bad], lines[block_start[b] + first_bad][63:0]));
    end
  endfunction

  // RESULT STREAM
  always @(posedge clk) begin
    if (!rst_n) begin
      if (current_length > 0) begin
        cut_blocks++;
      end
      current_length = 0;
      if (armed && reset_edges > 1 && res_valid !== 1'b0) begin
        fail("res_valid not low during a core reset");
      end
      if (reset_edges < 1000) begin
        reset_edges++;
      end
      held_valid = 1'b0;
    end else begin
      reset_edges = 0;
      if (armed) begin
        if ($isunknown(res_valid)) begin
          fail("res_valid unknown");
        end

        // held word
        if (held_valid && (res_valid !== 1'b1 || res_last !== held_last || res_data !== held_data)) begin
          fail($sformatf("word 0x%016h changed or withdrawn while res_ready was low", held_data));
        end

        // transfer
        if (res_valid === 1'b1 && res_ready) begin
          if ($isunknown({res_last, res_data})) begin
            fail("res_last or res_data unknown in a transfer");
          end
          if (current_length < 512) begin
            current[current_length] = res_data;
            current_length++;
          end
          if (res_last) begin
            check_block();
            current_length = 0;
          end else if (current_length >= 512) begin
            fail("block runs past 512 words without res_last");
            current_length = 0;
          end
        end

        held_valid = res_valid === 1'b1 && !res_ready;
        if (held_valid) begin
          held_cycles++;
          hold_length++;
          if (hold_length > longest_hold) begin
            longest_hold = hold_length;
          end
        end else begin
          hold_length = 0;
        end
        held_last = res_last;
        held_data = res_data;
      end
    end
  end

endmodule
