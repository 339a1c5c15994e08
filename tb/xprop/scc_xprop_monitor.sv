`timescale 1ns / 1ps

module scc_xprop_monitor #(
  parameter int COUNT = 1,
  parameter int REPORT_LIMIT = 20,
  parameter real WATCHDOG_NS = 10000.0
) (
  input logic clk,
  input logic checking,
  input logic [COUNT-1:0] value,
  input logic [COUNT-1:0] judged
);

  string names[COUNT];
  int samples = 0;
  int unknown_samples[COUNT];
  bit seen_low[COUNT];
  bit seen_high[COUNT];
  int reported = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < COUNT; i++) begin
        if (!judged[i]) continue;
        if ($isunknown(value[i])) begin
          unknown_samples[i]++;
          if (reported < REPORT_LIMIT) begin
            $display("XPROP %s is %b at %.3f ns", names[i], value[i], $realtime);
            reported++;
          end
        end else if (value[i]) begin
          seen_high[i] = 1;
        end else begin
          seen_low[i] = 1;
        end
      end
    end
  end

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // verdict; an output is counted when found unknown, or when it is one of both_values and never took both
  function automatic void finish(bit [COUNT-1:0] both_values);
    for (int i = 0; i < COUNT; i++) begin
      $display("XPROP %s: unknown in %0d samples, low %0d, high %0d", names[i], unknown_samples[i], seen_low[i],
               seen_high[i]);
      if (unknown_samples[i] != 0) begin
        fail($sformatf("%s unknown in %0d samples after reset", names[i], unknown_samples[i]));
      end else if (both_values[i] && !(seen_low[i] && seen_high[i])) begin
        fail($sformatf("%s did not take both values after reset", names[i]));
      end
    end
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d errors", errors);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
