module tb_stream_source #(
  parameter int PART = 0,
  parameter int DEPTH = 1 << 19
) ();

  logic [35:0] words [DEPTH];
  int length;

  initial begin
    length = 0;
  end

  task automatic load(input string directory, input int count);
    $readmemh($sformatf("%s/stream%0d.hex", directory, PART), words);
    length = count;
  endtask

  task automatic put(input int index, input logic [35:0] word);
    words[index] = word;
    if (index >= length) begin
      length = index + 1;
    end
  endtask

  function automatic logic [35:0] word(input int index);
    if (index < 0 || index >= length) begin
      return '0;
    end
    return words[index];
  endfunction

endmodule
