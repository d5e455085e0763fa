module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        armed,       // checks start once the first reset has acted
  output logic        hsel,
  output logic [15:0] haddr,
  output logic        hwrite,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,   // the slave's own, which hready carries only in its data phase
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STALL_LIMIT = 400;  // hclk cycles a single transfer may wait
  localparam real SKEW = 0.1;

  int errors;
  int transfers;
  int reset_edges;                   // edges since hresetn was last low

  // MONITOR STATE
  logic data_phase;
  logic last_hresp;
  logic last_hready;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    hwrite = 1'b0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
    errors = 0;
    transfers = 0;
    reset_edges = 0;
    data_phase = 1'b0;
    last_hresp = 1'b0;
    last_hready = 1'b1;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: ahb %s at %0t", text, $realtime);
    end
  endfunction

  logic trace;

  initial begin
    trace = $test$plusargs("trace_ahb");
  end

  always @(posedge hclk) begin
    if (trace) begin
      $display("%0t ahb rst %b sel %b trans %0d write %b addr %04h size %0d wdata %08h | ready %b resp %b rdata %08h",
               $realtime, hresetn, hsel, htrans, hwrite, haddr, hsize, hwdata, hready, hresp, hrdata);
    end
  end

  // PROTOCOL CHECKS
  // A transfer is in its data phase from the edge that accepted its address
  // until an edge with hready high. ERROR takes exactly two cycles.
  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges = 0;
      data_phase = 1'b0;
      last_hresp = 1'b0;
      last_hready = 1'b1;
    end else begin
      if (reset_edges < 1000) begin
        reset_edges++;
      end
      if (armed && reset_edges > 3) begin
        if ($isunknown({hreadyout, hresp})) begin
          fail("hreadyout or hresp unknown");
        end
        if (hresp && !data_phase) begin
          fail("hresp high outside a data phase");
        end
        if (hresp && hready && !(last_hresp && !last_hready)) begin
          fail("ERROR response without its first cycle");
        end
        if (last_hresp && !last_hready && !(hresp && hready)) begin
          fail("ERROR response not completed in its second cycle");
        end
        if (!hresp && !hreadyout && !data_phase && reset_edges > 6) begin
          fail("hreadyout low with no transfer in its data phase");
        end
      end
      if (hready) begin
        data_phase = hsel && htrans[1];
      end
      last_hresp = hresp;
      last_hready = hready;
    end
  end

  // TRANSFER
  // Bus signals change SKEW after a rising edge, never on it, so that no
  // simulator can let the design see them a cycle early. Call at a time that
  // is not a rising hclk edge; every task here returns SKEW after one. A
  // transfer cut by an AHB reset returns with aborted set.
  task automatic transfer(input logic is_write, input logic [15:0] address, input logic [2:0] size,
                          input logic select, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic aborted);
    int waited;

    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    hsel = select;
    haddr = address;
    hwrite = is_write;
    htrans = 2'b10;
    hsize = size;

    // address phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        aborted = 1'b1;
      end
    end while (hready !== 1'b1 && !aborted && waited < STALL_LIMIT);
    #(SKEW);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = is_write ? wdata : 32'h0;
    if (aborted) begin
      return;
    end
    if (waited >= STALL_LIMIT) begin
      fail($sformatf("address phase to 0x%04h not accepted", address));
      return;
    end
    transfers++;

    // data phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        aborted = 1'b1;
      end
    end while (hready !== 1'b1 && !aborted && waited < STALL_LIMIT);
    rdata = hrdata;
    error = hresp;
    #(SKEW);
    if (aborted) begin
      return;
    end
    if (waited >= STALL_LIMIT) begin
      fail($sformatf("data phase of 0x%04h stalled", address));
      return;
    end
    if (!is_write && !error && $isunknown(rdata)) begin
      fail($sformatf("read of 0x%04h returned unknown bits", address));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    transfer(1'b1, address, 3'd2, 1'b1, data, rdata, error, aborted);
    if (error) begin
      fail($sformatf("write of 0x%04h got ERROR", address));
    end
    if (aborted) begin
      fail($sformatf("write of 0x%04h cut by reset", address));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    transfer(1'b0, address, 3'd2, 1'b1, 32'h0, data, error, aborted);
    if (error) begin
      fail($sformatf("read of 0x%04h got ERROR", address));
    end
    if (aborted) begin
      fail($sformatf("read of 0x%04h cut by reset", address));
    end
  endtask

  task automatic check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, expected, mask));
    end
  endtask

  task automatic expect_error(input logic is_write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    transfer(is_write, address, size, 1'b1, 32'hFFFF_FFFF, rdata, error, aborted);
    if (!error) begin
      fail($sformatf("%s of 0x%04h size %0d gave OKAY, expected ERROR",
                     is_write ? "write" : "read", address, size));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(SKEW);
  endtask

  task automatic go_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // Random bus activity, before the first reset only.
  task automatic scramble(input int cycles, input int unsigned start_state);
    int unsigned state;
    state = start_state | 32'h1;
    repeat (cycles) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      hsel = state[0];
      htrans = state[2:1];
      hwrite = state[3];
      hsize = state[6:4];
      haddr = {state[13:8], state[23:16], 2'b00};
      hwdata = state ^ 32'hA5A5_5A5A;
      @(posedge hclk);
      #(SKEW);
    end
    go_idle();
  endtask

  task automatic unselected_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    transfer(1'b1, address, 3'd2, 1'b0, data, rdata, error, aborted);
    if (error) begin
      fail($sformatf("write of 0x%04h with hsel low got ERROR", address));
    end
  endtask

endmodule
