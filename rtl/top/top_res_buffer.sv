// Four-word result buffer at one partition, returning a credit per word sent on.
module top_res_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [64:0] in_data,      // {last, data}
  output logic        out_valid,
  output logic [64:0] out_data,
  input  logic        out_ready,
  output logic        credit
);

  logic [3:0][64:0] words;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic             pop;

  assign out_valid = (count != 3'd0);
  assign out_data = words[read_ptr];
  assign pop = out_valid && out_ready;

  // The partition sends only against credits, so the buffer never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      credit <= pop;
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'b00, in_valid} - {2'b00, pop};
    end
  end

  // WORDS ON A GATED CLOCK
  logic gclk;

  clk_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .rst_active(!rst_n),
    .test_en(test_mode),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      words <= '0;
    end else if (in_valid) begin
      words[write_ptr] <= in_data;
    end
  end

endmodule
