// Sample stream registers from the south edge up the spine to the partitions.
module smp_pipe (
  input  logic                          clk,
  input  logic                          rst_south_n,
  input  logic                          rst_centre_n,
  input  logic [3:0]                    rst_pair_n,
  input  logic [7:0]                    in_valid,
  input  logic [7:0][prach_pkg::SMP_W-1:0] in_data,
  output logic [7:0]                    out_valid,
  output logic [7:0][prach_pkg::SMP_W-1:0] out_data,
  output logic                          tap_valid,     // stream 0 after the centre stage
  output logic [prach_pkg::SMP_W-1:0]   tap_data
);

  import prach_pkg::*;

  logic [7:0]            edge_valid;
  logic [7:0][SMP_W-1:0] edge_data;
  logic [7:0]            centre_valid;
  logic [7:0][SMP_W-1:0] centre_data;
  logic [7:0]            pair_valid;
  logic [7:0][SMP_W-1:0] pair_data;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_south_n) begin
      edge_valid <= '0;
      edge_data <= '0;
    end else begin
      edge_valid <= in_valid;
      edge_data <= in_data;
    end
  end

  // CENTRE STAGE
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      centre_valid <= '0;
      centre_data <= '0;
    end else begin
      centre_valid <= edge_valid;
      centre_data <= edge_data;
    end
  end

  // PAIR STAGES
  // Streams 2k and 2k + 1 feed pair k.
  for (genvar s = 0; s < 8; s++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!rst_pair_n[s / 2]) begin
        pair_valid[s] <= 1'b0;
        pair_data[s] <= '0;
      end else begin
        pair_valid[s] <= centre_valid[s];
        pair_data[s] <= centre_data[s];
      end
    end
  end

  assign out_valid = pair_valid;
  assign out_data = pair_data;
  assign tap_valid = centre_valid[0];
  assign tap_data = centre_data[0];

endmodule
