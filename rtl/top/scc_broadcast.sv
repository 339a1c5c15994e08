module scc_broadcast
  import scc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic                  key_valid,
  input  logic [191:0]          key,
  input  logic                  word_valid,
  input  logic [SLICES-1:0]     word_select,
  input  logic [2:0]            word_target,
  input  logic [7:0]            word_addr,
  input  logic [WORD_BITS-1:0]  word_data,
  output logic                  cmd_valid,
  output logic [SLICES-1:0]     cmd_write,
  output logic [2:0]            cmd_target,
  output logic [7:0]            cmd_addr,
  output logic [WORD_BITS-1:0]  cmd_data
);

  logic data_clk;

  scc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (key_valid | word_valid),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= '0;
    end else begin
      cmd_valid <= key_valid;
      cmd_write <= word_valid ? word_select : '0;
    end
  end

  // bits 191:160 carry the packet length and tag to the delay line
  always_ff @(posedge data_clk) begin
    cmd_target <= word_target;
    cmd_addr <= word_addr;
    cmd_data[191:0] <= word_valid ? word_data[191:0] : key;
    cmd_data[WORD_BITS-1:192] <= word_data[WORD_BITS-1:192];
  end

endmodule
