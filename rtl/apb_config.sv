// APB register slave with the configuration copies and the crossings between pclk and clk.
// Writes land in staging registers, and a COMMIT write passes them through the committed copy
// in pclk to the active copy in clk by a four-phase handshake, while STATUS crosses back by a
// handshake of its own. Transfers take zero wait states, and read data and errors come from
// the registers of the access cycle.
module apb_config (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         at_boundary,
  input  logic         pair_error_pulse,
  input  logic         len_error_pulse,
  input  logic         symbol_closed_pulse,

  output logic [3:0]   cfg_enable,
  output logic [7:0]   cfg_length,
  output logic [191:0] cfg_mask
);

  localparam logic [31:0] ID_VALUE = 32'h534C_4943;

  // Address decode
  logic [9:0] word;
  logic       is_id;
  logic       is_commit;
  logic       is_status;
  logic       is_carrier;
  logic [1:0] carrier;
  logic [1:0] offset;

  assign word       = apb_addr[11:2];
  assign carrier    = word[3:2];
  assign offset     = word[1:0];
  assign is_id      = word == 10'h000;
  assign is_commit  = word == 10'h001;
  assign is_status  = word == 10'h002;
  assign is_carrier = word[9:4] == 6'h04 && offset != 2'd3;

  // Access checks
  logic pending;
  logic access;
  logic error;
  logic write_ok;
  logic commit_write;

  assign access = apb_sel & apb_enable & ~apb_reset;

  assign error = ~(is_id | is_commit | is_status | is_carrier)
               | (apb_write & (is_id | is_status))
               | (apb_write & (is_commit | is_carrier) & pending);

  assign write_ok     = access & apb_write & ~error;
  assign commit_write = write_ok & is_commit & apb_wdata[0];

  assign apb_ready  = ~apb_reset;
  assign apb_slverr = access & error;

  // Staging registers
  logic [3:0]   staging_enable;
  logic [7:0]   staging_length;
  logic [191:0] staging_mask;

  for (genvar c = 0; c < 4; c++) begin : g_staging
    logic        write_carrier;
    logic        write_cfg;
    logic        write_mask01;
    logic        write_mask23;
    logic        staging_clk;
    logic        enable;
    logic [1:0]  length;
    logic [11:0] mask [4];

    assign write_carrier = write_ok & is_carrier & (carrier == 2'(c));
    assign write_cfg     = write_carrier & (offset == 2'd0);
    assign write_mask01  = write_carrier & (offset == 2'd1);
    assign write_mask23  = write_carrier & (offset == 2'd2);

    clock_gate u_staging_gate (
      .clk         (pclk),
      .enable      (write_carrier | apb_reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (apb_reset) begin
        enable  <= 1'b0;
        length  <= '0;
        mask[0] <= '0;
        mask[1] <= '0;
        mask[2] <= '0;
        mask[3] <= '0;
      end else begin
        if (write_cfg) begin
          enable <= apb_wdata[0];
          length <= apb_wdata[5:4];
        end
        if (write_mask01) begin
          mask[0] <= apb_wdata[11:0];
          mask[1] <= apb_wdata[27:16];
        end
        if (write_mask23) begin
          mask[2] <= apb_wdata[11:0];
          mask[3] <= apb_wdata[27:16];
        end
      end
    end

    assign staging_enable[c]        = enable;
    assign staging_length[2*c +: 2] = length;
    assign staging_mask[48*c +: 48] = {mask[3], mask[2], mask[1], mask[0]};
  end

  // Commit into clk
  logic [3:0]   committed_enable;
  logic [7:0]   committed_length;
  logic [191:0] committed_mask;
  logic         config_request;
  logic         config_ack;
  logic         core_reload;

  config_commit u_config_commit (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .scan_en          (scan_en),
    .commit_write     (commit_write),
    .staging_enable   (staging_enable),
    .staging_length   (staging_length),
    .staging_mask     (staging_mask),
    .committed_enable (committed_enable),
    .committed_length (committed_length),
    .committed_mask   (committed_mask),
    .config_request   (config_request),
    .config_ack       (config_ack),
    .core_reload      (core_reload),
    .pending          (pending)
  );

  config_apply u_config_apply (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .at_boundary      (at_boundary),
    .config_request   (config_request),
    .config_ack       (config_ack),
    .core_reload      (core_reload),
    .committed_enable (committed_enable),
    .committed_length (committed_length),
    .committed_mask   (committed_mask),
    .cfg_enable       (cfg_enable),
    .cfg_length       (cfg_length),
    .cfg_mask         (cfg_mask)
  );

  // Status from clk
  logic        status_request;
  logic        status_ack;
  logic [17:0] status_hold;
  logic [17:0] status_snapshot;

  status_collect u_status_collect (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .pair_error_pulse    (pair_error_pulse),
    .len_error_pulse     (len_error_pulse),
    .symbol_closed_pulse (symbol_closed_pulse),
    .status_request      (status_request),
    .status_ack          (status_ack),
    .status_hold         (status_hold)
  );

  status_fetch u_status_fetch (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .scan_en         (scan_en),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .status_hold     (status_hold),
    .status_snapshot (status_snapshot)
  );

  // Read data
  logic [31:0] read_value;
  logic [47:0] carrier_mask;

  assign carrier_mask = staging_mask[48*carrier +: 48];

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_commit) begin
      read_value[0] = pending;
    end else if (is_status) begin
      read_value[1:0]   = status_snapshot[1:0];
      read_value[31:16] = status_snapshot[17:2];
    end else if (is_carrier) begin
      case (offset)
        2'd0: begin
          read_value[0]   = staging_enable[carrier];
          read_value[5:4] = staging_length[2*carrier +: 2];
        end
        2'd1: begin
          read_value[11:0]  = carrier_mask[11:0];
          read_value[27:16] = carrier_mask[23:12];
        end
        default: begin
          read_value[11:0]  = carrier_mask[35:24];
          read_value[27:16] = carrier_mask[47:36];
        end
      endcase
    end
  end

  assign apb_rdata = (access & ~apb_write) ? read_value : '0;

endmodule
