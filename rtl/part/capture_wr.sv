// Word assembly, ring pointers, protection and the queue of captured repetitions.
module capture_wr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [1:0]       in_ant,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic [3:0]       in_rep,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_long,
  input  logic [7:0]       in_occ,
  output logic [3:0]       out_busy,
  output logic             cap_req,
  output logic [10:0]      cap_addr,
  output logic [127:0]     cap_data,
  input  logic             cap_gnt,
  output logic [3:0]       desc_valid,
  output logic [3:0][7:0]  desc_start,
  output logic [3:0]       desc_long,
  output logic [3:0][7:0]  desc_occ,
  output logic [3:0][3:0]  desc_rep,
  output logic [3:0]       desc_dropped,
  input  logic             desc_pop,
  input  logic [1:0]       desc_pop_ant,
  input  logic             rel_valid,
  input  logic [1:0]       rel_ant,
  output logic             err_drop
);

  // REPETITION START
  // A repetition that finds its antenna's queue full is dropped before it
  // writes anything, because its descriptor could not be queued.
  logic [2:0]  queue_count [4];
  logic        queue_full_new;

  assign queue_full_new = queue_count[in_ant] == 3'd4;

  // WORD ASSEMBLY
  // A word stays in its antenna's slots until the bank takes it. Slots past
  // the last sample of a repetition keep old samples and are zeroed on the way
  // out.
  logic [3:0][31:0] assembly [4];
  logic [1:0]   fill [4];
  logic [3:0]   word_full;
  logic [3:0]   word_last;
  logic [3:0]   rep_dropped;
  logic [3:0]   rep_late;       // dropped at its start, queued at its end
  logic [7:0]   rep_start [4];
  logic         rep_long [4];
  logic [7:0]   rep_occ [4];
  logic [3:0]   rep_index [4];
  logic [7:0]   rep_written [4];
  logic [7:0]   write_ptr [4];
  logic         dropping;
  logic [1:0]   fill_now;
  logic         completing;

  assign dropping = in_first ? queue_full_new : rep_dropped[in_ant];
  assign fill_now = in_first ? 2'd0 : fill[in_ant];
  assign completing = in_valid && !dropping && (fill_now == 2'd3 || in_last);

  // PROTECTION CHECK
  // Protected words of finished repetitions form one arc that ends where the
  // current repetition started, so word w of it is protected exactly when
  // older_words + w reaches 256.
  logic [8:0] older_words [4];
  logic       hold_valid;
  logic [1:0] hold_ant;
  logic       hold_last;
  logic       free;
  logic       pick;
  logic [1:0] pick_ant;
  logic       blocked;
  logic       take;
  logic       cut;

  assign free = !hold_valid || cap_gnt;

  always_comb begin
    pick = 1'b0;
    pick_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (word_full[a]) begin
        pick = free;
        pick_ant = 2'(a);
      end
    end
  end

  assign blocked = 10'(older_words[pick_ant]) + 10'(rep_written[pick_ant]) >= 10'd256;
  assign take = pick && !blocked;
  assign cut = pick && blocked;

  // The word that completes in this cycle already counts, so that the chain
  // picks no further job for that antenna before its slots are free.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      out_busy[a] = word_full[a] || (completing && in_ant == 2'(a)) || (hold_valid && hold_ant == 2'(a));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full <= 4'd0;
      word_last <= 4'd0;
      rep_dropped <= 4'd0;
      rep_late <= 4'd0;
      err_drop <= 1'b0;
      for (int a = 0; a < 4; a++) begin
        assembly[a] <= '0;
        fill[a] <= 2'd0;
        rep_start[a] <= 8'd0;
        rep_long[a] <= 1'b0;
        rep_occ[a] <= 8'd0;
        rep_index[a] <= 4'd0;
        rep_written[a] <= 8'd0;
        write_ptr[a] <= 8'd0;
      end
    end else begin
      err_drop <= (in_valid && in_first && queue_full_new) || cut;

      if (take) begin
        word_full[pick_ant] <= 1'b0;
        write_ptr[pick_ant] <= write_ptr[pick_ant] + 8'd1;
        rep_written[pick_ant] <= rep_written[pick_ant] + 8'd1;
      end

      // the pointer goes back to the start of the dropped repetition
      if (cut) begin
        word_full[pick_ant] <= 1'b0;
        rep_dropped[pick_ant] <= 1'b1;
        write_ptr[pick_ant] <= rep_start[pick_ant];
      end

      if (in_valid) begin
        if (in_first) begin
          rep_dropped[in_ant] <= queue_full_new;
          rep_late[in_ant] <= queue_full_new;
          rep_start[in_ant] <= write_ptr[in_ant];
          rep_long[in_ant] <= in_long;
          rep_occ[in_ant] <= in_occ;
          rep_index[in_ant] <= in_rep;
          rep_written[in_ant] <= 8'd0;
        end
        if (!dropping) begin
          fill[in_ant] <= fill_now + 2'd1;
          assembly[in_ant][fill_now] <= {in_q, in_i};
        end
        if (completing) begin
          word_full[in_ant] <= 1'b1;
          word_last[in_ant] <= in_last;
        end
      end
    end
  end

  // OUTPUT REGISTER
  // The held word is read from its antenna's slots, which the busy flag keeps
  // still until the grant.
  logic [1:0] hold_used;    // filled slots of the held word, 0 for all four

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_ant <= 2'd0;
      hold_last <= 1'b0;
      hold_used <= 2'd0;
      cap_addr <= 11'd0;
    end else if (free) begin
      hold_valid <= take;
      if (take) begin
        hold_ant <= pick_ant;
        hold_last <= word_last[pick_ant];
        hold_used <= fill[pick_ant];
        cap_addr <= {pick_ant[1], write_ptr[pick_ant][1:0], 1'b0, pick_ant[0], write_ptr[pick_ant][7:2]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (hold_used == 2'd0 || 2'(s) < hold_used) begin
        cap_data[32*s +: 32] = assembly[hold_ant][s];
      end else begin
        cap_data[32*s +: 32] = 32'd0;
      end
    end
  end

  assign cap_req = hold_valid;

  // PROTECTED REPETITIONS
  // A repetition joins the protected arc when its last word is taken, and the
  // oldest one leaves it with each release of its antenna.
  logic [7:0] protected_long [4];   // oldest repetition in bit 0
  logic [3:0] protected_count [4];
  logic       finish [4];
  logic       release_now [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      finish[a] = take && pick_ant == 2'(a) && word_last[a];
      release_now[a] = rel_valid && rel_ant == 2'(a) && protected_count[a] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        older_words[a] <= 9'd0;
        protected_long[a] <= 8'd0;
        protected_count[a] <= 4'd0;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        logic [8:0] added;
        logic [8:0] freed;
        logic [7:0] sizes;
        logic [3:0] count;
        added = finish[a] ? 9'(rep_written[a]) + 9'd1 : 9'd0;
        freed = !release_now[a] ? 9'd0 : (protected_long[a][0] ? 9'd210 : 9'd35);
        sizes = release_now[a] ? protected_long[a] >> 1 : protected_long[a];
        count = release_now[a] ? protected_count[a] - 4'd1 : protected_count[a];
        if (finish[a]) begin
          sizes[count[2:0]] = rep_long[a];
          count = count + 4'd1;
        end
        older_words[a] <= older_words[a] + added - freed;
        protected_long[a] <= sizes;
        protected_count[a] <= count;
      end
    end
  end

  // REPETITION QUEUE
  // A dropped repetition is queued too, so that its transform slot is kept.
  // Entries hold no start word: a repetition starts where the one queued
  // before it ended, or where that one started if it was dropped, so the
  // head's start is carried along as entries leave.
  logic [13:0] queue [4][4];  // {dropped, rep, occ, long}
  logic [1:0]  queue_head [4];
  logic [7:0]  head_start [4];
  logic        push [4];
  logic [13:0] push_entry [4];
  logic        pop_now [4];
  logic [13:0] head_entry [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      push[a] = 1'b0;
      push_entry[a] = {1'b0, rep_index[a], rep_occ[a], rep_long[a]};
      if (hold_valid && cap_gnt && hold_last && hold_ant == 2'(a)) begin
        push[a] = 1'b1;
      end
      if (cut && pick_ant == 2'(a)) begin
        push[a] = 1'b1;
        push_entry[a][13] = 1'b1;
      end
      if (in_valid && in_last && in_ant == 2'(a) && rep_late[a] && queue_count[a] != 3'd4) begin
        push[a] = 1'b1;
        push_entry[a][13] = 1'b1;
      end
      pop_now[a] = desc_pop && desc_pop_ant == 2'(a) && queue_count[a] != 3'd0;
      head_entry[a] = queue[a][queue_head[a]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        queue_count[a] <= 3'd0;
        queue_head[a] <= 2'd0;
        head_start[a] <= 8'd0;
        for (int e = 0; e < 4; e++) begin
          queue[a][e] <= 14'd0;
        end
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (push[a]) begin
          queue[a][queue_head[a] + queue_count[a][1:0]] <= push_entry[a];
        end
        if (pop_now[a]) begin
          queue_head[a] <= queue_head[a] + 2'd1;
          if (!head_entry[a][13]) begin
            head_start[a] <= head_start[a] + (head_entry[a][0] ? 8'd210 : 8'd35);
          end
        end
        queue_count[a] <= queue_count[a] + 3'(push[a]) - 3'(pop_now[a]);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      desc_valid[a] = queue_count[a] != 3'd0;
      desc_start[a] = head_start[a];
      desc_long[a] = head_entry[a][0];
      desc_occ[a] = head_entry[a][8:1];
      desc_rep[a] = head_entry[a][12:9];
      desc_dropped[a] = head_entry[a][13];
    end
  end

endmodule
