// Word assembly, the shared page pool and the queue of captured repetitions.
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
  input  logic             flush,
  input  logic [7:0]       resume_occ,    // count of the next window to open
  output logic [3:0]       out_busy,
  output logic             cap_req,
  output logic [10:0]      cap_addr,
  output logic [127:0]     cap_data,
  input  logic             cap_gnt,
  output logic [3:0]       desc_valid,
  output logic [3:0][5:0]  desc_page,
  output logic [3:0]       desc_long,
  output logic [3:0][7:0]  desc_occ,
  output logic [3:0][3:0]  desc_rep,
  output logic [3:0]       desc_dropped,
  input  logic             desc_pop,
  input  logic [1:0]       desc_pop_ant,
  input  logic             desc_discard,
  input  logic             desc_owe,      // with desc_pop_ant: a command found no repetition
  output logic             discard_busy,
  input  logic [5:0]       eng_page,
  output logic [5:0]       eng_next_page,
  input  logic [5:0]       rd_page,
  output logic [5:0]       rd_next_page,
  input  logic             rel_valid,
  input  logic [5:0]       rel_page,
  output logic             err_drop
);

  localparam int PAGES = 64;
  localparam logic [3:0] PAGES_LONG = 4'd14;      // 210 words
  localparam logic [3:0] PAGES_SHORT = 4'd3;      // 35 words

  // REPETITION START
  // A repetition that finds its antenna's queue full is dropped before it
  // writes anything and leaves no descriptor. After a flush an antenna is
  // muted until a repetition of the next window starts, so that samples
  // still in the chain at the flush start nothing.
  logic [2:0]  queue_count [4];
  logic        queue_full_new;
  logic [3:0]  muted;
  logic [7:0]  mute_occ;
  logic        start_mute;
  logic        start_drop;

  assign queue_full_new = queue_count[in_ant] == 3'd4;
  assign start_mute = muted[in_ant] && in_occ != mute_occ;
  assign start_drop = queue_full_new || start_mute;

  // WORD ASSEMBLY
  // A word stays in its antenna's slots until the bank takes it. Slots past
  // the last sample of a repetition keep old samples and are zeroed on the way
  // out.
  logic [3:0][31:0] assembly [4];
  logic [1:0]   fill [4];
  logic [3:0]   word_full;
  logic [3:0]   word_last;
  logic [3:0]   rep_dropped;
  logic [3:0]   rep_open;       // started and not yet queued or dropped
  logic         rep_long [4];
  logic [7:0]   rep_occ [4];
  logic [3:0]   rep_index [4];
  logic [7:0]   rep_written [4];
  logic [5:0]   rep_first [4];
  logic [5:0]   cur_page [4];
  logic         dropping;
  logic [1:0]   fill_now;
  logic         completing;

  assign dropping = in_first ? start_drop : rep_dropped[in_ant];
  assign fill_now = in_first ? 2'd0 : fill[in_ant];
  assign completing = in_valid && !dropping && (fill_now == 2'd3 || in_last);

  // FREE PAGE
  // The lowest-numbered free page is taken.
  logic [PAGES-1:0] page_free;
  logic             free_any;
  logic [5:0]       free_page;

  always_comb begin
    free_page = 6'd0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (page_free[p]) begin
        free_page = 6'(p);
      end
    end
  end

  assign free_any = page_free != '0;

  // PICK
  // A word that starts a page needs a free page, or its repetition is dropped.
  logic       hold_valid;
  logic [1:0] hold_ant;
  logic       hold_last;
  logic       free;
  logic       pick;
  logic [1:0] pick_ant;
  logic [7:0] pick_word;
  logic       page_start;
  logic       take;
  logic       cut;
  logic       take_page;
  logic [5:0] pick_page;
  logic [3:0] drop_walk;        // pages of a dropped repetition wait to be returned
  logic       walk_active;
  logic [5:0] walk_page;
  logic [3:0] walk_left;
  logic       walk_step;
  logic       discard_wait;
  logic       flush_pop;
  logic [1:0] flush_ant;

  assign free = !hold_valid || cap_gnt;

  always_comb begin
    pick = 1'b0;
    pick_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (word_full[a]) begin
        pick = free && !flush;
        pick_ant = 2'(a);
      end
    end
  end

  assign pick_word = rep_written[pick_ant];
  assign page_start = pick_word[3:0] == 4'd0;
  assign take = pick && !(page_start && !free_any);
  assign cut = pick && page_start && !free_any;
  assign take_page = take && page_start;
  assign pick_page = page_start ? free_page : cur_page[pick_ant];

  // The word that completes in this cycle already counts, so that the chain
  // picks no further job for that antenna before its slots are free. An
  // antenna whose dropped pages wait for the return is held the same way,
  // because its next repetition would overwrite the chain's first page.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      out_busy[a] = word_full[a] || (completing && in_ant == 2'(a)) || (hold_valid && hold_ant == 2'(a))
                    || drop_walk[a];
    end
  end

  // ARRIVAL
  // A repetition arrives when its last word is granted, or a dropped one when
  // it is cut. While its antenna owes repetitions to refused commands it is
  // discarded instead of queued, and a captured one's pages are walked back.
  logic [2:0] owed [4];
  logic [3:0] arrive;
  logic [3:0] arrive_owed;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      arrive[a] = (hold_valid && cap_gnt && hold_last && hold_ant == 2'(a) && rep_open[a])
                  || (cut && pick_ant == 2'(a));
      arrive_owed[a] = arrive[a] && owed[a] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        owed[a] <= 3'd0;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (flush) begin
          owed[a] <= 3'd0;
        end else begin
          owed[a] <= owed[a] - 3'(arrive_owed[a])
                     + 3'(desc_owe && desc_pop_ant == 2'(a) && owed[a] != 3'd7);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full <= 4'd0;
      word_last <= 4'd0;
      rep_dropped <= 4'd0;
      rep_open <= 4'd0;
      muted <= 4'd0;
      mute_occ <= 8'd0;
      err_drop <= 1'b0;
      for (int a = 0; a < 4; a++) begin
        assembly[a] <= '0;
        fill[a] <= 2'd0;
        rep_long[a] <= 1'b0;
        rep_occ[a] <= 8'd0;
        rep_index[a] <= 4'd0;
        rep_written[a] <= 8'd0;
        rep_first[a] <= 6'd0;
        cur_page[a] <= 6'd0;
      end
    end else begin
      err_drop <= (in_valid && in_first && queue_full_new && !start_mute) || cut;

      if (take) begin
        word_full[pick_ant] <= 1'b0;
        rep_written[pick_ant] <= pick_word + 8'd1;
      end

      if (take_page) begin
        cur_page[pick_ant] <= free_page;
        if (pick_word == 8'd0) begin
          rep_first[pick_ant] <= free_page;
        end
      end

      if (cut) begin
        word_full[pick_ant] <= 1'b0;
        rep_dropped[pick_ant] <= 1'b1;
      end

      rep_open <= rep_open & ~arrive;

      if (in_valid) begin
        if (in_first) begin
          rep_dropped[in_ant] <= start_drop;
          rep_open[in_ant] <= !start_drop;
          if (in_occ == mute_occ) begin
            muted[in_ant] <= 1'b0;
          end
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

      // A flush drops every repetition in capture. Nothing is taken in its
      // cycle, so the chains to walk back are complete.
      if (flush) begin
        word_full <= 4'd0;
        rep_dropped <= 4'hF;
        rep_open <= 4'd0;
        muted <= 4'hF;
        mute_occ <= resume_occ;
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
        cap_addr <= {pick_page[5], pick_word[1:0], 1'b0, pick_page[4:0], pick_word[3:2]};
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

  // REPETITION QUEUE
  // A repetition dropped for want of a page is queued too, so that its
  // transform slot is kept.
  logic [19:0] queue [4][4];  // {first page, dropped, rep, occ, long}
  logic [1:0]  queue_head [4];
  logic        push [4];
  logic [19:0] push_entry [4];
  logic        pop_now [4];
  logic [19:0] head_entry [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      push[a] = arrive[a] && !arrive_owed[a];
      push_entry[a] = {rep_first[a], cut && pick_ant == 2'(a), rep_index[a], rep_occ[a], rep_long[a]};
      pop_now[a] = ((desc_pop && desc_pop_ant == 2'(a)) || (flush_pop && flush_ant == 2'(a)))
                   && queue_count[a] != 3'd0;
      head_entry[a] = queue[a][queue_head[a]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        queue_count[a] <= 3'd0;
        queue_head[a] <= 2'd0;
        for (int e = 0; e < 4; e++) begin
          queue[a][e] <= 20'd0;
        end
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (push[a]) begin
          queue[a][queue_head[a] + queue_count[a][1:0]] <= push_entry[a];
        end
        if (pop_now[a]) begin
          queue_head[a] <= queue_head[a] + 2'd1;
        end
        queue_count[a] <= queue_count[a] + 3'(push[a]) - 3'(pop_now[a]);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      desc_valid[a] = queue_count[a] != 3'd0;
      desc_page[a] = head_entry[a][19:14];
      desc_long[a] = head_entry[a][0];
      desc_occ[a] = head_entry[a][8:1];
      desc_rep[a] = head_entry[a][12:9];
      desc_dropped[a] = head_entry[a][13];
    end
  end

  // FLUSH
  // The entries queued at a flush are popped one by one while the page
  // return is idle, and each captured one is walked back.
  logic [2:0] flush_left [4];
  logic       flush_any;

  always_comb begin
    flush_any = 1'b0;
    flush_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (flush_left[a] != 3'd0) begin
        flush_any = 1'b1;
        flush_ant = 2'(a);
      end
    end
  end

  assign flush_pop = flush_any && !walk_active && !discard_wait && drop_walk == 4'd0 && !desc_pop && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        flush_left[a] <= 3'd0;
      end
    end else if (flush) begin
      for (int a = 0; a < 4; a++) begin
        flush_left[a] <= queue_count[a] + 3'(push[a]) - 3'(pop_now[a]);
      end
    end else if (flush_pop) begin
      flush_left[flush_ant] <= flush_left[flush_ant] - 3'd1;
    end
  end

  // PAGE LINKS AND LOOKUP
  // A new page is linked to the one before it a cycle after it is taken,
  // which keeps the first-free search off the links' inputs. Nothing follows
  // a link before 16 more words have been written. One lookup a cycle, in
  // turn: the engine, the result reads, and two cycles for the page return.
  // Each client asks for the page after its current one, and moves on no
  // sooner than 16 words later.
  logic [5:0] page_next [PAGES];
  logic       link_valid;
  logic [5:0] link_from;
  logic [5:0] link_to;
  logic [1:0] slot;
  logic [5:0] lookup_page;
  logic [5:0] lookup_next;

  assign lookup_page = (slot == 2'd0) ? eng_page : ((slot == 2'd1) ? rd_page : walk_page);
  assign lookup_next = page_next[lookup_page];
  assign walk_step = walk_active && slot[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      eng_next_page <= 6'd0;
      rd_next_page <= 6'd0;
      link_valid <= 1'b0;
      link_from <= 6'd0;
      link_to <= 6'd0;
      for (int p = 0; p < PAGES; p++) begin
        page_next[p] <= 6'd0;
      end
    end else begin
      slot <= slot + 2'd1;
      if (slot == 2'd0) begin
        eng_next_page <= lookup_next;
      end
      if (slot == 2'd1) begin
        rd_next_page <= lookup_next;
      end
      link_valid <= take_page && pick_word != 8'd0;
      link_from <= cur_page[pick_ant];
      link_to <= free_page;
      if (link_valid) begin
        page_next[link_from] <= link_to;
      end
    end
  end

  // PAGE RETURN
  // Pages of a dropped or discarded repetition are returned by walking its
  // chain, a discard by a command first, since the engine refuses commands
  // until it is done, then drops, then the entries of a flush. A result read
  // returns its own pages.
  logic [5:0] discard_page;
  logic       discard_long;
  logic       walk_discard;
  logic [1:0] walk_ant;
  logic       walk_start;

  always_comb begin
    walk_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (drop_walk[a]) begin
        walk_ant = 2'(a);
      end
    end
  end

  assign walk_start = !walk_active && (discard_wait || drop_walk != 4'd0
                                       || (flush_pop && !head_entry[flush_ant][13]));
  assign discard_busy = discard_wait || (walk_active && walk_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_walk <= 4'd0;
      discard_wait <= 1'b0;
      discard_page <= 6'd0;
      discard_long <= 1'b0;
      walk_active <= 1'b0;
      walk_discard <= 1'b0;
      walk_page <= 6'd0;
      walk_left <= 4'd0;
    end else begin
      if (cut && pick_word != 8'd0) begin
        drop_walk[pick_ant] <= 1'b1;
      end
      for (int a = 0; a < 4; a++) begin
        if ((arrive_owed[a] && !(cut && pick_ant == 2'(a))) || (flush && rep_open[a] && !arrive[a] && rep_written[a] != 8'd0)) begin
          drop_walk[a] <= 1'b1;
        end
      end

      if (desc_pop && desc_discard && pop_now[desc_pop_ant] && !head_entry[desc_pop_ant][13]) begin
        discard_wait <= 1'b1;
        discard_page <= head_entry[desc_pop_ant][19:14];
        discard_long <= head_entry[desc_pop_ant][0];
      end

      if (walk_start) begin
        walk_active <= 1'b1;
        walk_discard <= discard_wait;
        if (discard_wait) begin
          discard_wait <= 1'b0;
          walk_page <= discard_page;
          walk_left <= discard_long ? PAGES_LONG : PAGES_SHORT;
        end else if (drop_walk != 4'd0) begin
          drop_walk[walk_ant] <= 1'b0;
          walk_page <= rep_first[walk_ant];
          walk_left <= rep_written[walk_ant][7:4] + 4'(rep_written[walk_ant][3:0] != 4'd0);
        end else begin
          walk_page <= head_entry[flush_ant][19:14];
          walk_left <= head_entry[flush_ant][0] ? PAGES_LONG : PAGES_SHORT;
        end
      end else if (walk_step) begin
        walk_page <= lookup_next;
        walk_left <= walk_left - 4'd1;
        if (walk_left == 4'd1) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  // FREE MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_free <= '1;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if ((rel_valid && rel_page == 6'(p)) || (walk_step && walk_page == 6'(p))) begin
          page_free[p] <= 1'b1;
        end else if (take_page && free_page == 6'(p)) begin
          page_free[p] <= 1'b0;
        end
      end
    end
  end

endmodule
