// Invariants of the tone-buffer pool, asserted from the first core reset on.
// The SRAMs in use form one chain in the order in which the writer took them, from the reader's
// SRAM to the writer's. We number every word that the writer stores since reset, keep for each
// SRAM in use its rank in the chain and the number of its first word, and give every symbol the
// numbers of its first word and of the word after its last, in a copy of the context queue. The
// unread words are then one run of numbers: the symbol being read, the queued symbols in order,
// and the open symbol, up to the writer's next word.
module pool_invariants (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             step,
  input  logic             open_word,
  input  logic             store_step,
  input  logic             current_valid,
  input  logic [2:0]       current_sram,
  input  logic [7:0]       current_addr,
  input  logic             current_linked,
  input  logic [2:0]       previous_sram,
  input  logic             written,
  input  logic             symbol_open,
  input  logic [9:0]       word_count,
  input  logic [2:0]       symbol_start_sram,
  input  logic [7:0]       symbol_start_addr,
  input  logic             claim_taken,

  input  logic             alloc_valid,
  input  logic [2:0]       alloc_sram,
  input  logic             release_valid,
  input  logic [2:0]       release_sram,
  input  logic [5:0]       sram_free,
  input  logic [5:0][2:0]  chain_next,
  input  logic [5:0][7:0]  chain_last,
  input  logic             link_pending,
  input  logic [2:0]       link_from,
  input  logic [2:0]       link_to,

  input  logic             queue_push,
  input  logic             queue_store_push,
  input  logic             queue_head_take,
  input  logic             queue_valid,
  input  logic [38:0]      queue_head,
  input  logic [3:0]       queue_count,
  input  logic [2:0]       queue_read_ptr,
  input  logic [2:0]       queue_write_ptr,
  input  logic [6:0][38:0] queue_entry,

  input  logic             load,
  input  logic             read_issue,
  input  logic             active,
  input  logic [2:0]       sram,
  input  logic [7:0]       addr,
  input  logic             sram_end,
  input  logic [9:0]       remain,
  input  logic             last_word,

  output logic [5:0][2:0]  needed_links,
  output logic [3:0]       reader_place
);

  // Word numbers are kept modulo 2^12. Every number in use lies within the pool's 1,536 words
  // ahead of the reader, so differences between them never wrap.
  localparam int W = 12;

  // Ghost state
  // The invariants are asserted once a core reset has passed (settled), in a later reset too,
  // since the pool's registers then hold what a reset or normal operation left in them. An SRAM
  // takes the next rank when it is allocated, and every rank above the released SRAM's moves down
  // by one when it is released. The queue copy is written exactly where the context queue writes
  // its slots and its head.
  logic              settled;
  logic [5:0][2:0]   rank;
  logic [2:0]        used;
  logic [5:0][W-1:0] origin;
  logic [W-1:0]      write_position;
  logic [W-1:0]      read_position;
  logic [W-1:0]      open_start;
  logic [W-1:0]      reader_stop;
  logic [W-1:0]      head_start;
  logic [W-1:0]      head_stop;
  logic [6:0][W-1:0] slot_start;
  logic [6:0][W-1:0] slot_stop;
  logic [W-1:0]      push_start;
  logic [W-1:0]      push_stop;

  assign push_start = open_word ? write_position : open_start;
  assign push_stop  = write_position + W'(store_step);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rank           <= '0;
      used           <= '0;
      origin         <= '0;
      write_position <= '0;
      read_position  <= '0;
      open_start     <= '0;
      reader_stop    <= '0;
      head_start     <= '0;
      head_stop      <= '0;
      slot_start     <= '0;
      slot_stop      <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (release_valid && rank[i] > rank[release_sram]) begin
          rank[i] <= rank[i] - 3'd1;
        end
      end
      if (alloc_valid) begin
        rank[alloc_sram]   <= used - 3'(release_valid);
        origin[alloc_sram] <= write_position;
      end
      used           <= used + 3'(alloc_valid) - 3'(release_valid);
      write_position <= write_position + W'(store_step);
      read_position  <= read_position + W'(read_issue);
      if (step && open_word) begin
        open_start <= write_position;
      end
      if (load) begin
        reader_stop <= head_stop;
      end
      if (queue_store_push) begin
        slot_start[queue_write_ptr] <= push_start;
        slot_stop[queue_write_ptr]  <= push_stop;
      end
      if (queue_head_take && (queue_count != '0 || queue_push)) begin
        head_start <= (queue_count != '0) ? slot_start[queue_read_ptr] : push_start;
        head_stop  <= (queue_count != '0) ? slot_stop[queue_read_ptr] : push_stop;
      end
    end
  end

  // Chain
  // The writer's open SRAM holds current_addr words, every other one holds words up to the last
  // address that the writer recorded for it.
  logic [5:0]       in_use;
  logic [2:0]       in_use_count;
  logic [5:0][8:0]  size;
  logic [5:0]       has_next;
  logic [5:0][2:0]  next_in_chain;
  logic [5:0]       link_due;
  logic [2:0]       first;

  assign in_use = ~sram_free;

  always_comb begin
    in_use_count = '0;
    first        = '0;
    for (int i = 0; i < 6; i++) begin
      size[i] = (current_valid && current_sram == 3'(i)) ? {1'b0, current_addr}
                                                        : {1'b0, chain_last[i]} + 9'd1;
      in_use_count = in_use_count + 3'(in_use[i]);
      if (in_use[i] && rank[i] == 3'd0) begin
        first = 3'(i);
      end
      has_next[i]      = 1'b0;
      next_in_chain[i] = '0;
      for (int j = 0; j < 6; j++) begin
        if (in_use[j] && rank[j] == rank[i] + 3'd1) begin
          has_next[i]      = 1'b1;
          next_in_chain[i] = 3'(j);
        end
      end
    end
  end

  // A link that the reader may still follow: not the writer's own SRAM's, which is written when
  // the writer moves on, nor the one being written at this edge.
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      link_due[i]     = in_use[i] && has_next[i] && !(link_pending && link_from == 3'(i));
      needed_links[i] = link_due[i] ? chain_next[i] : 3'd0;
    end
  end

  assign reader_place = active ? {sram_end, sram} : 4'd0;

  // Symbols
  // Each slot of the queue, the head and the open symbol, with the SRAM and address of its
  // first word, its count of words and the numbers of its first word and the word after it.
  localparam int HEAD = 7;
  localparam int OPEN = 8;

  logic [8:0]        run_valid;
  logic [8:0][2:0]   run_sram;
  logic [8:0][7:0]   run_addr;
  logic [8:0][9:0]   run_count;
  logic [8:0][W-1:0] run_start;
  logic [8:0][W-1:0] run_stop;
  logic [8:0]        run_placed;
  logic [2:0]        write_slot;
  logic [2:0]        newest;

  always_comb begin
    write_slot = queue_read_ptr;
    for (int k = 0; k < 7; k++) begin
      if (queue_count > 4'(k)) begin
        write_slot = (write_slot == 3'd6) ? 3'd0 : write_slot + 3'd1;
      end
    end
    newest = (write_slot == 3'd0) ? 3'd6 : write_slot - 3'd1;

    for (int i = 0; i < 7; i++) begin
      logic [2:0] distance;
      distance = (3'(i) >= queue_read_ptr) ? 3'(i) - queue_read_ptr
                                           : 3'(i) + 3'd7 - queue_read_ptr;
      run_valid[i] = queue_valid && 4'(distance) < queue_count;
      {run_addr[i], run_sram[i]} = queue_entry[i][38:28];
      run_count[i] = queue_entry[i][15:6];
      run_start[i] = slot_start[i];
      run_stop[i]  = slot_stop[i];
    end
    run_valid[HEAD] = queue_valid;
    {run_addr[HEAD], run_sram[HEAD]} = queue_head[38:28];
    run_count[HEAD] = queue_head[15:6];
    run_start[HEAD] = head_start;
    run_stop[HEAD]  = head_stop;
    run_valid[OPEN] = symbol_open;
    run_sram[OPEN]  = symbol_start_sram;
    run_addr[OPEN]  = symbol_start_addr;
    run_count[OPEN] = word_count;
    run_start[OPEN] = open_start;
    run_stop[OPEN]  = write_position;

    for (int k = 0; k < 9; k++) begin
      run_placed[k] = in_use[run_sram[k]] && 9'(run_addr[k]) < size[run_sram[k]]
                      && run_count[k] != '0
                      && run_start[k] == origin[run_sram[k]] + W'(run_addr[k])
                      && run_stop[k] == run_start[k] + W'(run_count[k]);
    end
  end

  // Order of the symbols: the head follows the symbol being read, slot i follows slot i-1
  // (modulo 7) or the head, and the open symbol follows the newest context.
  logic [W-1:0] reader_end;
  logic [W-1:0] queue_end;
  logic [8:0]   run_follows;

  always_comb begin
    reader_end = active ? reader_stop : read_position;
    queue_end  = (queue_count != '0) ? slot_stop[newest] : queue_valid ? head_stop : reader_end;
    for (int i = 0; i < 7; i++) begin
      run_follows[i] = slot_start[i] == ((3'(i) == queue_read_ptr) ? head_stop
                                                                   : slot_stop[(i + 6) % 7]);
    end
    run_follows[HEAD] = head_start == reader_end;
    run_follows[OPEN] = open_start == queue_end;
  end

  // Spans
  // Each SRAM lies after those of lower rank and before those of higher rank, with at least one
  // word in every SRAM between and at most 256 in each. The writer's next word lies after every
  // SRAM in the same way, the reader's next word inside the first, and the end of every symbol
  // no further ahead of the reader than the writer's next word. These bounds keep the numbers
  // from wrapping.
  logic [5:0]   spans_ordered;
  logic [5:0]   writer_spans;
  logic [W-1:0] read_offset;
  logic [W-1:0] write_ahead;
  logic [W-1:0] reader_ahead;
  logic [8:0]   run_ordered;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      spans_ordered[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (in_use[i] && in_use[j] && rank[i] < rank[j]) begin
          spans_ordered[i] &= origin[j] - origin[i] >= W'(size[i]) + W'(rank[j] - rank[i] - 3'd1)
                              && origin[j] - origin[i] <= W'(rank[j] - rank[i]) * W'(256);
        end
      end
      writer_spans[i] = !in_use[i]
                        || (write_position - origin[i] >= W'(size[i]) + W'(used - rank[i] - 3'd1)
                            && write_position - origin[i] <= W'(used - rank[i]) * W'(256));
    end

    read_offset  = read_position - origin[first];
    write_ahead  = write_position - read_position;
    reader_ahead = reader_end - read_position;
    for (int k = 0; k < 9; k++) begin
      run_ordered[k] = !run_valid[k]
                       || run_stop[k] - read_position <= write_ahead;
    end
  end

  // Terms over every SRAM
  logic ranks_in_range;
  logic ranks_unique;
  logic links_named;
  logic [5:0] origins_follow;

  always_comb begin
    ranks_in_range = 1'b1;
    ranks_unique   = 1'b1;
    links_named    = 1'b1;
    for (int i = 0; i < 6; i++) begin
      ranks_in_range &= !in_use[i] || rank[i] < used;
      for (int j = 0; j < i; j++) begin
        ranks_unique &= !(in_use[i] && in_use[j]) || rank[i] != rank[j];
      end
      links_named &= !(in_use[i] && has_next[i]) || ((link_pending && link_from == 3'(i))
                                                     ? link_to == next_in_chain[i]
                                                     : chain_next[i] == next_in_chain[i]);
      origins_follow[i] = !(in_use[i] && has_next[i])
                          || origin[next_in_chain[i]] == origin[i] + W'(size[i]);
    end
  end

  // Invariants
  always_comb begin
    if (settled) begin
      // in-use SRAMs, their count and their ranks
      free_count: assert (used == in_use_count);
      rank_range: assert (ranks_in_range);
      rank_unique: assert (ranks_unique);

      // the reader's SRAM heads the chain
      reader_first: assert (!active || (in_use[sram] && rank[sram] == 3'd0));
      reader_left: assert (!active || !(current_valid && sram == current_sram));
      reader_count: assert (!active || (remain != '0 && last_word == (remain == 10'd1)
                                        && reader_stop == read_position + W'(remain)));
      reader_address: assert (!active || (addr <= chain_last[sram]
                                          && sram_end == (addr == chain_last[sram])));
      reader_word: assert (!active || read_position == origin[sram] + W'(addr));
      reader_inside: assert (in_use_count == 3'd0 || read_offset < W'(size[first]));

      // the writer's SRAM ends it, and its predecessor is the one it left
      writer_last: assert (in_use_count == 3'd0 || (in_use[current_sram]
                                                    && rank[current_sram] == used - 3'd1));
      writer_open: assert (!current_valid || (in_use[current_sram] && current_addr != 8'd0));
      writer_idle: assert (written || (in_use_count == 3'd0 && current_sram == 3'd0
                                       && !current_valid));
      writer_previous: assert (in_use_count < 3'd2 || (current_linked && in_use[previous_sram]
                                                      && rank[previous_sram] == used - 3'd2));
      writer_word: assert (in_use_count == 3'd0
                           ? write_position == read_position
                           : write_position == origin[current_sram] + W'(size[current_sram]));

      // each in-use SRAM's link names the next one in the chain, once the reader can reach it
      link_register: assert (link_pending ? (written && link_from == previous_sram
                                             && link_to == current_sram && current_valid
                                             && current_addr == 8'd1)
                                          : link_from == current_sram);
      link_next: assert (links_named);
      link_reached: assert (!(active && sram_end && !last_word) || link_due[sram]);
      link_late: assert (!(link_pending && active) || reader_stop != write_position);

      // unread words run without a gap from the reader to the writer
      run_last: assert (symbol_open || queue_end == write_position);
      open_count: assert (!symbol_open || word_count <= 10'd600);
      words_ahead: assert (reader_ahead <= write_ahead && (!active || reader_ahead != '0));

      // context queue
      queue_shape: assert (queue_count <= 4'd7 && queue_read_ptr < 3'd7 && queue_write_ptr < 3'd7
                           && (queue_count == '0 || queue_valid) && queue_write_ptr == write_slot);

      // pool events
      alloc_free: assert (!alloc_valid || (sram_free[alloc_sram]
                                           && !(release_valid && release_sram == alloc_sram)));
      release_first: assert (!release_valid || (in_use[release_sram]
                                                && rank[release_sram] == 3'd0));
    end
  end

  // one assertion for each SRAM and each symbol
  for (genvar i = 0; i < 6; i++) begin : g_sram
    always_comb begin
      if (settled) begin
        origin_next: assert (origins_follow[i]);
        span_order: assert (spans_ordered[i]);
        writer_span: assert (writer_spans[i]);
      end
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_run
    always_comb begin
      if (settled) begin
        symbol_run: assert (!run_valid[k] || (run_placed[k] && run_follows[k]));
        symbol_order: assert (run_ordered[k]);
      end
    end
  end

  // Consequences
  // These follow from the invariants above within one cycle, and are proved that way.
  always_comb begin
    if (settled) begin
      claim_room: assert (!claim_taken || in_use_count <= 3'd2);
    end
  end

endmodule
