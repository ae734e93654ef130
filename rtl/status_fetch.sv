// STATUS snapshot in pclk, refreshed by a request and acknowledge handshake.
// The request rises whenever the acknowledge is low and falls in the cycle that samples
// the hold register, so the snapshot is renewed every few pclk cycles. An APB reset only
// pauses the handshake, and the snapshot keeps the core's status across it.
module status_fetch (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        scan_en,

  output logic        status_request,
  input  logic        status_ack,
  input  logic [17:0] status_hold,

  output logic [17:0] status_snapshot
);

  // Acknowledge from clk
  logic ack_sync;
  logic capture;

  sync_cell u_status_ack_sync (
    .clk      (pclk),
    .async_in (status_ack),
    .sync_out (ack_sync)
  );

  assign capture = status_request & ack_sync;

  // Request
  // The request stays low for one more cycle after an APB reset. An acknowledge of a
  // request that the reset cut short may still be in the synchroniser then, and a new
  // request raised against it would sample the hold register while it is being loaded.
  logic reset_tail;

  always_ff @(posedge pclk) begin
    reset_tail <= apb_reset;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset | reset_tail) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~ack_sync;
    end
  end

  // Snapshot
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= status_hold;
  end

endmodule
