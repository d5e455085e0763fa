// Reset synchronizers for the core and AHB clock domains.
module rst_sync (
  input  logic clk,
  input  logic rst_n,             // pin, asynchronous
  input  logic hclk,
  input  logic hresetn,           // pin, asynchronous
  input  logic test_mode,
  output logic core_rst_n,        // core reset in clk
  output logic ahb_rst_n,         // AHB reset in hclk
  output logic ahb_rst_n_core,    // AHB reset seen in clk
  output logic core_rst_n_ahb     // core reset seen in hclk
);

  logic [1:0] core_stage;
  logic [1:0] ahb_stage;
  logic [1:0] ahb_core_stage;
  logic [1:0] core_ahb_stage;
  logic       core_last;
  logic       ahb_last;
  logic       ahb_core_last;
  logic       core_ahb_last;

  // CORE RESET IN CLK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stage <= 2'b00;
    end else begin
      core_stage <= {core_stage[0], 1'b1};
    end
  end

  // AHB RESET IN HCLK
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_stage <= 2'b00;
    end else begin
      ahb_stage <= {ahb_stage[0], 1'b1};
    end
  end

  // AHB RESET IN CLK
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_core_stage <= 2'b00;
    end else begin
      ahb_core_stage <= {ahb_core_stage[0], 1'b1};
    end
  end

  // CORE RESET IN HCLK
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_ahb_stage <= 2'b00;
    end else begin
      core_ahb_stage <= {core_ahb_stage[0], 1'b1};
    end
  end

  // LAST STAGES
  // Each synchronizer ends in a register without clear, so that the reset
  // which every other register sees is asserted as well as released by an
  // edge of its own clock, on a timed path.
  always_ff @(posedge clk) begin
    core_last <= core_stage[1];
    ahb_core_last <= ahb_core_stage[1];
  end

  always_ff @(posedge hclk) begin
    ahb_last <= ahb_stage[1];
    core_ahb_last <= core_ahb_stage[1];
  end

  // In test mode the pins drive the resets directly, so scan controls them.
  assign core_rst_n = test_mode ? rst_n : core_last;
  assign ahb_rst_n = test_mode ? hresetn : ahb_last;
  assign ahb_rst_n_core = test_mode ? hresetn : ahb_core_last;
  assign core_rst_n_ahb = test_mode ? rst_n : core_ahb_last;

endmodule
