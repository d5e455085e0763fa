// Result blocks from the rings to the partition's credit port.
module result_out
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,
  input  logic [7:0]   sts_flags,

  input  logic         job_valid,
  input  logic [1:0]   job_ant,
  input  logic [5:0]   job_page,
  input  logic         job_long,
  input  logic [7:0]   job_occ,
  input  logic [3:0]   job_rep,
  input  logic [5:0]   job_exp,
  output logic         job_full,

  output logic         rd_req,
  output logic [10:0]  rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_credit,

  output logic [5:0]   rd_page,
  input  logic [5:0]   rd_next_page,

  output logic         rel_valid,
  output logic [5:0]   rel_page
);

  localparam int JOB_DEPTH = 4;
  localparam int BUF_DEPTH = 4;
  localparam logic [7:0] WORDS_LONG = 8'd210;    // ceil(839/4) ring words
  localparam logic [7:0] WORDS_SHORT = 8'd35;    // ceil(139/4)
  localparam logic [11:0] N_LONG = 12'd839;
  localparam logic [11:0] N_SHORT = 12'd139;

  // JOB QUEUE
  typedef struct packed {
    logic [1:0] ant;
    logic [5:0] page;
    logic       long_size;
    logic [7:0] occ;
    logic [3:0] rep;
    logic [5:0] exp;
  } job_t;

  job_t             job_mem [JOB_DEPTH];
  logic [1:0]       job_wr_ptr;
  logic [1:0]       job_rd_ptr;
  logic [2:0]       job_count;
  logic             job_push;
  logic             job_pop;
  job_t             job_head;

  assign job_push = job_valid && (job_count != 3'(JOB_DEPTH));
  assign job_head = job_mem[job_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < JOB_DEPTH; i++) begin
        job_mem[i] <= '0;
      end
      job_wr_ptr <= '0;
      job_rd_ptr <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_mem[job_wr_ptr] <= {job_ant, job_page, job_long, job_occ, job_rep, job_exp};
        job_wr_ptr <= job_wr_ptr + 2'd1;
      end
      if (job_pop) begin
        job_rd_ptr <= job_rd_ptr + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  // QUEUE FULL
  logic [2:0] job_count_next;
  logic       queue_full;                        // four jobs waiting
  logic       queue_last;                        // room for one more

  assign job_count_next = job_count + 3'(job_push) - 3'(job_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
      queue_last <= 1'b0;
    end else begin
      queue_full <= (job_count_next == 3'(JOB_DEPTH));
      queue_last <= (job_count_next == 3'(JOB_DEPTH - 1));
    end
  end

  // The top may issue the next DFT_START in the very cycle that the previous
  // transform's job arrives, so that job is counted here before it is queued.
  assign job_full = queue_full || (queue_last && job_valid);

  // ACTIVE BLOCK
  logic       busy;
  logic [1:0] act_ant;
  logic       act_long;
  logic [7:0] act_occ;
  logic [3:0] act_rep;
  logic [5:0] act_exp;
  logic [7:0] act_flags;
  logic       header_due;
  logic       block_done;

  assign job_pop = !busy && (job_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      act_ant <= '0;
      act_long <= 1'b0;
      act_occ <= '0;
      act_rep <= '0;
      act_exp <= '0;
      act_flags <= '0;
    end else begin
      if (job_pop) begin
        busy <= 1'b1;
        act_ant <= job_head.ant;
        act_long <= job_head.long_size;
        act_occ <= job_head.occ;
        act_rep <= job_head.rep;
        act_exp <= job_head.exp;
        act_flags <= sts_flags;
      end else if (block_done) begin
        busy <= 1'b0;
      end
    end
  end

  // RING READS
  // A read is issued only while the buffer has a free entry counting the
  // reads in flight, because read data cannot be held back. The reads follow
  // the repetition's pages, and each page goes back to the pool once its last
  // word has been read.
  logic [3:0] rd_word;                           // word within the page
  logic [7:0] rd_left;
  logic [2:0] buf_claimed;
  logic       rd_take;
  logic       page_done;
  logic       buf_pop;

  assign rd_req = busy && (rd_left != 8'd0) && (buf_claimed != 3'(BUF_DEPTH));
  assign rd_addr = {rd_page[5], rd_word[1:0], 1'b0, rd_page[4:0], rd_word[3:2]};
  assign rd_take = rd_req && rd_gnt;
  assign page_done = rd_take && (rd_word == 4'd15 || rd_left == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_page <= '0;
      rd_word <= '0;
      rd_left <= '0;
      buf_claimed <= '0;
    end else begin
      if (job_pop) begin
        rd_page <= job_head.page;
        rd_word <= '0;
        rd_left <= job_head.long_size ? WORDS_LONG : WORDS_SHORT;
      end else if (rd_take) begin
        rd_word <= rd_word + 4'd1;
        rd_left <= rd_left - 8'd1;
        if (rd_word == 4'd15) begin
          rd_page <= rd_next_page;
        end
      end
      buf_claimed <= buf_claimed + 3'(rd_take) - 3'(buf_pop);
    end
  end

  // READ-AHEAD BUFFER
  logic [127:0] buf_mem [BUF_DEPTH];
  logic [1:0]   buf_wr_ptr;
  logic [1:0]   buf_rd_ptr;
  logic [2:0]   buf_count;
  logic [127:0] buf_head;

  assign buf_head = buf_mem[buf_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BUF_DEPTH; i++) begin
        buf_mem[i] <= '0;
      end
      buf_wr_ptr <= '0;
      buf_rd_ptr <= '0;
      buf_count <= '0;
    end else begin
      if (rd_valid) begin
        buf_mem[buf_wr_ptr] <= rd_data;
        buf_wr_ptr <= buf_wr_ptr + 2'd1;
      end
      if (buf_pop) begin
        buf_rd_ptr <= buf_rd_ptr + 2'd1;
      end
      buf_count <= buf_count + 3'(rd_valid) - 3'(buf_pop);
    end
  end

  // CREDITS
  logic [2:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(RES_CREDITS);
    end else begin
      credits <= credits + 3'(res_credit) - 3'(send);
    end
  end

  // WORD SEQUENCE
  logic       upper_half;
  logic [7:0] send_left;
  logic       last_word;

  assign send = busy && (credits != 3'd0) && (header_due || (buf_count != 3'd0));
  assign last_word = !header_due && upper_half && (send_left == 8'd1);
  assign buf_pop = send && !header_due && upper_half;
  assign block_done = send && last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_due <= 1'b0;
      upper_half <= 1'b0;
      send_left <= '0;
    end else begin
      if (job_pop) begin
        header_due <= 1'b1;
        upper_half <= 1'b0;
        send_left <= job_head.long_size ? WORDS_LONG : WORDS_SHORT;
      end else if (send) begin
        if (header_due) begin
          header_due <= 1'b0;
        end else begin
          upper_half <= !upper_half;
          if (upper_half) begin
            send_left <= send_left - 8'd1;
          end
        end
      end
    end
  end

  // OUTPUT WORD
  logic [63:0] header;
  logic [63:0] data_word;

  assign header = {RES_MARK, 1'b0, part_id, act_ant, act_occ, act_rep, act_exp,
                   act_long ? N_LONG : N_SHORT, act_flags, 16'h0000};

  // N is odd for both sizes, so the last word carries one padding bin, which
  // is forced to zero here whatever the ring holds.
  always_comb begin
    if (!upper_half) begin
      data_word = buf_head[63:0];
    end else if (send_left == 8'd1) begin
      data_word = {32'h0000_0000, buf_head[95:64]};
    end else begin
      data_word = buf_head[127:64];
    end
  end

  assign res_valid = send;
  assign res_last = last_word;
  assign res_data = header_due ? header : data_word;

  // PAGE RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_page <= '0;
    end else begin
      rel_valid <= page_done;
      if (page_done) begin
        rel_page <= rd_page;
      end
    end
  end

endmodule
