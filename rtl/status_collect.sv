// Status in clk and the clk side of the status snapshot handshake.
// The sticky error bits and the closed-symbol count are kept here and cleared only by a
// core reset. Each synchronised request from pclk loads them into a hold register and
// raises the acknowledge. The handshake flops follow the request and take no core reset,
// so that a core reset never changes the hold register while pclk may be sampling it.
module status_collect (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        pair_error_pulse,
  input  logic        len_error_pulse,
  input  logic        symbol_closed_pulse,

  input  logic        status_request,
  output logic        status_ack,
  output logic [17:0] status_hold
);

  // Sticky errors and symbol count
  logic        pair_error;
  logic        len_error;
  logic [15:0] symbol_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_error   <= 1'b0;
      len_error    <= 1'b0;
      symbol_count <= '0;
    end else begin
      if (pair_error_pulse) begin
        pair_error <= 1'b1;
      end
      if (len_error_pulse) begin
        len_error <= 1'b1;
      end
      if (symbol_closed_pulse) begin
        symbol_count <= symbol_count + 16'd1;
      end
    end
  end

  // Request from pclk
  logic request_sync;
  logic load;

  sync_cell u_status_request_sync (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (request_sync)
  );

  assign load = request_sync & ~status_ack;

  always_ff @(posedge clk) begin
    status_ack <= request_sync;
  end

  // Hold register
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= {symbol_count, len_error, pair_error};
  end

endmodule
