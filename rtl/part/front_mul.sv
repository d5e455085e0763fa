// Two-stage signed multiplier, split in three on the B operand.
module front_mul #(
  parameter int AW = 18,
  parameter int BW = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [AW-1:0]     a,
  input  logic signed [BW-1:0]     b,
  output logic signed [AW+BW-1:0]  p
);

  localparam int LW = BW / 3;       // low third of B, unsigned
  localparam int MW = BW / 3;       // middle third of B, unsigned
  localparam int HW = BW - LW - MW; // high part of B, signed

  logic signed [AW+HW-1:0] part_high;
  logic signed [AW+MW:0]   part_mid;
  logic signed [AW+LW:0]   part_low;

  // PARTIAL PRODUCTS
  // Three short products keep each carry chain within the cycle at the slow
  // corner; two halves left a 12-adder ripple chain in the mixer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_high <= '0;
      part_mid <= '0;
      part_low <= '0;
    end else begin
      part_high <= a * $signed(b[BW-1:LW+MW]);
      part_mid <= a * $signed({1'b0, b[LW+MW-1:LW]});
      part_low <= a * $signed({1'b0, b[LW-1:0]});
    end
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= ((AW+BW)'(part_high) <<< (LW + MW)) + ((AW+BW)'(part_mid) <<< LW) + (AW+BW)'(part_low);
    end
  end

endmodule
