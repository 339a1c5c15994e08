module scc_merge #(
  parameter int PAYLOAD_BITS = 680
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     load,
  input  logic                     a_hit,
  input  logic [7:0]               a_priority,
  input  logic [PAYLOAD_BITS-1:0]  a_payload,
  input  logic                     b_hit,
  input  logic [7:0]               b_priority,
  input  logic [PAYLOAD_BITS-1:0]  b_payload,
  output logic                     win_hit,
  output logic [7:0]               win_priority,
  output logic [PAYLOAD_BITS-1:0]  win_payload
);

  logic take_a;
  logic merge_clk;

  // input a holds the lower slice numbers and wins a tie
  assign take_a = a_hit && (!b_hit || a_priority >= b_priority);

  scc_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    win_hit <= a_hit | b_hit;
    win_priority <= take_a ? a_priority : b_priority;
    win_payload <= take_a ? a_payload : b_payload;
  end

endmodule
