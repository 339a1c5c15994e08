module scc_slice_hash
  import scc_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [SECRET_BITS-1:0] secret,
  output logic [15:0] hash
);

  // key bit b selects secret bits b+15 down to b
  for (genvar t = 0; t < 16; t++) begin : g_hash
    assign hash[t] = ^(key & secret[t +: KEY_BITS]);
  end

endmodule
