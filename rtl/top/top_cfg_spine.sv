// Spine registers for the configuration bus and the partitions' status flags.
module top_cfg_spine (
  input  logic             clk,
  input  logic             rst_n,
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
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_addr <= '0;
      centre_data <= '0;
      pair_valid <= '0;
      pair_addr <= '0;
      pair_data <= '0;
    end else begin
      centre_valid <= in_valid;
      centre_addr <= in_addr;
      centre_data <= in_data;
      for (int p = 0; p < 4; p++) begin
        pair_valid[p] <= centre_valid;
        pair_addr[p] <= centre_addr;
        pair_data[p] <= centre_data;
      end
    end
  end

  // STATUS FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_flags <= '0;
      flags <= '0;
      any_flag <= 1'b0;
    end else begin
      pair_flags <= part_flags;
      flags <= pair_flags;
      any_flag <= |pair_flags;
    end
  end

endmodule
