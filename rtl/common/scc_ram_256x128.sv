module scc_ram_256x128 (
  input  logic clk,
  input  logic [7:0] addr,
  input  logic ce,
  input  logic we,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 ram (
    .clk    (clk),
    .addr_in(addr),
    .ce_in  (ce),
    .we_in  (we),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
