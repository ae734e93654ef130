// Invariants of the register-file entries between the channel loader, the scale unit and the reader
module lane_invariants #(
  parameter int DEPTH = 24
) (
  input logic        advance,

  // Loader and its write stages
  input logic        load_valid,
  input logic [4:0]  load_entry,
  input logic [4:0]  entry_next,
  input logic [4:0]  loader_in_flight,
  input logic        room,
  input logic        wr0_en,
  input logic [4:0]  wr0_entry,

  // Scale unit
  input logic        input_valid,
  input logic [4:0]  input_entry,
  input logic        square_valid,
  input logic [4:0]  square_entry,
  input logic        divisor_valid,
  input logic [4:0]  divisor_entry,
  input logic [7:1]  divide_valid,
  input logic [34:0] divide_entry,
  input logic        wr1_en,
  input logic [4:0]  wr1_entry,

  // Register file
  input logic        channel_staged_valid,
  input logic [4:0]  channel_staged_entry,
  input logic [23:0] channel_pending,
  input logic        scale_staged_valid,
  input logic [4:0]  scale_staged_entry,
  input logic [23:0] scale_pending,
  input logic [23:0] ready,

  // Reader and the word stages up to the rebuild read
  input logic [4:0]  reader_entry,
  input logic [4:0]  reader_in_flight,
  input logic [2:0]  rb_word,
  input logic        active,
  input logic        read_valid_0,
  input logic [4:0]  read_entry_0,
  input logic        read_rb_last_0,
  input logic        valid_1,
  input logic [4:0]  lane0_entry_1,
  input logic [4:0]  lane1_entry_1,
  input logic        rb_last_1,
  input logic [10:2] lane0_valid,
  input logic [10:2] lane1_valid,
  input logic [29:0] lane0_entry,
  input logic [29:0] lane1_entry,
  input logic [7:2]  lane0_rb_last
);

  // Entry n places before e, modulo the depth (e below the depth, n at most the depth)
  function automatic [4:0] back(input [4:0] e, input [5:0] n);
    back = ({1'b0, e} >= n) ? 5'({1'b0, e} - n) : 5'({1'b0, e} + 6'(DEPTH) - n);
  endfunction

  // Entry e, n places on, is entry f (e and f below the depth, n below twice the depth)
  function automatic ahead(input [4:0] e, input [5:0] n, input [4:0] f);
    logic [6:0] sum;
    begin
      sum = {2'b00, e} + {1'b0, n};
      ahead = e < 5'(DEPTH) && (sum == {2'b00, f} || sum == {2'b00, f} + 7'(DEPTH) ||
                                sum == {2'b00, f} + 7'(2 * DEPTH));
    end
  endfunction

  // Write stages, youngest first
  // W0 is the loader's store read, W1 the entry write and scale request, W2 the staged channel
  // word beside the scale unit's input, W3 to W12 the scale pipeline and W13 the staged scale.
  localparam int WRITE_STAGES = 14;

  logic       write_valid [WRITE_STAGES];
  logic [4:0] write_entry [WRITE_STAGES];

  always @* begin
    write_valid[0]  = load_valid;
    write_entry[0]  = load_entry;
    write_valid[1]  = wr0_en;
    write_entry[1]  = wr0_entry;
    write_valid[2]  = input_valid;
    write_entry[2]  = input_entry;
    write_valid[3]  = square_valid;
    write_entry[3]  = square_entry;
    write_valid[4]  = divisor_valid;
    write_entry[4]  = divisor_entry;
    for (int s = 1; s <= 7; s++) begin
      write_valid[4 + s] = divide_valid[s];
      write_entry[4 + s] = divide_entry[5*(s-1) +: 5];
    end
    write_valid[12] = wr1_en;
    write_entry[12] = wr1_entry;
    write_valid[13] = scale_staged_valid;
    write_entry[13] = scale_staged_entry;
  end

  // Word stages, youngest first
  // P0 is the reader's edge 0, P1 the tone buffer's edge 1 and P2 to P7 lane 0's stages up to
  // the rebuild read, where the RB's last word frees its entry.
  localparam int WORD_STAGES = 8;

  logic       word_valid [WORD_STAGES];
  logic [4:0] word_entry [WORD_STAGES];
  logic       word_last  [WORD_STAGES];

  always @* begin
    word_valid[0] = read_valid_0;
    word_entry[0] = read_entry_0;
    word_last[0]  = read_rb_last_0;
    word_valid[1] = valid_1;
    word_entry[1] = lane0_entry_1;
    word_last[1]  = rb_last_1;
    for (int k = 2; k <= 7; k++) begin
      word_valid[k] = lane0_valid[k];
      word_entry[k] = lane0_entry[5*(k-2) +: 5];
      word_last[k]  = lane0_rb_last[k];
    end
  end

  // Counts
  logic [5:0] writes_to [WRITE_STAGES];
  logic [5:0] lasts_to  [WORD_STAGES];
  logic [5:0] pending_count;
  logic [5:0] ready_count;
  logic       mid_rb;
  logic [4:0] loader_oldest;
  logic [4:0] reader_oldest;

  always @* begin
    for (int k = 0; k < WRITE_STAGES; k++) begin
      writes_to[k] = ((k == 0) ? 6'd0 : writes_to[k-1]) + {5'd0, write_valid[k]};
    end
    for (int k = 0; k < WORD_STAGES; k++) begin
      lasts_to[k] = ((k == 0) ? 6'd0 : lasts_to[k-1]) + {5'd0, word_valid[k] & word_last[k]};
    end
    pending_count = writes_to[WRITE_STAGES-1];
    ready_count   = {1'b0, loader_in_flight} - pending_count;
  end

  // Places of each entry back from the loader's next one, from 1 to the depth
  logic [5:0] distance [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_distance
    assign distance[e] = (entry_next > 5'(e)) ? 6'(entry_next - 5'(e)) : 6'(entry_next) + 6'(DEPTH) - 6'(e);
  end

  assign mid_rb        = rb_word != 3'd0;
  assign loader_oldest = back(entry_next, {1'b0, loader_in_flight});
  assign reader_oldest = back(reader_entry, lasts_to[WORD_STAGES-1]);

  always @* begin
    // Ranges
    assert (entry_next < 5'(DEPTH));
    assert (reader_entry < 5'(DEPTH));
    assert (loader_in_flight <= 5'(DEPTH));
    assert (rb_word <= 3'd5);
    assert (!room || loader_in_flight != 5'(DEPTH));

    // Loader's count: entries on their way to the array, and ready entries behind them
    assert (pending_count <= {1'b0, loader_in_flight});

    // Write stages hold the latest entries in order, one stage per entry
    for (int k = 0; k < WRITE_STAGES; k++) begin
      assert (!write_valid[k] || ahead(write_entry[k], writes_to[k], entry_next));
    end

    // The ready entries are the oldest of the loader's, behind those with a write pending
    for (int e = 0; e < DEPTH; e++) begin
      assert (ready[e] == (distance[e] > pending_count && distance[e] <= {1'b0, loader_in_flight}));
    end

    // Staging registers and their one-hot copies
    assert (channel_staged_valid == input_valid);
    assert (!input_valid || channel_staged_entry == input_entry);
    for (int e = 0; e < DEPTH; e++) begin
      assert (channel_pending[e] == (channel_staged_valid && channel_staged_entry == 5'(e)));
      assert (scale_pending[e] == (scale_staged_valid && scale_staged_entry == 5'(e)));
    end

    // A word at edge 0 always moves on, since a read goes out only ahead of an advancing edge
    assert (!read_valid_0 || advance);

    // Reader's count: RBs with their last word in a word stage, and the RB being read
    assert (!mid_rb || active);
    assert (reader_in_flight == lasts_to[WORD_STAGES-1] + {5'd0, mid_rb});

    // Each word stage holds the entry of its RB, counted back from the reader's entry, and a
    // word with no RB end in its own or a younger stage belongs to the RB being read
    for (int k = 0; k < WORD_STAGES; k++) begin
      assert (!word_valid[k] || ahead(word_entry[k], lasts_to[k], reader_entry));
      assert (!word_valid[k] || lasts_to[k] != 6'd0 || mid_rb);
    end

    // Both sides free the same entries, and the reader holds only ready ones
    assert (reader_oldest == loader_oldest);
    assert ({1'b0, reader_in_flight} <= ready_count);

    // Lane 1 follows lane 0, and keeps no RB ends since it frees nothing
    assert (lane1_entry_1 == lane0_entry_1);
    assert (lane1_valid == lane0_valid);
    assert (lane1_entry == lane0_entry);
  end

endmodule
