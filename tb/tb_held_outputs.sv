module tb_held_outputs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        armed,
  input  logic        test_mode,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        hwrite,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  int errors;

  initial begin
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: held %s at %0t", text, $realtime);
    end
  endfunction

  // RESULT WORD WHILE NOT VALID
  // The word last taken stays on the port until the next one is presented,
  // and a core reset clears it. With test_mode high the clock gates are open
  // and the word may change, so it is taken afresh after test mode.
  logic [64:0] idle_word;
  logic        idle_known;

  initial begin
    idle_word = '0;
    idle_known = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_word = '0;
      idle_known = 1'b1;
    end else if (!armed || test_mode) begin
      idle_known = 1'b0;
    end else if (res_valid === 1'b1) begin
      if (res_ready) begin
        idle_word = {res_last, res_data};
        idle_known = 1'b1;
      end
    end else if (!idle_known) begin
      idle_word = {res_last, res_data};
      idle_known = 1'b1;
    end else if ({res_last, res_data} !== idle_word) begin
      fail($sformatf("result word changed to %b 0x%016h while res_valid was low, expected %b 0x%016h",
                     res_last, res_data, idle_word[64], idle_word[63:0]));
      idle_word = {res_last, res_data};
    end
  end

  // REGISTER VIEW
  // The value that a read of each register would return now, as far as the
  // bus shows it. STATUS follows the core and is not predicted.
  logic [1:0]  ctrl;
  logic [3:0]  format;
  logic [15:0] cp_len;
  logic [15:0] occ;
  logic [1:0]  table_sel;
  logic [11:0] table_index;
  logic [18:0] table_i;
  logic [23:0] nco [32];
  logic [7:0]  sts_answer;             // last partition status read
  logic [31:0] id_value;
  logic        id_known;

  task automatic clear_registers();
    ctrl = '0;
    format = '0;
    cp_len = '0;
    occ = '0;
    table_sel = '0;
    table_index = '0;
    table_i = '0;
    for (int i = 0; i < 32; i++) begin
      nco[i] = '0;
    end
    sts_answer = '0;
  endtask

  function automatic logic good_access(input logic [15:0] address, input logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00) begin
      return 1'b0;
    end
    case (address[15:8])
      8'h00: return address[7:0] inside {8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h20, 8'h24, 8'h28};
      8'h01: return !address[7];
      8'h02: return address[7:5] == 3'b000;
      default: return 1'b0;
    endcase
  endfunction

  // Gives 0 in known where the value cannot be predicted.
  function automatic logic [31:0] register_value(input logic [15:0] address, output logic known);
    known = 1'b1;
    case (address[15:8])
      8'h01: return {8'h0, nco[address[6:2]]};
      8'h02: return {24'h0, sts_answer};
      default: ;
    endcase
    case (address[7:0])
      8'h00: begin
        known = id_known;
        return id_value;
      end
      8'h04: return {30'h0, ctrl};
      8'h10: return {28'h0, format};
      8'h14: return {16'h0, cp_len};
      8'h18: return {16'h0, occ};
      8'h20: return {4'h0, table_index, 14'h0, table_sel};
      8'h24: return {13'h0, table_i};
      8'h08, 8'h28: return 32'h0;
      default: begin
        known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic apply_write(input logic [15:0] address, input logic [31:0] data);
    if (address[15:8] == 8'h01) begin
      nco[address[6:2]] = data[23:0];
    end else if (address[15:8] == 8'h00) begin
      case (address[7:0])
        8'h04: ctrl = data[1:0];
        8'h10: format = data[3:0];
        8'h14: cp_len = data[15:0];
        8'h18: occ = data[15:0];
        8'h20: begin
          table_sel = data[1:0];
          table_index = data[27:16];
        end
        8'h24: table_i = data[18:0];
        8'h28: table_index = table_index + 12'd1;
        default: ;
      endcase
    end
  endtask

  // READ DATA OUTSIDE A READ
  // Outside the data phase of a read, hrdata shows the register that the last
  // accepted transfer without ERROR addressed, read or written.
  logic        pending;
  logic        pending_write;
  logic        pending_good;
  logic [15:0] pending_address;
  logic [15:0] shown_address;
  logic [31:0] expected;
  logic        known;

  // The bus is sampled at the falling edge, as the design will take it at the
  // next rising edge. A task of the bench that starts a transfer on a rising
  // edge would otherwise be seen a cycle before the design sees it.
  logic        bus_sel;
  logic [15:0] bus_address;
  logic        bus_write;
  logic [1:0]  bus_trans;
  logic [2:0]  bus_size;
  logic [31:0] bus_wdata;

  always @(negedge hclk) begin
    bus_sel = hsel;
    bus_address = haddr;
    bus_write = hwrite;
    bus_trans = htrans;
    bus_size = hsize;
    bus_wdata = hwdata;
  end

  // A transfer that starts after the falling edge, as one right after an AHB
  // reset may, is still taken at the next rising edge.
  always @(hsel or haddr or hwrite or htrans or hsize) begin
    if (hclk === 1'b0) begin
      bus_sel = hsel;
      bus_address = haddr;
      bus_write = hwrite;
      bus_trans = htrans;
      bus_size = hsize;
    end
  end

  initial begin
    clear_registers();
    id_value = '0;
    id_known = 1'b0;
    pending = 1'b0;
    pending_write = 1'b0;
    pending_good = 1'b0;
    pending_address = '0;
    shown_address = '0;
  end

  always @(posedge hclk) begin
    if (!hresetn || !armed) begin
      clear_registers();
      pending = 1'b0;
      shown_address = '0;
    end else begin
      if (!(pending && pending_good && !pending_write)) begin
        expected = register_value(shown_address, known);
        if (known && hrdata !== expected) begin
          fail($sformatf("hrdata 0x%08h outside a read, expected 0x%08h from register 0x%04h", hrdata, expected,
                         shown_address));
        end
      end

      // data phase ends
      if (pending && hready) begin
        if (pending_good && !hresp) begin
          if (pending_write) begin
            apply_write(pending_address, bus_wdata);
          end else if (pending_address == 16'h000) begin
            id_value = hrdata;
            id_known = 1'b1;
          end else if (pending_address[15:8] == 8'h02) begin
            sts_answer = hrdata[7:0];
          end
        end
        pending = 1'b0;
      end

      // address phase accepted
      if (bus_sel && hready && bus_trans[1]) begin
        pending = 1'b1;
        pending_write = bus_write;
        pending_address = bus_address;
        pending_good = good_access(bus_address, bus_size);
        if (pending_good) begin
          shown_address = bus_address;
        end
      end
    end
  end

endmodule
