// Relation between the design and a copy whose unpaired entries may hold any channel word
//
// The copies may differ only where no output looks: the h and noise fields of an entry whose
// channel-valid flag is clear, the scale derived from them, and the lane stages of a tone that
// read such an entry. Each group of registers below is equal in both copies while its guard
// holds, every other register always is, and the guards are taken from the design's copy.
module lane_relation #(
  parameter int DEPTH = 24
) (
  // Loader
  input  logic             wr0_en,
  input  logic             channel_valid,
  input  logic [63:0]      gold_entry_word,
  input  logic [63:0]      gate_entry_word,

  // Register file
  input  logic [23:0]      channel_pending,
  input  logic [48:0]      gold_channel_staged,
  input  logic [48:0]      gate_channel_staged,
  input  logic [24*49-1:0] gold_channel_words,
  input  logic [24*49-1:0] gate_channel_words,
  input  logic [23:0]      ready,
  input  logic [24*12-1:0] gold_scale_words,
  input  logic [24*12-1:0] gate_scale_words,
  input  logic             scale_staged_valid,
  input  logic [4:0]       scale_staged_entry,
  input  logic [11:0]      gold_scale_staged,
  input  logic [11:0]      gate_scale_staged,

  // Scale unit stages
  input  logic             input_valid,
  input  logic [4:0]       input_entry,
  input  logic [63:0]      gold_input_data,
  input  logic [63:0]      gate_input_data,
  input  logic             square_valid,
  input  logic [4:0]       square_entry,
  input  logic [107:0]     gold_square_data,
  input  logic [107:0]     gate_square_data,
  input  logic             divisor_valid,
  input  logic [4:0]       divisor_entry,
  input  logic [16:0]      gold_divisor,
  input  logic [16:0]      gate_divisor,
  input  logic [7:1]       divide_valid,
  input  logic [34:0]      divide_entry,
  input  logic [7*48-1:0]  gold_divide_data,
  input  logic [7*48-1:0]  gate_divide_data,
  input  logic             wr1_en,
  input  logic [4:0]       wr1_entry,
  input  logic [11:0]      gold_wr1_scale,
  input  logic [11:0]      gate_wr1_scale,

  // Channel-valid flag of each entry as a read port returns it, and the scale stages' guards
  output logic [DEPTH-1:0] flags,
  output logic             input_clean,
  output logic             square_clean,
  output logic             divisor_clean,
  output logic [7:1]       divide_clean,
  output logic             wr1_clean,
  output logic             staged_clean
);

  // Flag of an entry number, with no flag beyond the depth
  function automatic flag_of(input [DEPTH-1:0] flags, input [4:0] entry);
    flag_of = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry == 5'(e)) begin
        flag_of = flags[e];
      end
    end
  endfunction

  for (genvar e = 0; e < DEPTH; e++) begin : g_flag
    assign flags[e] = channel_pending[e] ? gold_channel_staged[48] : gold_channel_words[49*e + 48];
  end

  // Each scale stage by the flag of the entry that it carries
  assign input_clean   = input_valid && flag_of(flags, input_entry);
  assign square_clean  = square_valid && flag_of(flags, square_entry);
  assign divisor_clean = divisor_valid && flag_of(flags, divisor_entry);
  for (genvar s = 1; s <= 7; s++) begin : g_divide
    assign divide_clean[s] = divide_valid[s] && flag_of(flags, divide_entry[5*(s-1) +: 5]);
  end
  assign wr1_clean     = wr1_en && flag_of(flags, wr1_entry);
  assign staged_clean  = scale_staged_valid && flag_of(flags, scale_staged_entry);

  always @* begin
    // Loader's channel word, at its write
    entry_word: assert (!(wr0_en && channel_valid) || gold_entry_word == gate_entry_word);

    // Channel words
    channel_staged: assert (!gold_channel_staged[48] ||
                            gold_channel_staged[47:0] == gate_channel_staged[47:0]);
    for (int e = 0; e < DEPTH; e++) begin
      assert (!gold_channel_words[49*e + 48] ||
              gold_channel_words[49*e +: 48] == gate_channel_words[49*e +: 48]);
    end

    // Scale pipeline
    input_data: assert (!input_clean || gold_input_data == gate_input_data);
    square_data: assert (!square_clean || gold_square_data == gate_square_data);
    divisor: assert (!divisor_clean || gold_divisor == gate_divisor);
    divide_1: assert (!divide_clean[1] || gold_divide_data[0 +: 48] == gate_divide_data[0 +: 48]);
    divide_2: assert (!divide_clean[2] || gold_divide_data[48 +: 48] == gate_divide_data[48 +: 48]);
    divide_3: assert (!divide_clean[3] || gold_divide_data[96 +: 48] == gate_divide_data[96 +: 48]);
    divide_4: assert (!divide_clean[4] || gold_divide_data[144 +: 48] == gate_divide_data[144 +: 48]);
    divide_5: assert (!divide_clean[5] || gold_divide_data[192 +: 48] == gate_divide_data[192 +: 48]);
    divide_6: assert (!divide_clean[6] || gold_divide_data[240 +: 48] == gate_divide_data[240 +: 48]);
    divide_7: assert (!divide_clean[7] || gold_divide_data[288 +: 48] == gate_divide_data[288 +: 48]);
    wr1_scale: assert (!wr1_clean || gold_wr1_scale == gate_wr1_scale);
    scale_staged: assert (!staged_clean || gold_scale_staged == gate_scale_staged);

    // Scale words, once written
    for (int e = 0; e < DEPTH; e++) begin
      assert (!(ready[e] && flags[e]) || gold_scale_words[12*e +: 12] == gate_scale_words[12*e +: 12]);
    end
  end

