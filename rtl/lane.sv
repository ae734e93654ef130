// Cancellation lane, one tone of both antennas per cycle.
// The tone is combined with its RB's interferer channel into a saturated QPSK LLR
// pair, which the tanh table turns into a soft symbol. The soft symbol is passed
// back through the channel, and the rebuilt interferer is subtracted from both
// antennas where the tone is to be cancelled. Stage registers are named by the
// edge that loads them, counted from the tone SRAM read, and all move on advance.
module lane #(
  parameter  int RF_DEPTH = 16,
  localparam int ENTRY_W  = $clog2(RF_DEPTH)
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               in_valid,
  input  logic [47:0]        in_tone,
  input  logic               in_cancel,
  input  logic [ENTRY_W-1:0] in_entry,
  input  logic               in_rb_last,

  output logic [ENTRY_W-1:0] comb_rd_addr,
  input  logic [63:0]        comb_rd_data,
  output logic [ENTRY_W-1:0] rebuild_rd_addr,
  input  logic [63:0]        rebuild_rd_data,

  output logic               free_valid,
  output logic [ENTRY_W-1:0] free_entry,

  output logic               out_valid,
  output logic [47:0]        out_tone
);

  // Valid bits
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;
  logic valid_8;
  logic valid_9;
  logic valid_10;
  logic valid_11;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_2  <= 1'b0;
      valid_3  <= 1'b0;
      valid_4  <= 1'b0;
      valid_5  <= 1'b0;
      valid_6  <= 1'b0;
      valid_7  <= 1'b0;
      valid_8  <= 1'b0;
      valid_9  <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else if (advance) begin
      valid_2  <= in_valid;
      valid_3  <= valid_2;
      valid_4  <= valid_3;
      valid_5  <= valid_4;
      valid_6  <= valid_5;
      valid_7  <= valid_6;
      valid_8  <= valid_7;
      valid_9  <= valid_8;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
    end
  end

  // Stage clock gates
  logic [11:2] stage_clk;
  logic [11:2] stage_load;

  assign stage_load[2]  = (advance & in_valid) | core_reset;
  assign stage_load[3]  = (advance & valid_2) | core_reset;
  assign stage_load[4]  = (advance & valid_3) | core_reset;
  assign stage_load[5]  = (advance & valid_4) | core_reset;
  assign stage_load[6]  = (advance & valid_5) | core_reset;
  assign stage_load[7]  = (advance & valid_6) | core_reset;
  assign stage_load[8]  = (advance & valid_7) | core_reset;
  assign stage_load[9]  = (advance & valid_8) | core_reset;
  assign stage_load[10] = (advance & valid_9) | core_reset;
  assign stage_load[11] = (advance & valid_10) | core_reset;

  for (genvar k = 2; k <= 11; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Edge 2: tone, entry and combine read
  logic [47:0]        tone_2;
  logic               cancel_2;
  logic [ENTRY_W-1:0] entry_2;
  logic               rb_last_2;
  logic [47:0]        channel_2;
  logic [11:0]        scale_2;

  assign comb_rd_addr = in_entry;

  always_ff @(posedge stage_clk[2]) begin
    if (core_reset) begin
      tone_2    <= '0;
      cancel_2  <= 1'b0;
      entry_2   <= '0;
      rb_last_2 <= 1'b0;
      channel_2 <= '0;
      scale_2   <= '0;
    end else begin
      tone_2    <= in_tone;
      cancel_2  <= in_cancel;
      entry_2   <= in_entry;
      rb_last_2 <= in_rb_last;
      channel_2 <= comb_rd_data[47:0];
      scale_2   <= comb_rd_data[59:48];
    end
  end

  // Edge 3: combine products
  // Each product is named by its channel part, then its tone part (iq is hI * yQ).
  logic signed [11:0] y_i_2 [2];
  logic signed [11:0] y_q_2 [2];
  logic signed [11:0] h_i_2 [2];
  logic signed [11:0] h_q_2 [2];

  for (genvar a = 0; a < 2; a++) begin : g_combine_operands
    assign y_i_2[a] = tone_2[24*a +: 12];
    assign y_q_2[a] = tone_2[24*a + 12 +: 12];
    assign h_i_2[a] = channel_2[24*a +: 12];
    assign h_q_2[a] = channel_2[24*a + 12 +: 12];
  end

  logic signed [23:0] combine_ii_3 [2];
  logic signed [23:0] combine_qq_3 [2];
  logic signed [23:0] combine_iq_3 [2];
  logic signed [23:0] combine_qi_3 [2];
  logic [47:0]        tone_3;
  logic               cancel_3;
  logic [ENTRY_W-1:0] entry_3;
  logic               rb_last_3;
  logic [11:0]        scale_3;

  always_ff @(posedge stage_clk[3]) begin
    if (core_reset) begin
      for (int a = 0; a < 2; a++) begin
        combine_ii_3[a] <= '0;
        combine_qq_3[a] <= '0;
        combine_iq_3[a] <= '0;
        combine_qi_3[a] <= '0;
      end
      tone_3    <= '0;
      cancel_3  <= 1'b0;
      entry_3   <= '0;
      rb_last_3 <= 1'b0;
      scale_3   <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        combine_ii_3[a] <= h_i_2[a] * y_i_2[a];
        combine_qq_3[a] <= h_q_2[a] * y_q_2[a];
        combine_iq_3[a] <= h_i_2[a] * y_q_2[a];
        combine_qi_3[a] <= h_q_2[a] * y_i_2[a];
      end
      tone_3    <= tone_2;
      cancel_3  <= cancel_2;
      entry_3   <= entry_2;
      rb_last_3 <= rb_last_2;
      scale_3   <= scale_2;
    end
  end

  // Edge 4: combine sums
  // Bits below 2^9 cannot change rnd(z, 10), so only z[25:9] is kept.
  logic signed [25:0] combine_sum_i;
  logic signed [25:0] combine_sum_q;
  logic signed [16:0] combine_i_4;
  logic signed [16:0] combine_q_4;
  logic [47:0]        tone_4;
  logic               cancel_4;
  logic [ENTRY_W-1:0] entry_4;
  logic               rb_last_4;
  logic [11:0]        scale_4;

  assign combine_sum_i = combine_ii_3[0] + combine_qq_3[0] + combine_ii_3[1] + combine_qq_3[1];
  assign combine_sum_q = combine_iq_3[0] - combine_qi_3[0] + combine_iq_3[1] - combine_qi_3[1];

  always_ff @(posedge stage_clk[4]) begin
    if (core_reset) begin
      combine_i_4 <= '0;
      combine_q_4 <= '0;
      tone_4      <= '0;
      cancel_4    <= 1'b0;
      entry_4     <= '0;
      rb_last_4   <= 1'b0;
      scale_4     <= '0;
    end else begin
      combine_i_4 <= combine_sum_i[25:9];
      combine_q_4 <= combine_sum_q[25:9];
      tone_4      <= tone_3;
      cancel_4    <= cancel_3;
      entry_4     <= entry_3;
      rb_last_4   <= rb_last_3;
      scale_4     <= scale_3;
    end
  end

  // Edge 5: combine rounding
  // Each product is at most 2^22 in magnitude, so the rounded sum lies within
  // +-2^14 and the 16-bit saturation can never clip. We keep the bits as they are.
  logic signed [16:0] combine_round_i;
  logic signed [16:0] combine_round_q;
  logic signed [15:0] combine_i_5;
  logic signed [15:0] combine_q_5;
  logic [47:0]        tone_5;
  logic               cancel_5;
  logic [ENTRY_W-1:0] entry_5;
  logic               rb_last_5;
  logic [11:0]        scale_5;

  assign combine_round_i = combine_i_4 + 17'sd1;
  assign combine_round_q = combine_q_4 + 17'sd1;

  always_ff @(posedge stage_clk[5]) begin
    if (core_reset) begin
      combine_i_5 <= '0;
      combine_q_5 <= '0;
      tone_5      <= '0;
      cancel_5    <= 1'b0;
      entry_5     <= '0;
      rb_last_5   <= 1'b0;
      scale_5     <= '0;
    end else begin
      combine_i_5 <= combine_round_i[16:1];
      combine_q_5 <= combine_round_q[16:1];
      tone_5      <= tone_4;
      cancel_5    <= cancel_4;
      entry_5     <= entry_4;
      rb_last_5   <= rb_last_4;
      scale_5     <= scale_4;
    end
  end

  // Edge 6: LLR products
  // Bits below 2^11 cannot change rnd(p, 12), so only p[27:11] is kept.
  logic signed [12:0] scale_operand;
  logic signed [27:0] llr_full_i;
  logic signed [27:0] llr_full_q;
  logic signed [16:0] llr_product_i_6;
  logic signed [16:0] llr_product_q_6;
  logic [47:0]        tone_6;
  logic               cancel_6;
  logic [ENTRY_W-1:0] entry_6;
  logic               rb_last_6;

  assign scale_operand = {1'b0, scale_5};
  assign llr_full_i    = combine_i_5 * scale_operand;
  assign llr_full_q    = combine_q_5 * scale_operand;

  always_ff @(posedge stage_clk[6]) begin
    if (core_reset) begin
      llr_product_i_6 <= '0;
      llr_product_q_6 <= '0;
      tone_6          <= '0;
      cancel_6        <= 1'b0;
      entry_6         <= '0;
      rb_last_6       <= 1'b0;
    end else begin
      llr_product_i_6 <= llr_full_i[27:11];
      llr_product_q_6 <= llr_full_q[27:11];
      tone_6          <= tone_5;
      cancel_6        <= cancel_5;
      entry_6         <= entry_5;
      rb_last_6       <= rb_last_5;
    end
  end

  // Edge 7: LLR rounding and saturation
  logic signed [16:0] llr_round_i;
  logic signed [16:0] llr_round_q;
  logic signed [7:0]  llr_sat_i;
  logic signed [7:0]  llr_sat_q;
  logic signed [7:0]  llr_i_7;
  logic signed [7:0]  llr_q_7;
  logic [47:0]        tone_7;
  logic               cancel_7;
  logic [ENTRY_W-1:0] entry_7;
  logic               rb_last_7;

  assign llr_round_i = (llr_product_i_6 + 17'sd1) >>> 1;
  assign llr_round_q = (llr_product_q_6 + 17'sd1) >>> 1;

  always_comb begin
    if (llr_round_i > 17'sd127) begin
      llr_sat_i = 8'sd127;
    end else if (llr_round_i < -17'sd128) begin
      llr_sat_i = -8'sd128;
    end else begin
      llr_sat_i = llr_round_i[7:0];
    end
  end

  always_comb begin
    if (llr_round_q > 17'sd127) begin
      llr_sat_q = 8'sd127;
    end else if (llr_round_q < -17'sd128) begin
      llr_sat_q = -8'sd128;
    end else begin
      llr_sat_q = llr_round_q[7:0];
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    if (core_reset) begin
      llr_i_7   <= '0;
      llr_q_7   <= '0;
      tone_7    <= '0;
      cancel_7  <= 1'b0;
      entry_7   <= '0;
      rb_last_7 <= 1'b0;
    end else begin
      llr_i_7   <= llr_sat_i;
      llr_q_7   <= llr_sat_q;
      tone_7    <= tone_6;
      cancel_7  <= cancel_6;
      entry_7   <= entry_6;
      rb_last_7 <= rb_last_6;
    end
  end

  // Entry release
  assign rebuild_rd_addr = entry_7;
  assign free_valid      = advance & valid_7 & rb_last_7;
  assign free_entry      = entry_7;

  // Edge 8: soft symbols and rebuild read
  logic [7:0]        soft_i;
  logic [7:0]        soft_q;
  logic signed [7:0] soft_i_8;
  logic signed [7:0] soft_q_8;
  logic [47:0]       channel_8;
  logic              apply_8;
  logic [47:0]       tone_8;

  tanh_rom u_tanh_i (
    .llr         (llr_i_7),
    .soft_symbol (soft_i)
  );

  tanh_rom u_tanh_q (
    .llr         (llr_q_7),
    .soft_symbol (soft_q)
  );

  always_ff @(posedge stage_clk[8]) begin
    if (core_reset) begin
      soft_i_8  <= '0;
      soft_q_8  <= '0;
      channel_8 <= '0;
      apply_8   <= 1'b0;
      tone_8    <= '0;
    end else begin
      soft_i_8  <= soft_i;
      soft_q_8  <= soft_q;
      channel_8 <= rebuild_rd_data[47:0];
      apply_8   <= cancel_7 & rebuild_rd_data[60];
      tone_8    <= tone_7;
    end
  end

  // Edge 9: rebuild products
  logic signed [11:0] rebuild_h_i [2];
  logic signed [11:0] rebuild_h_q [2];

  for (genvar a = 0; a < 2; a++) begin : g_rebuild_operands
    assign rebuild_h_i[a] = channel_8[24*a +: 12];
    assign rebuild_h_q[a] = channel_8[24*a + 12 +: 12];
  end

  logic signed [19:0] rebuild_ii_9 [2];
  logic signed [19:0] rebuild_qq_9 [2];
  logic signed [19:0] rebuild_iq_9 [2];
  logic signed [19:0] rebuild_qi_9 [2];
  logic               apply_9;
  logic [47:0]        tone_9;

  always_ff @(posedge stage_clk[9]) begin
    if (core_reset) begin
      for (int a = 0; a < 2; a++) begin
        rebuild_ii_9[a] <= '0;
        rebuild_qq_9[a] <= '0;
        rebuild_iq_9[a] <= '0;
        rebuild_qi_9[a] <= '0;
      end
      apply_9 <= 1'b0;
      tone_9  <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        rebuild_ii_9[a] <= rebuild_h_i[a] * soft_i_8;
        rebuild_qq_9[a] <= rebuild_h_q[a] * soft_q_8;
        rebuild_iq_9[a] <= rebuild_h_i[a] * soft_q_8;
        rebuild_qi_9[a] <= rebuild_h_q[a] * soft_i_8;
      end
      apply_9 <= apply_8;
      tone_9  <= tone_8;
    end
  end

  // Edge 10: rebuilt interferer, rounded
  logic signed [19:0] rebuild_i [2];
  logic signed [19:0] rebuild_q [2];
  logic signed [12:0] interferer_i_10 [2];
  logic signed [12:0] interferer_q_10 [2];
  logic               apply_10;
  logic [47:0]        tone_10;

  for (genvar a = 0; a < 2; a++) begin : g_rebuild_sums
    assign rebuild_i[a] = rebuild_ii_9[a] - rebuild_qq_9[a] + 20'sd64;
    assign rebuild_q[a] = rebuild_iq_9[a] + rebuild_qi_9[a] + 20'sd64;
  end

  always_ff @(posedge stage_clk[10]) begin
    if (core_reset) begin
      for (int a = 0; a < 2; a++) begin
        interferer_i_10[a] <= '0;
        interferer_q_10[a] <= '0;
      end
      apply_10 <= 1'b0;
      tone_10  <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        interferer_i_10[a] <= rebuild_i[a][19:7];
        interferer_q_10[a] <= rebuild_q[a][19:7];
      end
      apply_10 <= apply_9;
      tone_10  <= tone_9;
    end
  end

  // Edge 11: subtract, saturate and select
  logic signed [13:0] difference [4];
  logic [47:0]        cleaned;

  for (genvar a = 0; a < 2; a++) begin : g_subtract
    assign difference[2*a]     = $signed(tone_10[24*a +: 12]) - interferer_i_10[a];
    assign difference[2*a + 1] = $signed(tone_10[24*a + 12 +: 12]) - interferer_q_10[a];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (difference[c] > 14'sd2047) begin
        cleaned[12*c +: 12] = 12'h7ff;
      end else if (difference[c] < -14'sd2048) begin
        cleaned[12*c +: 12] = 12'h800;
      end else begin
        cleaned[12*c +: 12] = difference[c][11:0];
      end
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    if (core_reset) begin
      out_tone <= '0;
    end else if (apply_10) begin
      out_tone <= cleaned;
    end else begin
      out_tone <= tone_10;
    end
  end

  assign out_valid = valid_11;

endmodule
