`timescale 1ns / 1ps

module scc_xprop_tb;

  localparam int CHAINS = 80;
  localparam real CLK_NS = 0.943;
  localparam real APB_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int DESCRIPTORS = 48;
  localparam int IDLE_CYCLES = 200;
  localparam int APB_WAITS = 200;

  // registers and operations of the interface
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_CMD = 12'h00C;
  localparam bit [11:0] ADDR_OP = 12'h010;
  localparam bit [11:0] ADDR_STAGE = 12'h040;
  localparam bit [11:0] ADDR_HEADERS = 12'h100;
  localparam bit [31:0] OP_COMMIT = 32'd1;
  localparam bit [31:0] OP_SNAPSHOT = 32'd2;
  localparam bit [31:0] CMD_ENABLES = 32'h0000_0050;

  // data inputs are unknown while their valid or select is low
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [191:0] key_data = 'x;
  logic key_ready;
  logic hdr_valid;
  logic [639:0] hdr_data;
  logic [6:0] hdr_len;
  logic [15:0] hdr_tag;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;
  logic [2:0] apb_pprot = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  scc dut (.*);

  // clocks, apb_pclk offset so that no edge meets one of clk
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #2.618;
    forever #(APB_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // control outputs, sampled at every falling edge of clk once both resets have ended
  bit checking = 0;

  scc_xprop_monitor #(.COUNT(4), .WATCHDOG_NS(50000.0)) monitor (
    .clk     (clk),
    .checking(checking),
    .value   ({apb_pslverr, apb_pready, hdr_valid, key_ready}),
    .judged  (4'b1111)
  );

  initial monitor.names = '{"key_ready", "hdr_valid", "apb_pready", "apb_pslverr"};

  // key interface
  int accepted = 0;
  int beats = 0;

  always @(posedge clk) begin
    if (checking && key_valid && key_ready === 1'b1) accepted++;
    if (checking && hdr_valid === 1'b1) beats++;
  end

  task automatic offer_descriptors(int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(posedge clk);
      if (key_valid && key_ready === 1'b1) taken++;
      #0.1;
      key_valid = taken < count;
      key_data = key_valid ? {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()} : 'x;
    end
  endtask

  // apb master; an access is given up after APB_WAITS cycles
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit error);
    int waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = 4'hF;
    apb_pprot = 3'b000;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAITS);
    error = apb_pslverr === 1'b1;
    if (apb_pready !== 1'b1) monitor.fail($sformatf("APB access to %03h got no response in %0d cycles", address, waits));
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
  endtask

  // The first access starts in the cycle after apb_presetn rises, while the synchronized reset
  // still holds the APB domain. The refused operation makes apb_pslverr rise. The commit to the
  // enables lets every slice take part in the lookups that follow, so that their unknown hits on
  // the unwritten tables reach the merge.
  task automatic software();
    bit error;
    apb_access(0, ADDR_ID, '0, error);
    apb_access(1, ADDR_OP, 32'd0, error);
    if (!error) monitor.fail("operation 0 ended without apb_pslverr");
    apb_access(1, ADDR_STAGE, 32'h0000_00FF, error);
    apb_access(1, ADDR_CMD, CMD_ENABLES, error);
    apb_access(1, ADDR_OP, OP_COMMIT, error);
    apb_access(0, ADDR_STATUS, '0, error);
    apb_access(1, ADDR_OP, OP_SNAPSHOT, error);
    apb_access(0, ADDR_HEADERS, '0, error);
  endtask

  // From X everywhere, both resets are held for their minimum length and released together
  // between the edges of both clocks.
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1;
    fork
      begin
        offer_descriptors(DESCRIPTORS / 2);
        repeat (40) @(posedge clk);
        offer_descriptors(DESCRIPTORS / 2);
      end
      software();
    join
    offer_descriptors(DESCRIPTORS / 2);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 0;

    $display("XPROP %0d samples after reset, %0d descriptors accepted, %0d header beats", monitor.samples,
             accepted, beats);
    if (accepted != DESCRIPTORS * 3 / 2 || beats != accepted) begin
      monitor.fail($sformatf("%0d descriptors accepted and %0d header beats", accepted, beats));
    end
    monitor.finish(4'b1111);
  end

endmodule
