// Result collection from the eight partitions into one block stream.
module res_collect (
  input  logic            clk,
  input  logic            rst_north_n,
  input  logic            rst_centre_n,
  input  logic [3:0]      rst_pair_n,
  input  logic            test_mode,
  input  logic [7:0]      part_valid,
  input  logic [7:0]      part_last,
  input  logic [7:0][63:0] part_data,
  output logic [7:0]      part_credit,
  output logic            res_valid,
  output logic            res_last,
  output logic [63:0]     res_data,
  input  logic            res_ready
);

  logic [7:0]       buffer_valid;
  logic [7:0][64:0] buffer_data;
  logic [7:0]       buffer_ready;
  logic [7:0]       pair_valid;
  logic [7:0][64:0] pair_data;
  logic [7:0]       pair_ready;
  logic [7:0]       head_valid;
  logic [7:0][64:0] head_data;
  logic [7:0]       head_ready;

  // BUFFERS AND SPINE SLICES
  for (genvar p = 0; p < 8; p++) begin : g_part
    top_res_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_pair_n[p / 2]),
      .test_mode(test_mode),
      .in_valid(part_valid[p]),
      .in_data({part_last[p], part_data[p]}),
      .out_valid(buffer_valid[p]),
      .out_data(buffer_data[p]),
      .out_ready(buffer_ready[p]),
      .credit(part_credit[p])
    );

    top_res_slice u_pair_slice (
      .clk(clk),
      .rst_n(rst_pair_n[p / 2]),
      .test_mode(test_mode),
      .in_valid(buffer_valid[p]),
      .in_data(buffer_data[p]),
      .in_ready(buffer_ready[p]),
      .out_valid(pair_valid[p]),
      .out_data(pair_data[p]),
      .out_ready(pair_ready[p])
    );

    top_res_slice u_centre_slice (
      .clk(clk),
      .rst_n(rst_centre_n),
      .test_mode(test_mode),
      .in_valid(pair_valid[p]),
      .in_data(pair_data[p]),
      .in_ready(pair_ready[p]),
      .out_valid(head_valid[p]),
      .out_data(head_data[p]),
      .out_ready(head_ready[p])
    );
  end

  // ROUND ROBIN BY BLOCK
  // The next partition is picked a cycle ahead, in round-robin order after
  // the one that sends now or sent last, and registered. A block is started
  // only if the picked head is still valid, because the head of the partition
  // that has just sent its last word may have emptied.
  logic        locked;
  logic [2:0]  current;
  logic [2:0]  last_sent;
  logic [2:0]  base;
  logic [7:0]  after_base;      // partitions after base in the round-robin order
  logic [7:0]  first_pass;
  logic        found;
  logic [2:0]  next;
  logic        pick_valid;
  logic [2:0]  pick;
  logic        start;
  logic        merge_valid;
  logic [64:0] merge_data;
  logic        merge_ready;

  assign base = locked ? current : last_sent;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      after_base[p] = (3'(p) > base);
    end
  end

  assign first_pass = head_valid & after_base;

  always_comb begin
    found = (head_valid != 8'd0);
    next = '0;
    for (int p = 7; p >= 0; p--) begin
      if (head_valid[p]) begin
        next = 3'(p);
      end
    end
    for (int p = 7; p >= 0; p--) begin
      if (first_pass[p]) begin
        next = 3'(p);
      end
    end
  end

  assign start = !locked && pick_valid && head_valid[pick];
  assign merge_valid = locked && head_valid[current];
  assign merge_data = head_data[current];

  always_comb begin
    head_ready = '0;
    head_ready[current] = locked && merge_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
      locked <= 1'b0;
      current <= '0;
      last_sent <= 3'd7;
    end else begin
      pick_valid <= found;
      pick <= next;
      if (start) begin
        locked <= 1'b1;
        current <= pick;
      end else if (merge_valid && merge_ready && merge_data[64]) begin
        locked <= 1'b0;
        last_sent <= current;
      end
    end
  end

  // NORTH SKID BUFFER
  logic [64:0] out_word;

  top_res_slice u_north_slice (
    .clk(clk),
    .rst_n(rst_north_n),
    .test_mode(test_mode),
    .in_valid(merge_valid),
    .in_data(merge_data),
    .in_ready(merge_ready),
    .out_valid(res_valid),
    .out_data(out_word),
    .out_ready(res_ready)
  );

  assign res_last = out_word[64];
  assign res_data = out_word[63:0];

endmodule
