module tb_stream_source #(
  parameter int DEPTH = 1 << 19
) ();

  logic [35:0] words [DEPTH];
  int length;

  initial begin
    length = 0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, words);
    length = count;
  endtask

  task automatic copy(input logic [35:0] source [DEPTH], input int count);
    words = source;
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
