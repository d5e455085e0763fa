// Two-entry register slice with a registered ready for the result stream.
module top_res_slice #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // The input side sees only the spare register's state, so ready is a flop
  // output. A word that arrives while the output stalls waits in the spare.
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= spare_valid || in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // DATA ON A GATED CLOCK
  // With no word coming in and none in the spare, the data registers only
  // hold or take a word that nobody marks valid, so their clock stops.
  logic gclk;

  clk_gate u_gate (
    .clk(clk),
    .enable(in_valid || spare_valid),
    .rst_active(!rst_n),
    .test_en(test_mode),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_data <= '0;
      spare_data <= '0;
    end else begin
      if (!out_valid || out_ready) begin
        out_data <= spare_valid ? spare_data : in_data;
      end else if (in_valid && !spare_valid) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
