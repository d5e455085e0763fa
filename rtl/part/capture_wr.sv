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
  input  logic [7:0]       resume_occ,    // count of the next arm after this cycle
  input  logic [7:0]       occ_count,     // count of the next arm
  input  logic [3:0][2:0]  cur_behind,    // each antenna's next command: occ_count less this, 0 for none
  input  logic [3:0][3:0]  cur_rep,       // and its repetition
  input  logic [3:0]       cmd_seen,      // a command with an identity since the flush
  output logic [3:0]       out_busy,
  output logic             cap_req,
  output logic [10:0]      cap_addr,
  output logic [127:0]     cap_data,
  input  logic             cap_gnt,
  output logic [3:0]       desc_match,    // registered: the head is the repetition of the next command
  output logic [3:0][5:0]  desc_page,
  output logic [3:0]       desc_long,
  output logic [3:0][7:0]  desc_occ,
  output logic [3:0][3:0]  desc_rep,
  output logic [3:0]       desc_dropped,
  input  logic             desc_pop,
  input  logic [1:0]       desc_pop_ant,
  input  logic             desc_discard,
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

  // Count a comes before count b within half the range.
  function automatic logic count_before(logic [7:0] a, logic [7:0] b);
    logic [7:0] behind;
    behind = b - a;
    return behind != 8'd0 && !behind[7];
  endfunction

  // A repetition is stale once its antenna's last command is the same or a
  // newer one, behind being the cursor's count less the repetition's. The
  // last command is the step before the cursor, so with the cursor at
  // repetition 0 a count 128 behind it is still within half the range of
  // the last command's count.
  function automatic logic stale(logic seen, logic [7:0] behind, logic [3:0] rep, logic [3:0] cursor_rep);
    return seen && ((behind != 8'd0 && !behind[7]) || (behind == 8'h80 && cursor_rep == 4'd0)
                    || (behind == 8'd0 && rep < cursor_rep));
  endfunction

  logic [3:0]  desc_valid;

  // REPETITION START
  // A repetition that finds its antenna's queue full is dropped before it
  // writes anything and leaves no descriptor. The queue-full test counts the
  // descriptor of an open repetition that this first sample cuts. After a
  // flush an antenna is muted until a repetition of a window armed after it
  // starts, so that samples still in the chain at the flush start nothing.
  logic [2:0]  queue_count [4];
  logic        queue_full_new;
  logic [3:0]  muted;
  logic [7:0]  mute_occ;
  logic        start_mute;
  logic        start_drop;
  logic [3:0]  rep_open;       // started and not yet queued or dropped
  logic [3:0]  open_stale;     // registered stale test of the open repetition

  assign queue_full_new = queue_count[in_ant] == 3'd4
                          || (queue_count[in_ant] == 3'd3 && rep_open[in_ant] && !open_stale[in_ant]);
  assign start_mute = muted[in_ant] && count_before(in_occ, mute_occ);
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
  logic         rep_long [4];
  logic [7:0]   rep_occ [4];
  logic [3:0]   rep_index [4];
  logic [7:0]   rep_written [4];
  logic [5:0]   rep_first [4];
  logic [5:0]   cur_page [4];
  logic         dropping;
  logic [1:0]   fill_now;
  logic         completing;

  // A first sample never completes a word, since a repetition has 139 or
  // 839 samples, which keeps the start decision off the chain's busy flags.
  assign dropping = in_first ? start_drop : rep_dropped[in_ant];
  assign fill_now = in_first ? 2'd0 : fill[in_ant];
  assign completing = in_valid && !in_first && !rep_dropped[in_ant] && (fill[in_ant] == 2'd3 || in_last);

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
  logic [1:0] walk_ant;
  logic       walk_start;
  logic       back_pop;
  logic [1:0] back_ant;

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
  // A repetition arrives when its last word is granted, or as dropped when a
  // word finds no free page or when the first sample of a newer window cuts
  // it. That first sample finds no word of the antenna full or held, since
  // the busy flags keep the chain from it until then. A stale repetition is
  // discarded as it arrives and leaves no descriptor. Every chain that is
  // dropped or discarded in capture is walked back.
  logic [3:0] arrive;
  logic [3:0] cut_page;
  logic [3:0] cut_open;
  logic [3:0] chain_back;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      cut_page[a] = cut && pick_ant == 2'(a);
      cut_open[a] = in_valid && in_first && in_ant == 2'(a) && rep_open[a];
      arrive[a] = (hold_valid && cap_gnt && hold_last && hold_ant == 2'(a) && rep_open[a])
                  || cut_page[a] || cut_open[a];
      chain_back[a] = rep_written[a] != 8'd0
                      && (cut_page[a] || cut_open[a] || (arrive[a] && open_stale[a])
                          || (flush && rep_open[a] && !arrive[a]));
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
      err_drop <= (in_valid && in_first && ((queue_full_new && !start_mute) || rep_open[in_ant])) || cut;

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
          if (!count_before(in_occ, mute_occ)) begin
            muted[in_ant] <= 1'b0;
          end
          rep_long[in_ant] <= in_long;
          rep_occ[in_ant] <= in_occ;
          rep_index[in_ant] <= in_rep;
          if (!drop_walk[in_ant] && !(rep_open[in_ant] && rep_written[in_ant] != 8'd0)) begin
            rep_written[in_ant] <= 8'd0;
          end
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

      // The written count of a chain that waits for its walk gives the walk's
      // length, so a first sample of the antenna leaves it, and the walk's
      // start clears it. Its busy flag keeps the antenna from taking a word
      // until then.
      if (walk_start && !discard_wait && drop_walk != 4'd0) begin
        rep_written[walk_ant] <= 8'd0;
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
      push[a] = arrive[a] && !open_stale[a];
      push_entry[a] = {rep_first[a], cut_page[a] || cut_open[a], rep_index[a], rep_occ[a], rep_long[a]};
      pop_now[a] = ((desc_pop && desc_pop_ant == 2'(a)) || (back_pop && back_ant == 2'(a)))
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

  // COMMAND IDENTITY
  // One antenna a cycle, in the turn of the page lookup, has its head and its
  // open repetition compared with its cursor, which keeps the comparators few
  // and off the command decode. The cursor of the antenna whose turn comes
  // next is registered a cycle ahead, which keeps its select off the
  // comparators. A flag is thus up to five cycles old. That is harmless
  // because the cursor moves only with a command, and commands are a
  // transform's length apart. A head that changes clears its flags until its
  // next turn, so a command that comes within six cycles after its
  // repetition's arrival is refused, and the repetition is popped as stale
  // behind it.
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic [3:0] head_stale;
  logic [7:0] check_occ;
  logic [3:0] check_rep;
  logic       check_seen;
  logic       check_due;
  logic       check_fresh;                       // no flush since the cursor was registered
  logic [7:0] head_behind;
  logic [7:0] open_behind;

  assign slot_next = slot + 2'd1;
  assign head_behind = check_occ - desc_occ[slot];
  assign open_behind = check_occ - rep_occ[slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_occ <= 8'd0;
      check_rep <= 4'd0;
      check_seen <= 1'b0;
      check_due <= 1'b0;
      check_fresh <= 1'b0;
      desc_match <= 4'd0;
      head_stale <= 4'd0;
      open_stale <= 4'd0;
    end else begin
      check_occ <= occ_count - 8'(cur_behind[slot_next]);
      check_rep <= cur_rep[slot_next];
      check_seen <= cmd_seen[slot_next];
      check_due <= cur_behind[slot_next] != 3'd0;
      check_fresh <= !flush;
      for (int a = 0; a < 4; a++) begin
        if (flush || pop_now[a]) begin
          desc_match[a] <= 1'b0;
          head_stale[a] <= 1'b0;
        end else if (slot == 2'(a) && check_fresh) begin
          desc_match[a] <= desc_valid[a] && check_due && head_behind == 8'd0 && desc_rep[a] == check_rep;
          head_stale[a] <= desc_valid[a] && stale(check_seen, head_behind, desc_rep[a], check_rep);
        end
        if (flush) begin
          open_stale[a] <= 1'b0;
        end else if (slot == 2'(a) && check_fresh) begin
          open_stale[a] <= stale(check_seen, open_behind, rep_index[slot], check_rep);
        end
      end
    end
  end

  // POPS IN THE BACKGROUND
  // The entries queued at a flush, then stale heads, are popped one by one
  // while the page return is idle, and each captured one is walked back.
  logic [2:0] flush_left [4];
  logic       flush_any;
  logic [1:0] flush_ant;
  logic       stale_any;
  logic [1:0] stale_ant;

  always_comb begin
    flush_any = 1'b0;
    flush_ant = 2'd0;
    stale_any = 1'b0;
    stale_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (flush_left[a] != 3'd0) begin
        flush_any = 1'b1;
        flush_ant = 2'(a);
      end
      if (head_stale[a]) begin
        stale_any = 1'b1;
        stale_ant = 2'(a);
      end
    end
  end

  assign back_ant = flush_any ? flush_ant : stale_ant;
  assign back_pop = (flush_any || stale_any) && !walk_active && !discard_wait && drop_walk == 4'd0 && !desc_pop
                    && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        flush_left[a] <= 3'd0;
      end
    end else if (flush) begin
      for (int a = 0; a < 4; a++) begin
        flush_left[a] <= queue_count[a] + 3'(push[a]) - 3'(pop_now[a]);
      end
    end else if (back_pop && flush_any) begin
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
      slot <= slot_next;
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
  // until it is done, then chains from capture, then the entries of a flush
  // and stale heads. A result read returns its own pages.
  logic [5:0] discard_page;
  logic       discard_long;
  logic       walk_discard;

  always_comb begin
    walk_ant = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (drop_walk[a]) begin
        walk_ant = 2'(a);
      end
    end
  end

  assign walk_start = !walk_active && (discard_wait || drop_walk != 4'd0
                                       || (back_pop && !head_entry[back_ant][13]));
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
      for (int a = 0; a < 4; a++) begin
        if (chain_back[a]) begin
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
          walk_page <= head_entry[back_ant][19:14];
          walk_left <= head_entry[back_ant][0] ? PAGES_LONG : PAGES_SHORT;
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
