// The channel loader's descriptor pointers, for the proofs and for any simulation
bind slic loader_invariants u_loader_invariants (
  .desc_read_ptr  (u_chan_loader.desc_read_ptr),
  .desc_write_ptr (u_chan_loader.desc_write_ptr)
);
