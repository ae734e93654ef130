// The channel loader's descriptor pointers stay inside its nine descriptors, from the initial
// state on, so the clamp on the read index never takes its else arm.
module loader_invariants (
  input logic [3:0] desc_read_ptr,
  input logic [3:0] desc_write_ptr
);

  always_comb begin
    read_pointer: assert (desc_read_ptr < 4'd9);
    write_pointer: assert (desc_write_ptr < 4'd9);
  end

endmodule
