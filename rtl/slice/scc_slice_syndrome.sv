module scc_slice_syndrome
  import scc_pkg::*;
(
  input  logic [127:0] codeword,
  output logic [6:0] syndrome,
  output logic parity
);

  assign syndrome = ecc_syndrome(codeword);
  assign parity = ^codeword;

endmodule
