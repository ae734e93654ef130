// Known data at each consumer of SRAM read data, bound into the check copy of release 1.3
`timescale 1ns/1ps

module read_window_monitor #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset,
  input logic             valid,
  input logic [WIDTH-1:0] data
);

  longint edges = 0;

  // The check copy's SRAM wrappers give unknown data outside the cycle after a read, so unknown
  // bits in a valid register here mean that the consumer took its data at another edge.
  always @(posedge clk) begin
    if (reset === 1'b0 && valid === 1'b1) begin
      edges++;
      if ($isunknown(data))
        $fatal(1, "READ WINDOW FAIL %m: unknown SRAM read data taken, seen at %0.3f ns", $realtime);
    end
  end

  final
    $display("READ WINDOW MONITOR %m: %0d valid edges checked", edges);

endmodule

// Tone word captured at edge 1
bind tone_buffer read_window_monitor #(.WIDTH(96)) u_read_window_monitor (
  .clk   (clk),
  .reset (core_reset),
  .valid (valid_1),
  .data  (tone_1)
);

// Channel word of a paired RB, as written into the register file
bind chan_loader read_window_monitor #(.WIDTH(64)) u_read_window_monitor (
  .clk   (clk),
  .reset (core_reset),
  .valid (wr0_en & wr0_flags[0]),
  .data  ({sc_noise, wr0_h1, wr0_h0})
);
