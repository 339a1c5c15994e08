module scc_ram_64x256 (
  input  logic clk,
  input  logic [5:0] addr,
  input  logic ce,
  input  logic we,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 ram (
    .clk    (clk),
    .addr_in(addr),
    .ce_in  (ce),
    .we_in  (we),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
