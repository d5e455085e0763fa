// Spine registers for the configuration bus and the partitions' status flags.
module top_cfg_spine (
  input  logic             clk,
  input  logic             rst_centre_n,
  input  logic [3:0]       rst_pair_n,
  input  logic             in_valid,
  input  logic [7:0]       in_addr,
  input  logic [31:0]      in_data,
  output logic             centre_valid,     // tap for the sequencer
  output logic [7:0]       centre_addr,
  output logic [31:0]      centre_data,
  output logic [3:0]       pair_valid,
  output logic [3:0][7:0]  pair_addr,
  output logic [3:0][31:0] pair_data,
  input  logic [7:0][7:0]  part_flags,
  output logic [7:0][7:0]  flags,
  output logic             any_flag
);

  logic [7:0][7:0] pair_flags;

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      centre_valid <= 1'b0;
      centre_addr <= '0;
      centre_data <= '0;
    end else begin
      centre_valid <= in_valid;
      centre_addr <= in_addr;
      centre_data <= in_data;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_pair_n[p]) begin
        pair_valid[p] <= 1'b0;
        pair_addr[p] <= '0;
        pair_data[p] <= '0;
        pair_flags[2 * p] <= '0;
        pair_flags[2 * p + 1] <= '0;
      end else begin
        pair_valid[p] <= centre_valid;
        pair_addr[p] <= centre_addr;
        pair_data[p] <= centre_data;
        pair_flags[2 * p] <= part_flags[2 * p];
        pair_flags[2 * p + 1] <= part_flags[2 * p + 1];
      end
    end
  end

  // STATUS FLAGS
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      flags <= '0;
      any_flag <= 1'b0;
    end else begin
      flags <= pair_flags;
      any_flag <= |pair_flags;
    end
  end

endmodule
