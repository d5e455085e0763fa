// Scan shift driver and checker: a flush and a random pattern through every chain at once.
`timescale 1ns / 1ps
module scan_shifter #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 2.5ns;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int seed = 1;

  // PATTERNS
  // Bits 0 to 2 * longest - 1 are the flush (a run of zeros, then ones), the
  // next 2 * longest are random. Bit n goes in before clock edge n.
  bit pattern [CHAINS][$];

  function automatic string phase_of(input int n);
    return (n < 2 * longest) ? "flush" : "random";
  endfunction

  int checked [CHAINS][2];
  int wrong [CHAINS][2];
  string first_wrong [CHAINS];

  initial begin
    int edges;
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("scan_shifter: no length or polarity for chain %0d", k);
        $fatal(1);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      first_wrong[k] = "";
    end
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < 2 * longest; n++) pattern[k].push_back(n >= longest);
      for (int n = 0; n < 2 * longest; n++) pattern[k].push_back(1'($urandom));
    end

    // SHIFT
    // Inputs change on the falling edge. After rising edge n, scan_out of a
    // chain of length L shows bit n - L + 1, inverted where the chain inverts.
    edges = 4 * longest + longest;
    for (int n = 0; n < edges; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (n < pattern[k].size()) ? pattern[k][n] : 1'b0;
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        logic expected;
        source = n - length[k] + 1;
        if (source < 0 || source >= pattern[k].size()) continue;
        expected = pattern[k][source] ^ invert[k];
        checked[k][source >= 2 * longest]++;
        if (scan_out[k] !== expected) begin
          wrong[k][source >= 2 * longest]++;
          if (first_wrong[k] == "") begin
            first_wrong[k] = $sformatf("%s bit %0d: %b, expected %b", phase_of(source), source, scan_out[k], expected);
          end
        end
      end
    end

    // RESULTS
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d flush: %0d bits checked, %0d wrong", k, checked[k][0], wrong[k][0]);
      $display("chain %0d random: %0d bits checked, %0d wrong", k, checked[k][1], wrong[k][1]);
      if (first_wrong[k] != "") $display("chain %0d first wrong %s", k, first_wrong[k]);
    end
    $display("scan_shifter: done");
    $finish;
  end

endmodule