endmodule

// Relation of one lane's stages
// Up to the rebuild read a stage holds what the combine read returned for its entry, whose flag
// stays as it was, and from there on the apply bit carries that flag.
module lane_relation_lane #(
  parameter int DEPTH = 24
) (
  input  logic [DEPTH-1:0] flags,
  input  logic [10:2]      valid,
  input  logic [29:0]      entry,
  input  logic [10:8]      apply,

  input  logic [59:0]      gold_stage_2,
  input  logic [59:0]      gate_stage_2,
  input  logic [203:0]     gold_stage_3,
  input  logic [203:0]     gate_stage_3,
  input  logic [45:0]      gold_stage_4,
  input  logic [45:0]      gate_stage_4,
  input  logic [43:0]      gold_stage_5,
  input  logic [43:0]      gate_stage_5,
  input  logic [33:0]      gold_stage_6,
  input  logic [33:0]      gate_stage_6,
  input  logic [15:0]      gold_stage_7,
  input  logic [15:0]      gate_stage_7,
  input  logic [63:0]      gold_stage_8,
  input  logic [63:0]      gate_stage_8,
  input  logic [159:0]     gold_stage_9,
  input  logic [159:0]     gate_stage_9,
  input  logic [51:0]      gold_stage_10,
  input  logic [51:0]      gate_stage_10,

  output logic [10:2]      clean
);

  function automatic flag_of(input [DEPTH-1:0] flags, input [4:0] entry);
    flag_of = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry == 5'(e)) begin
        flag_of = flags[e];
      end
    end
  endfunction

  for (genvar k = 2; k <= 7; k++) begin : g_clean
    assign clean[k] = valid[k] && flag_of(flags, entry[5*(k-2) +: 5]);
  end
  assign clean[10:8] = apply;

  always @* begin
    // Combine to rebuild read
    stage_2: assert (!clean[2] || gold_stage_2 == gate_stage_2);
    stage_3: assert (!clean[3] || gold_stage_3 == gate_stage_3);
    stage_4: assert (!clean[4] || gold_stage_4 == gate_stage_4);
    stage_5: assert (!clean[5] || gold_stage_5 == gate_stage_5);
    stage_6: assert (!clean[6] || gold_stage_6 == gate_stage_6);
    stage_7: assert (!clean[7] || gold_stage_7 == gate_stage_7);

    // Rebuild to subtract
    stage_8: assert (!clean[8] || gold_stage_8 == gate_stage_8);
    stage_9: assert (!clean[9] || gold_stage_9 == gate_stage_9);
    stage_10: assert (!clean[10] || gold_stage_10 == gate_stage_10);
  end

endmodule
