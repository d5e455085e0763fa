// Result collection from the eight partitions into one block stream.
module res_collect (
  input  logic            clk,
  input  logic            rst_n,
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
      .rst_n(rst_n),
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
      .rst_n(rst_n),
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
      .rst_n(rst_n),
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
  logic       locked;
  logic [2:0] current;
  logic [2:0] last_sent;
  logic       found;
  logic [2:0] next;
  logic       merge_valid;
  logic [64:0] merge_data;
  logic       merge_ready;

  always_comb begin
    found = 1'b0;
    next = last_sent;
    for (int step = 1; step <= 8; step++) begin
      if (!found && head_valid[3'(last_sent + 3'(step))]) begin
        found = 1'b1;
        next = 3'(last_sent + 3'(step));
      end
    end
  end

  assign merge_valid = locked && head_valid[current];
  assign merge_data = head_data[current];

  always_comb begin
    head_ready = '0;
    head_ready[current] = locked && merge_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current <= '0;
      last_sent <= 3'd7;
    end else begin
      if (!locked) begin
        if (found) begin
          locked <= 1'b1;
          current <= next;
        end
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
    .rst_n(rst_n),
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
