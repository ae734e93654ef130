// Upwelling-SLIC, the symbol-level interference canceller
module slic #(
  parameter  int RF_DEPTH = 24,
  localparam int ENTRY_W  = $clog2(RF_DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [95:0] tone_in_data,
  input  logic        tone_in_valid,
  output logic        tone_in_ready,
  input  logic        tone_in_first,
  input  logic        tone_in_last,
  input  logic [1:0]  tone_in_carrier,
  input  logic [3:0]  tone_in_symbol,

  input  logic [63:0] chan_in_data,
  input  logic        chan_in_valid,
  output logic        chan_in_ready,
  input  logic        chan_in_first,
  input  logic        chan_in_last,
  input  logic [1:0]  chan_in_carrier,
  input  logic [3:0]  chan_in_symbol,

  output logic [95:0] tone_out_data,
  output logic        tone_out_valid,
  input  logic        tone_out_ready,
  output logic        tone_out_first,
  output logic        tone_out_last,
  output logic [1:0]  tone_out_carrier,
  output logic [3:0]  tone_out_symbol,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Resets
  logic rst_n_sync;
  logic presetn_sync;
  logic core_reset;
  logic apb_reset;

  sync_cell u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  sync_cell u_apb_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (presetn_sync)
  );

  assign core_reset = ~rst_n_sync;
  assign apb_reset  = ~presetn_sync;

  // Configuration and status
  logic [3:0]   cfg_enable;
  logic [7:0]   cfg_length;
  logic [191:0] cfg_mask;
  logic         at_boundary;
  logic         pair_error_pulse;
  logic         len_error_pulse;
  logic         symbol_closed_pulse;

  apb_config u_apb_config (
    .pclk                (pclk),
    .apb_reset           (apb_reset),
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .cfg_enable          (cfg_enable),
    .cfg_length          (cfg_length),
    .cfg_mask            (cfg_mask),
    .at_boundary         (at_boundary),
    .pair_error_pulse    (pair_error_pulse),
    .len_error_pulse     (len_error_pulse),
    .symbol_closed_pulse (symbol_closed_pulse)
  );

  // Tone input and buffer
  logic               ld_open;
  logic               ld_rb_done;
  logic               ld_close;
  logic [1:0]         ld_carrier;
  logic [3:0]         ld_symbol;

  logic [5:0]         sram_free;
  logic               claim_start;
  logic [2:0]         claim_start_sram;
  logic               claim_follow;
  logic [2:0]         claim_follow_sram;
  logic               claim_taken;
  logic               alloc_valid;
  logic [2:0]         alloc_sram;
  logic               link_valid;
  logic [2:0]         link_sram;
  logic               leave_valid;
  logic [2:0]         leave_sram;
  logic [7:0]         leave_last;
  logic               release_valid;
  logic [2:0]         release_sram;
  logic [5:0][2:0]    chain_next;
  logic [5:0][7:0]    chain_last;

  logic [5:0]         write_select;
  logic [7:0]         write_addr;
  logic [95:0]        write_data;
  logic [5:0]         read_select;
  logic [7:0]         read_addr;
  logic               read_issue;

  logic               context_push;
  logic [1:0]         context_push_carrier;
  logic [3:0]         context_push_symbol;
  logic [9:0]         context_push_count;
  logic [11:0]        context_push_mask;
  logic [2:0]         context_push_start_sram;
  logic [7:0]         context_push_start_addr;
  logic               context_full;
  logic               context_pop;
  logic               context_valid;
  logic [1:0]         context_carrier;
  logic [3:0]         context_symbol;
  logic [9:0]         context_count;
  logic [11:0]        context_mask;
  logic [2:0]         context_start_sram;
  logic [7:0]         context_start_addr;

  tone_ingress u_tone_ingress (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .tone_in_data        (tone_in_data),
    .tone_in_valid       (tone_in_valid),
    .tone_in_ready       (tone_in_ready),
    .tone_in_first       (tone_in_first),
    .tone_in_last        (tone_in_last),
    .tone_in_carrier     (tone_in_carrier),
    .tone_in_symbol      (tone_in_symbol),
    .cfg_enable          (cfg_enable),
    .cfg_length          (cfg_length),
    .cfg_mask            (cfg_mask),
    .at_boundary         (at_boundary),
    .len_error_pulse     (len_error_pulse),
    .symbol_closed_pulse (symbol_closed_pulse),
    .ld_open             (ld_open),
    .ld_rb_done          (ld_rb_done),
    .ld_close            (ld_close),
    .ld_carrier          (ld_carrier),
    .ld_symbol           (ld_symbol),
    .sram_free           (sram_free),
    .claim_start         (claim_start),
    .claim_start_sram    (claim_start_sram),
    .claim_follow        (claim_follow),
    .claim_follow_sram   (claim_follow_sram),
    .claim_taken         (claim_taken),
    .alloc_valid         (alloc_valid),
    .alloc_sram          (alloc_sram),
    .link_valid          (link_valid),
    .link_sram           (link_sram),
    .leave_valid         (leave_valid),
    .leave_sram          (leave_sram),
    .leave_last          (leave_last),
    .write_select        (write_select),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .context_full        (context_full),
    .context_push        (context_push),
    .context_carrier     (context_push_carrier),
    .context_symbol      (context_push_symbol),
    .context_count       (context_push_count),
    .context_mask        (context_push_mask),
    .context_start_sram  (context_push_start_sram),
    .context_start_addr  (context_push_start_addr)
  );

  // Read side
  logic                advance;
  logic                advance_next;
  logic [RF_DEPTH-1:0] entry_ready;
  logic                free_valid;
  logic [ENTRY_W-1:0]  free_entry;

  logic                read_valid_0;
  logic [5:0]          read_select_0;
  logic [1:0]          read_cancel_0;
  logic [ENTRY_W-1:0]  read_entry_0;
  logic                read_rb_last_0;
  logic                read_first_0;
  logic                read_last_0;
  logic [1:0]          read_carrier_0;
  logic [3:0]          read_symbol_0;

  read_control #(
    .RF_DEPTH (RF_DEPTH)
  ) u_read_control (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .advance_next       (advance_next),
    .entry_ready        (entry_ready),
    .free_valid         (free_valid),
    .context_valid      (context_valid),
    .context_carrier    (context_carrier),
    .context_symbol     (context_symbol),
    .context_count      (context_count),
    .context_mask       (context_mask),
    .context_start_sram (context_start_sram),
    .context_start_addr (context_start_addr),
    .context_pop        (context_pop),
    .chain_next         (chain_next),
    .chain_last         (chain_last),
    .claim_taken        (claim_taken),
    .claim_last         (leave_last),
    .read_select        (read_select),
    .read_addr          (read_addr),
    .read_issue         (read_issue),
    .release_valid      (release_valid),
    .release_sram       (release_sram),
    .claim_start        (claim_start),
    .claim_start_sram   (claim_start_sram),
    .claim_follow       (claim_follow),
    .claim_follow_sram  (claim_follow_sram),
    .read_valid_0       (read_valid_0),
    .read_select_0      (read_select_0),
    .read_cancel_0      (read_cancel_0),
    .read_entry_0       (read_entry_0),
    .read_rb_last_0     (read_rb_last_0),
    .read_first_0       (read_first_0),
    .read_last_0        (read_last_0),
    .read_carrier_0     (read_carrier_0),
    .read_symbol_0      (read_symbol_0)
  );

  logic               valid_1;
  logic [95:0]        tone_1;
  logic [1:0]         cancel_1;
  logic [ENTRY_W-1:0] lane0_entry_1;
  logic [ENTRY_W-1:0] lane1_entry_1;
  logic               rb_last_1;
  logic               first_1;
  logic               last_1;
  logic [1:0]         carrier_1;
  logic [3:0]         symbol_1;

  tone_buffer #(
    .RF_DEPTH (RF_DEPTH)
  ) u_tone_buffer (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .advance                 (advance),
    .write_select            (write_select),
    .write_addr              (write_addr),
    .write_data              (write_data),
    .read_select             (read_select),
    .read_addr               (read_addr),
    .read_issue              (read_issue),
    .alloc_valid             (alloc_valid),
    .alloc_sram              (alloc_sram),
    .link_valid              (link_valid),
    .link_sram               (link_sram),
    .leave_valid             (leave_valid),
    .leave_sram              (leave_sram),
    .leave_last              (leave_last),
    .release_valid           (release_valid),
    .release_sram            (release_sram),
    .sram_free               (sram_free),
    .chain_next              (chain_next),
    .chain_last              (chain_last),
    .context_push            (context_push),
    .context_push_carrier    (context_push_carrier),
    .context_push_symbol     (context_push_symbol),
    .context_push_count      (context_push_count),
    .context_push_mask       (context_push_mask),
    .context_push_start_sram (context_push_start_sram),
    .context_push_start_addr (context_push_start_addr),
    .context_full            (context_full),
    .context_pop             (context_pop),
    .context_valid           (context_valid),
    .context_carrier         (context_carrier),
    .context_symbol          (context_symbol),
    .context_count           (context_count),
    .context_mask            (context_mask),
    .context_start_sram      (context_start_sram),
    .context_start_addr      (context_start_addr),
    .read_valid_0            (read_valid_0),
    .read_select_0           (read_select_0),
    .read_cancel_0           (read_cancel_0),
    .read_entry_0            (read_entry_0),
    .read_rb_last_0          (read_rb_last_0),
    .read_first_0            (read_first_0),
    .read_last_0             (read_last_0),
    .read_carrier_0          (read_carrier_0),
    .read_symbol_0           (read_symbol_0),
    .valid_1                 (valid_1),
    .tone_1                  (tone_1),
    .cancel_1                (cancel_1),
    .lane0_entry_1           (lane0_entry_1),
    .lane1_entry_1           (lane1_entry_1),
    .rb_last_1               (rb_last_1),
    .first_1                 (first_1),
    .last_1                  (last_1),
    .carrier_1               (carrier_1),
    .symbol_1                (symbol_1)
  );

  // Channel path
  logic               head_valid;
  logic               head_first;
  logic               head_last;
  logic [1:0]         head_carrier;
  logic [3:0]         head_symbol;
  logic               head_pop;
  logic               head_read;
  logic               store_ce;
  logic               store_we;
  logic [6:0]         store_addr;
  logic [63:0]        store_wdata;
  logic [63:0]        store_rdata;

  logic               wr0_en;
  logic [ENTRY_W-1:0] wr0_entry;
  logic [23:0]        wr0_h0;
  logic [23:0]        wr0_h1;
  logic [3:0]         wr0_flags;
  logic               sc_valid;
  logic [ENTRY_W-1:0] sc_entry;
  logic [23:0]        sc_h0;
  logic [23:0]        sc_h1;
  logic [15:0]        sc_noise;
  logic               wr1_en;
  logic [ENTRY_W-1:0] wr1_entry;
  logic [11:0]        wr1_scale;

  chan_ingress u_chan_ingress (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .chan_in_data    (chan_in_data),
    .chan_in_valid   (chan_in_valid),
    .chan_in_ready   (chan_in_ready),
    .chan_in_first   (chan_in_first),
    .chan_in_last    (chan_in_last),
    .chan_in_carrier (chan_in_carrier),
    .chan_in_symbol  (chan_in_symbol),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_carrier    (head_carrier),
    .head_symbol     (head_symbol),
    .head_pop        (head_pop),
    .head_read       (head_read),
    .store_ce        (store_ce),
    .store_we        (store_we),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata)
  );

  chan_store u_chan_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  chan_loader #(
    .RF_DEPTH (RF_DEPTH)
  ) u_chan_loader (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .ld_open          (ld_open),
    .ld_rb_done       (ld_rb_done),
    .ld_close         (ld_close),
    .ld_carrier       (ld_carrier),
    .ld_symbol        (ld_symbol),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_carrier     (head_carrier),
    .head_symbol      (head_symbol),
    .head_pop         (head_pop),
    .head_read        (head_read),
    .store_rdata      (store_rdata),
    .free_valid       (free_valid),
    .wr0_en           (wr0_en),
    .wr0_entry        (wr0_entry),
    .wr0_h0           (wr0_h0),
    .wr0_h1           (wr0_h1),
    .wr0_flags        (wr0_flags),
    .sc_valid         (sc_valid),
    .sc_entry         (sc_entry),
    .sc_h0            (sc_h0),
    .sc_h1            (sc_h1),
    .sc_noise         (sc_noise),
    .pair_error_pulse (pair_error_pulse)
  );

  scale_unit #(
    .RF_DEPTH (RF_DEPTH)
  ) u_scale_unit (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .sc_valid   (sc_valid),
    .sc_entry   (sc_entry),
    .sc_h0      (sc_h0),
    .sc_h1      (sc_h1),
    .sc_noise   (sc_noise),
    .wr1_en     (wr1_en),
    .wr1_entry  (wr1_entry),
    .wr1_scale  (wr1_scale)
  );

  // Register file
  logic [ENTRY_W-1:0] comb0_rd_addr;
  logic [63:0]        comb0_rd_data;
  logic [ENTRY_W-1:0] comb1_rd_addr;
  logic [63:0]        comb1_rd_data;
  logic [ENTRY_W-1:0] rebuild0_rd_addr;
  logic [63:0]        rebuild0_rd_data;
  logic [ENTRY_W-1:0] rebuild1_rd_addr;
  logic [63:0]        rebuild1_rd_data;

  work_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_work_regfile (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .wr0_en           (wr0_en),
    .wr0_entry        (wr0_entry),
    .wr0_h0           (wr0_h0),
    .wr0_h1           (wr0_h1),
    .wr0_flags        (wr0_flags),
    .wr1_en           (wr1_en),
    .wr1_entry        (wr1_entry),
    .wr1_scale        (wr1_scale),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .entry_ready      (entry_ready),
    .comb0_rd_addr    (comb0_rd_addr),
    .comb0_rd_data    (comb0_rd_data),
    .comb1_rd_addr    (comb1_rd_addr),
    .comb1_rd_data    (comb1_rd_data),
    .rebuild0_rd_addr (rebuild0_rd_addr),
    .rebuild0_rd_data (rebuild0_rd_data),
    .rebuild1_rd_addr (rebuild1_rd_addr),
    .rebuild1_rd_data (rebuild1_rd_data)
  );

  // Lanes
  // Lane 1 reads the same entries as lane 0 and frees nothing, so its free outputs are left
  // open.
  logic        out_valid;
  logic [47:0] lane0_out_tone;
  logic [47:0] lane1_out_tone;

  lane #(
    .RF_DEPTH (RF_DEPTH)
  ) u_lane_0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (valid_1),
    .in_tone         (tone_1[47:0]),
    .in_cancel       (cancel_1[0]),
    .in_entry        (lane0_entry_1),
    .in_rb_last      (rb_last_1),
    .comb_rd_addr    (comb0_rd_addr),
    .comb_rd_data    (comb0_rd_data),
    .rebuild_rd_addr (rebuild0_rd_addr),
    .rebuild_rd_data (rebuild0_rd_data),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .out_valid       (out_valid),
    .out_tone        (lane0_out_tone)
  );

  lane #(
    .RF_DEPTH (RF_DEPTH)
  ) u_lane_1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (valid_1),
    .in_tone         (tone_1[95:48]),
    .in_cancel       (cancel_1[1]),
    .in_entry        (lane1_entry_1),
    .in_rb_last      (rb_last_1),
    .comb_rd_addr    (comb1_rd_addr),
    .comb_rd_data    (comb1_rd_data),
    .rebuild_rd_addr (rebuild1_rd_addr),
    .rebuild_rd_data (rebuild1_rd_data),
    .free_valid      (),
    .free_entry      (),
    .out_valid       (),
    .out_tone        (lane1_out_tone)
  );

  // Output
  logic       out_first;
  logic       out_last;
  logic [1:0] out_carrier;
  logic [3:0] out_symbol;

  word_pipe u_word_pipe (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (valid_1),
    .in_first    (first_1),
    .in_last     (last_1),
    .in_carrier  (carrier_1),
    .in_symbol   (symbol_1),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_carrier (out_carrier),
    .out_symbol  (out_symbol)
  );

  tone_egress u_tone_egress (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .in_valid         (out_valid),
    .in_tone          ({lane1_out_tone, lane0_out_tone}),
    .in_first         (out_first),
    .in_last          (out_last),
    .in_carrier       (out_carrier),
    .in_symbol        (out_symbol),
    .tone_out_data    (tone_out_data),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (tone_out_ready),
    .tone_out_first   (tone_out_first),
    .tone_out_last    (tone_out_last),
    .tone_out_carrier (tone_out_carrier),
    .tone_out_symbol  (tone_out_symbol),
    .advance          (advance),
    .advance_next     (advance_next)
  );

endmodule
