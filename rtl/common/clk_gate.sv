// Integrated clock gate with test enable, held open during reset.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_active,  // synchronized reset of this clock's domain
  input  logic test_en,
  output logic gclk
);

  logic open;

  assign open = enable | rst_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
