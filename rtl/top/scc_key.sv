module scc_key (
  input  logic         clk,
  input  logic         key_valid,
  input  logic [191:0] key_data,
  input  logic         ready_next,
  output logic         key_ready,
  output logic         valid,
  output logic [191:0] key
);

  // nothing may sit between the key pins and these flops
  always_ff @(posedge clk) begin
    key <= key_data;
    valid <= key_valid & key_ready;
    key_ready <= ready_next;
  end

endmodule
