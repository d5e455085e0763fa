// Sample stream registers from the south edge up the spine to the partitions.
module smp_pipe (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [7:0]                    in_valid,
  input  logic [7:0][prach_pkg::SMP_W-1:0] in_data,
  output logic [7:0]                    out_valid,
  output logic [7:0][prach_pkg::SMP_W-1:0] out_data,
  output logic                          tap_valid,     // stream 0 after the input register
  output logic [prach_pkg::SMP_W-1:0]   tap_data
);

  import prach_pkg::*;

  logic [7:0]            edge_valid;
  logic [7:0][SMP_W-1:0] edge_data;
  logic [7:0]            centre_valid;
  logic [7:0][SMP_W-1:0] centre_data;
  logic [7:0]            pair_valid;
  logic [7:0][SMP_W-1:0] pair_data;

  // INPUT, CENTRE AND PAIR STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= '0;
      edge_data <= '0;
      centre_valid <= '0;
      centre_data <= '0;
      pair_valid <= '0;
      pair_data <= '0;
    end else begin
      edge_valid <= in_valid;
      edge_data <= in_data;
      centre_valid <= edge_valid;
      centre_data <= edge_data;
      pair_valid <= centre_valid;
      pair_data <= centre_data;
    end
  end

  assign out_valid = pair_valid;
  assign out_data = pair_data;
  assign tap_valid = edge_valid[0];
  assign tap_data = edge_data[0];

endmodule
