// Slice key hashes
module dcp_slice_hash
  import dcp_pkg::*;
(
  input  logic [TAG_BITS-1:0] tag,
  output logic [63:0]         h1,
  output logic [63:0]         h2
);

  assign h1 = hash_h1(tag);
  assign h2 = hash_h2(tag);

endmodule
