// Clock edges at each SRAM macro's pins, bound into the macro models beside the locked bench
`timescale 1ns/1ps

module sram_edge_counter #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint edges = 0;
  longint unknown = 0;
  longint reads = 0;
  longint writes = 0;

  // The model's own clock pin, so a gated macro counts only the edges that its gate lets through.
  // A gate whose enable is still unknown before reset gives the pin rises to x, which are kept apart.
  always @(posedge clk) begin
    if (clk !== 1'b1) begin
      unknown++;
    end else begin
      edges++;
      if (ce_in === 1'b1 && we_in === 1'b0)
        reads++;
      if (ce_in === 1'b1 && we_in === 1'b1)
        writes++;
    end
  end

  final
    $display("SRAM EDGES %m %s edges %0d unknown %0d reads %0d writes %0d at %0.3f ns", MACRO, edges, unknown,
             reads, writes, $realtime);

endmodule

bind fakeram_256x128 sram_edge_counter #(.MACRO("fakeram_256x128")) u_edge_counter (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_128x64 sram_edge_counter #(.MACRO("fakeram7_128x64")) u_edge_counter (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
