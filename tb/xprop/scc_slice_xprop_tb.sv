`timescale 1ns / 1ps

module scc_slice_xprop_tb;

  localparam int CHAINS = 8;
  localparam real CLK_NS = 0.943;
  localparam real RESET_NS = 40.0;
  localparam int LOOKUPS = 64;
  localparam int IDLE_CYCLES = 100;

  // data inputs are unknown while no command is offered
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_write = 1'b0;
  logic [2:0] cmd_target = 'x;
  logic [7:0] cmd_addr = 'x;
  logic [255:0] cmd_data = 'x;
  logic cand_valid;
  logic cand_hit;
  logic [7:0] cand_priority;
  logic [23:0] cand_spi;
  logic [7:0] cand_si;
  logic [639:0] cand_hdr;
  logic [6:0] cand_len;
  logic [1:0] cand_flags;
  logic evt_corrected;
  logic evt_uncorrectable;
  logic [1:0] evt_table;
  logic [7:0] evt_addr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  scc_slice dut (.*);

  always #(CLK_NS / 2.0) clk = ~clk;

  // cand_valid is checked in every cycle after reset, the flags it qualifies while it is high
  bit checking = 0;
  int results = 0;

  scc_xprop_monitor #(.COUNT(4)) monitor (
    .clk     (clk),
    .checking(checking),
    .value   ({evt_uncorrectable, evt_corrected, cand_hit, cand_valid}),
    .judged  ({{3{cand_valid === 1'b1}}, 1'b1})
  );

  initial monitor.names = '{"cand_valid", "cand_hit", "evt_corrected", "evt_uncorrectable"};

  always @(negedge clk) begin
    if (checking && cand_valid === 1'b1) results++;
  end

  task automatic command(bit valid, bit write, logic [2:0] target, logic [7:0] address, logic [255:0] data);
    @(posedge clk);
    #0.1;
    cmd_valid = valid;
    cmd_write = write;
    cmd_target = target;
    cmd_addr = address;
    cmd_data = data;
  endtask

  // The rst_n pin is driven as from the top's reset register. The mask and secret are zero
  // after reset, so every lookup reads entry 0 of both ways. Those two entries are written as
  // zero, a codeword without error and with the valid bit clear, so each lookup misses with no
  // event and the flags it qualifies have a known value.
  initial begin
    #(RESET_NS);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checking = 1;
    command(0, 1, 3'd0, 8'd0, '0);
    command(0, 1, 3'd1, 8'd0, '0);
    repeat (5) command(0, 0, 'x, 'x, 'x);
    for (int i = 0; i < LOOKUPS; i++) begin
      command(1, 0, 'x, 'x, {96'bx, $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end
    command(0, 0, 'x, 'x, 'x);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 0;

    $display("XPROP %0d samples after reset, %0d lookup results", monitor.samples, results);
    if (results != LOOKUPS) monitor.fail($sformatf("cand_valid high in %0d cycles for %0d lookups", results, LOOKUPS));
    monitor.finish(4'b0001);
  end

endmodule
