`timescale 1ns / 1ps

module scc_tb;

  import scc_tb_pkg::*;
  import scc_tb_model::*;

  localparam int SLICES = scc_pkg::SLICES;
  localparam int CHAINS = 8 * SLICES + 16;
  localparam bit [SLICES-1:0] ALL_SLICES = '1;

  // The core may run for a few edges after rst_n falls, because rst_n passes a
  // synchronizer. Beats and acceptances in that window are judged leniently.
  localparam int RESET_ENTRY_EDGES = 4;
  localparam int READY_EDGES = 6;
  localparam int APB_RESET_EDGES = 3;
  localparam int APB_TIMEOUT = 400;
  localparam real RESET_MIN_NS = 40.0;

  // inputs change this long after the rising edge, as from a master's flip-flops
  localparam real KEY_DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [191:0] key_data = '0;
  logic key_ready;
  logic hdr_valid;
  logic [639:0] hdr_data;
  logic [6:0] hdr_len;
  logic [15:0] hdr_tag;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_ready  (key_ready),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_len    (hdr_len),
    .hdr_tag    (hdr_tag),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pprot  (apb_pprot),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // A slice of its own, driven at its pins, takes the command sequences that the top never sends
  // (template words out of order, apart or of two templates) and a cycle of test mode. Its clock
  // runs only while a test drives it, to keep the other runs short, and rst_n holds it in reset
  // with the core through a register as in the top.
  logic unit_clock_on = 1'b0;
  logic unit_clk = 1'b0;
  logic unit_reset_n = 1'b1;
  logic unit_rst_n = 1'b0;
  logic unit_cmd_valid = 1'b0;
  logic unit_cmd_write = 1'b0;
  logic [2:0] unit_cmd_target = '0;
  logic [7:0] unit_cmd_addr = '0;
  logic [255:0] unit_cmd_data = '0;
  logic unit_test_mode = 1'b0;
  logic unit_cand_valid;
  logic unit_cand_hit;
  logic [7:0] unit_cand_priority;
  logic [23:0] unit_cand_spi;
  logic [7:0] unit_cand_si;
  logic [639:0] unit_cand_hdr;
  logic [6:0] unit_cand_len;
  logic [1:0] unit_cand_flags;
  logic unit_evt_corrected;
  logic unit_evt_uncorrectable;
  logic [1:0] unit_evt_table;
  logic [7:0] unit_evt_addr;
  logic [scc_pkg::SLICE_CHAINS-1:0] unit_scan_out;

  always @(clk) begin
    unit_clk = clk & unit_clock_on;
  end

  always @(posedge clk) begin
    unit_rst_n <= rst_n & unit_reset_n;
  end

  // The test tasks set unit_command and this process copies it to the pins, after the tasks' own
  // drive time. The simulator does not order logic whose only inputs are written from class tasks
  // once the slice is the only instance of its module (the top's mutant draw): the command clock
  // gate's enable was then computed at start-up alone, and the slice took no command.
  typedef struct packed {
    logic valid;
    logic write;
    logic [2:0] target;
    logic [7:0] addr;
    logic [255:0] data;
    logic test_mode;
  } unit_command_t;

  localparam real UNIT_DRIVE_NS = 0.2;

  unit_command_t unit_command = '0;

  always @(posedge clk) begin
    #(UNIT_DRIVE_NS);
    {unit_cmd_valid, unit_cmd_write, unit_cmd_target, unit_cmd_addr, unit_cmd_data, unit_test_mode} = unit_command;
  end

  scc_slice unit (
    .clk              (unit_clk),
    .rst_n            (unit_rst_n),
    .cmd_valid        (unit_cmd_valid),
    .cmd_write        (unit_cmd_write),
    .cmd_target       (unit_cmd_target),
    .cmd_addr         (unit_cmd_addr),
    .cmd_data         (unit_cmd_data),
    .cand_valid       (unit_cand_valid),
    .cand_hit         (unit_cand_hit),
    .cand_priority    (unit_cand_priority),
    .cand_spi         (unit_cand_spi),
    .cand_si          (unit_cand_si),
    .cand_hdr         (unit_cand_hdr),
    .cand_len         (unit_cand_len),
    .cand_flags       (unit_cand_flags),
    .evt_corrected    (unit_evt_corrected),
    .evt_uncorrectable(unit_evt_uncorrectable),
    .evt_table        (unit_evt_table),
    .evt_addr         (unit_evt_addr),
    .scan_en          (1'b0),
    .test_mode        (unit_test_mode),
    .scan_in          ('0),
    .scan_out         (unit_scan_out)
  );

  // run state
  string test_name;
  int seed = 1;
  int errors = 0;
  real clk_period = 0.943;
  real apb_phase = 2.618;
  scc_model model = new(SLICES);

  typedef struct {
    descriptor_t descriptor;
    bit observe;
    bit has_reference;
    bit [663:0] reference;
  } offer_t;

  typedef struct {
    longint accept_edge;
    offer_t offer;
    result_t result;
  } beat_t;

  // key driver
  offer_t script[$];
  key_t pool[$];
  bit traffic_on = 0;
  int idle_percent = 0;
  bit random_key_inputs = 0;
  bit random_apb_inputs = 0;
  bit random_scan = 0;
  bit key_taken = 0;
  offer_t offered;
  bit [15:0] next_tag = '0;

  // monitor
  bit checking = 0;
  longint edge_count = 0;
  beat_t expected[$];
  int low_edges = 0;
  int high_edges = 0;
  bit ready_seen = 0;
  int wake_edges = 0;
  int max_latency = 0;
  longint accepted_total = 0;
  longint beats = 0;
  longint hit_beats = 0;
  longint bubbles = 0;
  longint ready_low_edges = 0;
  longint corrected_accepted = 0;
  longint corrected_beats = 0;
  longint uncorrectable_accepted = 0;
  longint uncorrectable_beats = 0;
  bit [6:0] observed_length = '0;
  bit [639:0] observed_data = '0;
  int observed_count = 0;

  // workload window
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_accepted = 0;
  longint window_words = 0;
  longint window_idle = 0;

  // table operation in flight
  bit op_armed = 0;
  bit op_loose = 0;
  int op_target = 0;
  int op_slice = 0;
  int op_addr = 0;
  stage_t op_stage = '0;
  bit op_raw = 0;
  int op_words = 0;
  int op_seen = 0;
  longint op_last_edge = 0;

  // software's copy of the registers it wrote
  stage_t stage_copy = '0;
  bit [23:0] stage_known = '0;
  bit [31:0] cmd_copy = '0;
  bit cmd_known = 0;
  bit ctrl_raw = 0;
  realtime apb_free_at = -1.0;
  int apb_low_edges = 0;
  longint apb_edge_count = 0;
  realtime apb_done_at = 0.0;
  int op_waits = 0;

  // key_ready-low cycles of the commits that completed, by target
  int write_commits[8] = '{default: 0};
  int write_cycles_low[8] = '{default: 0};
  int write_cycles_high[8] = '{default: 0};

  // Reads of the snapshot copies judged by the copy timing checker at the end of this file. Its
  // bind into scc_apb of the RTL stands in a file of its own, because the sign-off bench must not
  // reach inside the design, and a netlist has no scc_apb.
  bit copy_checker_present = 0;
  int copy_reads_timed = 0;

  // bench data of the vectors run
  string vector_files[4] = '{"ops.hex", "keys.hex", "expect.hex", "counters.hex"};
  bit [799:0] vector_ops[8192];
  bit [191:0] vector_keys[4096];
  bit [663:0] vector_expect[4096];
  bit [31:0] vector_counters[7];

  // per test
  int slice_templates[MAX_SLICES][$];
  int moves = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", edge_count, message);
  endfunction

  function automatic key_t random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic secret_t random_secret();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // clocks
  task automatic run_clk();
    int period_ps;
    real high;
    real low;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(low) clk = 1'b0;
    end
  endtask

  task automatic run_apb_clk();
    #(apb_phase);
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  endtask

  // key interface driver
  function automatic descriptor_t next_descriptor(key_t key);
    bit [15:0] length;
    if ($urandom_range(0, 15) == 0) length = 16'($urandom());
    else length = 16'($urandom_range(46, 1500));
    next_tag++;
    return {next_tag, length, key};
  endfunction

  function automatic void drive_key();
    if (random_key_inputs) begin
      key_valid = 1'($urandom());
      key_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      offered = '{key_data, 1, 0, '0};
      key_taken = 1;
      return;
    end
    if (key_valid && !key_taken) return;
    key_taken = 0;
    if (script.size() != 0) begin
      offered = script.pop_front();
      key_valid = 1'b1;
      key_data = offered.descriptor;
    end else if (traffic_on && pool.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
      offered = '{next_descriptor(pool[$urandom_range(0, pool.size() - 1)]), 0, 0, '0};
      key_valid = 1'b1;
      key_data = offered.descriptor;
    end else begin
      key_valid = 1'b0;
      key_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
  endfunction

  always @(posedge clk) begin
    #(KEY_DRIVE_NS);
    drive_key();
    scan_in = CHAINS'({$urandom(), $urandom(), $urandom()});
    if (random_scan) begin
      scan_en = 1'($urandom());
      test_mode = 1'($urandom());
    end
  end

  // monitor, at the rising edge
  function automatic string first_difference(bit [639:0] wanted, logic [639:0] seen);
    string text;
    int count;
    text = "";
    count = 0;
    for (int b = 0; b < IMAGE_BYTES; b++) begin
      if (seen[639-8*b-:8] !== wanted[639-8*b-:8]) begin
        if (count < 4) text = {text, $sformatf(" byte %0d is %02h, expected %02h;", b, seen[639-8*b-:8], wanted[639-8*b-:8])};
        count++;
      end
    end
    if (count == 0) return "data equal";
    return $sformatf("%0d bytes differ:%s", count, text);
  endfunction

  function automatic void take_beat();
    beat_t item;
    int latency;
    item = expected.pop_front();
    latency = int'(edge_count - item.accept_edge);
    if (latency > max_latency) max_latency = latency;
    beats++;
    if (hdr_len != 0) hit_beats++;
    corrected_beats += item.result.corrected;
    uncorrectable_beats += item.result.uncorrectable;
    if (latency != LATENCY) begin
      fail($sformatf("tag %04h: header beat %0d cycles after acceptance, expected %0d", item.result.tag, latency,
                     LATENCY));
    end
    if (hdr_tag !== item.result.tag) begin
      fail($sformatf("header beat has tag %04h, expected %04h (beats out of order or lost)", hdr_tag,
                     item.result.tag));
    end
    if (item.offer.observe) begin
      observed_length = hdr_len;
      observed_data = hdr_data;
      observed_count++;
    end else if (hdr_len !== item.result.length || hdr_data !== item.result.data) begin
      fail($sformatf("tag %04h: hdr_len %0d, expected %0d (%s, winner slice %0d); %s", item.result.tag, hdr_len,
                     item.result.length, item.result.hit ? string'("hit") : string'("miss"), item.result.winner,
                     first_difference(item.result.data, hdr_data)));
    end
    if (item.offer.has_reference) begin
      if ({1'b0, hdr_len, hdr_tag, hdr_data} !== item.offer.reference) begin
        fail($sformatf("tag %04h: beat differs from expect.hex (hdr_len %0d, expected %0d; %s)", item.result.tag,
                       hdr_len, item.offer.reference[662:656], first_difference(item.offer.reference[639:0],
                       hdr_data)));
      end
      if (!item.offer.observe && {1'b0, item.result.length, item.result.tag, item.result.data}
          !== item.offer.reference) begin
        fail($sformatf("tag %04h: bench model and expect.hex disagree", item.result.tag));
      end
    end
  endfunction

  function automatic void take_descriptor(bit doomed);
    beat_t item;
    key_taken = 1;
    accepted_total++;
    if (window_on) window_accepted++;
    if (!checking || doomed) return;
    item.accept_edge = edge_count;
    item.offer = offered;
    if (offered.observe) begin
      item.result = model.predict(offered.descriptor);
    end else begin
      item.result = model.lookup(offered.descriptor);
      // a vector reads entries that only the reference model knows, so expect.hex alone judges it
      if (item.result.unknown && offered.has_reference) begin
        item.offer.observe = 1;
      end else if (item.result.unknown) begin
        fail($sformatf("tag %04h reads a table entry that the bench never wrote", item.result.tag));
      end
      corrected_accepted += item.result.corrected;
      uncorrectable_accepted += item.result.uncorrectable;
    end
    expected.push_back(item);
  endfunction

  function automatic void take_bubble();
    // a commit made by random APB inputs cannot be told from the others
    if (random_apb_inputs) return;
    if (op_armed && op_seen < op_words && (op_seen == 0 || op_loose || op_last_edge == edge_count - 1)) begin
      if (op_seen == 0) model.apply(op_target, op_slice, op_addr, op_stage, op_raw);
      op_seen++;
      op_last_edge = edge_count;
      bubbles++;
      if (window_on) window_words++;
    end else begin
      fail("key_ready low with no command word due");
    end
  endfunction

  function automatic void monitor_edge();
    bit entering;
    bit resetting;
    edge_count++;
    if (window_on) begin
      window_cycles++;
      if (key_valid !== 1'b1) window_idle++;
    end

    // reset phases, from rst_n as sampled
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      ready_seen = 0;
      if (low_edges == 1) begin
        model.reset_core();
        if (op_armed) op_loose = 1;
      end
      if (low_edges == RESET_ENTRY_EDGES + 1) begin
        expected.delete();
        checking = 1;
      end
    end else begin
      high_edges++;
      low_edges = 0;
    end
    entering = rst_n !== 1'b1 && low_edges <= RESET_ENTRY_EDGES;
    resetting = rst_n !== 1'b1 && low_edges > RESET_ENTRY_EDGES;

    if (checking) begin
      // key_ready
      if (resetting) begin
        if (key_ready !== 1'b0) fail("key_ready is not low while the core is in reset");
      end else if (!entering && !ready_seen) begin
        if (key_ready === 1'b1) begin
          ready_seen = 1;
          wake_edges = high_edges;
          if (high_edges > READY_EDGES) begin
            fail($sformatf("key_ready rose %0d edges after rst_n, the limit is 5 cycles", high_edges));
          end
        end else if (high_edges == READY_EDGES + 1) begin
          fail("key_ready did not rise within 5 cycles of rst_n");
        end
      end else if (!entering) begin
        if (key_ready === 1'b0) begin
          ready_low_edges++;
          take_bubble();
        end else if (key_ready !== 1'b1) begin
          fail("key_ready unknown");
        end else if (op_armed && !op_loose && op_seen > 0 && op_seen < op_words) begin
          fail("command words of one operation in separate cycles");
        end
      end

      // header beats
      if (hdr_valid === 1'b1) begin
        if (resetting) fail("header beat while the core is in reset");
        else if (expected.size() == 0) fail($sformatf("header beat (tag %04h) with no descriptor in flight", hdr_tag));
        else take_beat();
      end else if (hdr_valid !== 1'b0) begin
        fail("hdr_valid unknown");
      end
      if (!entering && !resetting && expected.size() != 0
          && edge_count > expected[0].accept_edge + LATENCY + 3) begin
        fail($sformatf("no header beat for tag %04h", expected[0].result.tag));
        void'(expected.pop_front());
      end
    end

    if (key_valid === 1'b1 && key_ready === 1'b1) take_descriptor(entering || rst_n !== 1'b1);
  endfunction

  always @(posedge clk) monitor_edge();

  // apb reset and responses
  always @(posedge apb_pclk) begin
    apb_edge_count++;
    if (apb_presetn !== 1'b1) apb_low_edges++;
    else apb_low_edges = 0;
    if (checking && apb_low_edges > APB_RESET_EDGES && apb_pready === 1'b1) begin
      fail("apb_pready high while the APB domain is in reset");
    end
  end

  always @(posedge apb_pclk) begin
    #(APB_DRIVE_NS);
    if (random_apb_inputs) begin
      apb_psel = 1'($urandom());
      apb_penable = 1'($urandom());
      apb_pwrite = 1'($urandom());
      apb_paddr = 12'($urandom());
      apb_pwdata = $urandom();
      apb_pstrb = 4'($urandom());
      apb_pprot = 3'($urandom());
    end
  end

  // The software side runs as a class, so that its timed tasks are not
  // expanded at every call site.
  class scc_tb_software;

    // apb master
    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [3:0] strobe,
                              output bit [31:0] rdata, output bit error, output int waits, output bit aborted);
      if ($realtime != apb_free_at) begin
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
      end
      aborted = 0;
      error = 0;
      rdata = '0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? wdata : $urandom();
      apb_pstrb = write ? strobe : 4'b0000;
      apb_pprot = 3'($urandom());
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) break;
        if (apb_pready !== 1'b0) fail("apb_pready unknown during an access");
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h never completed", address));
          aborted = 1;
          break;
        end
      end
      apb_done_at = $realtime;
      if (!aborted) begin
        rdata = apb_prdata;
        if (apb_pslverr === 1'b1) error = 1;
        else if (apb_pslverr !== 1'b0) fail("apb_pslverr unknown at the end of an access");
      end
      #(APB_DRIVE_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_free_at = $realtime;
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [31:0] rdata;
      bit error;
      int waits;
      bit aborted;
      apb_access(1, address, data, strobe, rdata, error, waits, aborted);
      if (aborted || error) fail($sformatf("write to %03h ended with pslverr or was cut", address));
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
      bit error;
      int waits;
      bit aborted;
      apb_access(0, address, '0, 4'h0, data, error, waits, aborted);
      if (aborted || error) fail($sformatf("read of %03h ended with pslverr or was cut", address));
      if (waits != 0) fail($sformatf("read of %03h took %0d wait states, reads have none", address, waits));
    endtask

    task automatic check_register(bit [11:0] address, bit [31:0] wanted, bit [31:0] care, string name);
      bit [31:0] data;
      read_register(address, data);
      if ((data & care) !== (wanted & care)) begin
        fail($sformatf("%s reads %08h, expected %08h (bits %08h)", name, data, wanted, care));
      end
    endtask

    // a write that must fail and change nothing
    task automatic expect_write_error(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [31:0] rdata;
      bit error;
      int waits;
      bit aborted;
      apb_access(1, address, data, strobe, rdata, error, waits, aborted);
      if (!error) fail($sformatf("write to %03h ended without pslverr", address));
    endtask

    task automatic expect_read_error(bit [11:0] address);
      bit [31:0] rdata;
      bit error;
      int waits;
      bit aborted;
      apb_access(0, address, '0, 4'h0, rdata, error, waits, aborted);
      if (!error) fail($sformatf("read of %03h ended without pslverr", address));
    endtask

    // staging, command and control
    task automatic load_stage(stage_t value, int count);
      for (int j = 0; j < count; j++) begin
        if (!stage_known[j] || stage_copy[32*j+:32] != value[32*j+:32]) begin
          write_register(ADDR_STAGE + 12'(4 * j), value[32*j+:32]);
          stage_copy[32*j+:32] = value[32*j+:32];
          stage_known[j] = 1;
        end
      end
    endtask

    task automatic set_command(int slice, int target, int address);
      bit [31:0] value;
      value = {16'b0, 8'(address), 1'b0, 3'(target), 1'b0, 3'(slice)};
      if (!cmd_known || cmd_copy != value) begin
        write_register(ADDR_CMD, value);
        cmd_copy = value;
        cmd_known = 1;
      end
    endtask

    task automatic set_raw(bit raw);
      write_register(ADDR_CTRL, {31'b0, raw});
      ctrl_raw = raw;
    endtask

    // operations
    task automatic commit_try(int target, int slice, int address, stage_t value, output bit error,
                              output bit aborted);
      bit [31:0] rdata;
      int waits;
      load_stage(value, stage_words(target));
      set_command(slice, target, address);
      op_target = target;
      op_slice = slice;
      op_addr = address;
      op_stage = stage_copy;
      op_raw = ctrl_raw;
      op_words = bubble_cycles(target);
      op_seen = 0;
      op_loose = rst_n !== 1'b1;
      op_armed = 1;
      apb_access(1, ADDR_OP, OP_COMMIT, 4'hF, rdata, error, waits, aborted);
      op_waits = waits;
      if (aborted) op_loose = 1;
      else op_armed = 0;
    endtask

    function automatic void note_key_cycles(int target, int cycles);
      if (write_commits[target] == 0 || cycles < write_cycles_low[target]) write_cycles_low[target] = cycles;
      if (write_commits[target] == 0 || cycles > write_cycles_high[target]) write_cycles_high[target] = cycles;
      write_commits[target]++;
    endfunction

    task automatic commit(int target, int slice, int address, stage_t value);
      bit error;
      bit aborted;
      longint low_before;
      low_before = ready_low_edges;
      commit_try(target, slice, address, value, error, aborted);
      if (aborted || error) begin
        fail($sformatf("commit of target %0d, slice %0d, entry %0d ended with pslverr", target, slice, address));
      end else if (op_seen != op_words) begin
        fail($sformatf("commit of target %0d ended after %0d of its %0d command words", target, op_seen, op_words));
      end else begin
        note_key_cycles(target, int'(ready_low_edges - low_before));
      end
    endtask

    task automatic operation(int code, output bit error);
      bit [31:0] rdata;
      int waits;
      bit aborted;
      apb_access(1, ADDR_OP, 32'(code), 4'hF, rdata, error, waits, aborted);
      if (aborted) error = 1;
    endtask

    task automatic snapshot();
      bit error;
      operation(OP_SNAPSHOT, error);
      if (error) fail("snapshot ended with pslverr");
    endtask

    task automatic clear_capture();
      bit error;
      operation(OP_CLEAR, error);
      if (error) fail("clear of the error capture ended with pslverr");
      model.clear_capture();
    endtask

    typedef bit [6:0][31:0] counters_t;

    counters_t checked_counters;

    task automatic read_counters(output counters_t values);
      for (int n = 0; n < 7; n++) begin
        read_register(ADDR_HEADERS + 12'(4 * n), values[n]);
      end
    endtask

    // snapshot with the pipeline empty, compared with the model exactly
    task automatic check_counters(string when);
      counters_t values;
      drain();
      snapshot();
      read_counters(values);
      if (values[0] != model.headers) fail($sformatf("%s: HEADERS %0d, expected %0d", when, values[0], model.headers));
      if (values[1] != model.hits) fail($sformatf("%s: HITS %0d, expected %0d", when, values[1], model.hits));
      if (values[2] != model.words) fail($sformatf("%s: WORDS %0d, expected %0d", when, values[2], model.words));
      if (values[3] != model.corrected) begin
        fail($sformatf("%s: CORRECTED %0d, expected %0d", when, values[3], model.corrected));
      end
      if (values[4] != model.uncorrectable) begin
        fail($sformatf("%s: UNCORRECTABLE %0d, expected %0d", when, values[4], model.uncorrectable));
      end
      if (model.capture_ambiguous ? values[5][31] != 1'b1 : values[5] != model.capture) begin
        fail($sformatf("%s: ERRCAP %08h, expected %08h", when, values[5], model.capture));
      end
      if (values[6] != 32'(model.enables)) begin
        fail($sformatf("%s: ENABLES %08h, expected %08h", when, values[6], model.enables));
      end
      checked_counters = values;
    endtask

    // tables
    task automatic write_rule(int slice, int way, int entry, rule_t rule);
      commit(way, slice, entry, rule_stage(rule));
    endtask

    task automatic invalidate(int slice, int way, int entry);
      commit(way, slice, entry, '0);
    endtask

    task automatic delete_rule(int slice, int way, int entry);
      rule_t rule;
      rule = model.rule_data[slice][way][entry];
      rule[168] = 1'b0;
      write_rule(slice, way, entry, rule);
    endtask

    task automatic write_template(int slice, int index, template_t image);
      commit(TARGET_TEMPLATE, slice, index, template_stage(image));
    endtask

    task automatic set_enables(bit [SLICES-1:0] value);
      commit(TARGET_ENABLES, 0, 0, stage_t'(value));
    endtask

    // Only the entries that some lookup reads are written, to keep runs short.
    // A lookup that reads an entry the bench never wrote fails the run.
    task automatic prepare_key(int slice, key_t key, key_t mask, secret_t secret);
      int first;
      int second;
      model.buckets_for(key & mask, secret, first, second);
      if (!model.rule_known[slice][0][first]) invalidate(slice, 0, first);
      if (!model.rule_known[slice][1][second]) invalidate(slice, 1, second);
    endtask

    task automatic prepare_slice(int slice, key_t mask, secret_t secret);
      foreach (pool[n]) prepare_key(slice, pool[n], mask, secret);
    endtask

    task automatic add_to_pool(key_t key);
      for (int s = 0; s < SLICES; s++) prepare_key(s, key, model.mask[s], model.secret[s]);
      pool.push_back(key);
    endtask

    // mask and secret of a disabled slice
    task automatic configure_slice(int slice, key_t mask, secret_t secret);
      prepare_slice(slice, mask, model.secret[slice]);
      commit(TARGET_MASK, slice, 0, stage_t'(mask));
      prepare_slice(slice, mask, secret);
      commit(TARGET_SECRET, slice, 0, stage_t'(secret));
    endtask

    task automatic add_templates(int slice, int count);
      int index;
      for (int n = 0; n < count; n++) begin
        do index = $urandom_range(0, TEMPLATES - 1);
        while (model.template_known[slice][index]);
        write_template(slice, index, make_template(1'(n)));
        slice_templates[slice].push_back(index);
      end
    endtask

    function automatic rule_t random_rule(int slice, key_t key);
      int pick;
      pick = $urandom_range(0, slice_templates[slice].size() - 1);
      return make_rule(key & model.mask[slice], 8'($urandom()), 24'($urandom()), 8'($urandom()),
                       6'(slice_templates[slice][pick]));
    endfunction

    function automatic bit holds_rule(int slice, key_t masked_key);
      int first;
      int second;
      model.buckets(slice, masked_key, first, second);
      return (rule_valid(model.rule_data[slice][0][first]) && rule_key(model.rule_data[slice][0][first]) == masked_key)
             || (rule_valid(model.rule_data[slice][1][second])
                 && rule_key(model.rule_data[slice][1][second]) == masked_key);
    endfunction

    // the insert procedure of the specification
    task automatic insert_rule(int slice, rule_t rule, output bit inserted);
      int first;
      int second;
      int other;
      int unused;
      rule_t occupant;
      prepare_key(slice, rule_key(rule), model.mask[slice], model.secret[slice]);
      model.buckets(slice, rule_key(rule), first, second);
      inserted = 1;
      if (model.rule_free(slice, 0, first)) begin
        write_rule(slice, 0, first, rule);
      end else if (model.rule_free(slice, 1, second)) begin
        write_rule(slice, 1, second, rule);
      end else begin
        occupant = model.rule_data[slice][0][first];
        model.buckets(slice, rule_key(occupant), unused, other);
        if (model.rule_free(slice, 1, other)) begin
          write_rule(slice, 1, other, occupant);
          write_rule(slice, 0, first, rule);
          moves++;
        end else begin
          occupant = model.rule_data[slice][1][second];
          model.buckets(slice, rule_key(occupant), other, unused);
          if (model.rule_free(slice, 0, other)) begin
            write_rule(slice, 0, other, occupant);
            write_rule(slice, 1, second, rule);
            moves++;
          end else begin
            inserted = 0;
          end
        end
      end
    endtask

    task automatic add_rules(int slice, int count);
      key_t key;
      bit inserted;
      for (int n = 0; n < count; n++) begin
        key = pool[$urandom_range(0, pool.size() - 1)];
        if (!holds_rule(slice, key & model.mask[slice])) insert_rule(slice, random_rule(slice, key), inserted);
      end
    endtask

    function automatic bit find_rule(int slice, output int way, output int entry);
      int start;
      int slot;
      start = $urandom_range(0, 511);
      for (int n = 0; n < 512; n++) begin
        slot = (start + n) % 512;
        way = slot / 256;
        entry = slot % 256;
        if (model.rule_known[slice][way][entry] && model.rule_status[slice][way][entry] == ECC_OK
            && rule_valid(model.rule_data[slice][way][entry])) return 1;
      end
      return 0;
    endfunction

    // traffic
    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic start_traffic(int idle);
      idle_percent = idle;
      traffic_on = 1;
    endtask

    task automatic drain();
      int guard;
      int limit;
      traffic_on = 0;
      guard = 0;
      limit = 2000 + 2 * script.size();
      while ((key_valid || script.size() != 0 || expected.size() != 0) && guard < limit) begin
        @(posedge clk);
        guard++;
      end
      if (guard >= limit) fail("the pipeline did not drain");
      wait_cycles(4);
    endtask

    // one descriptor on its own, its beat kept for the test to judge
    task automatic probe(key_t key, output descriptor_t sent);
      int count;
      int guard;
      drain();
      count = observed_count;
      sent = next_descriptor(key);
      script.push_back('{sent, 1, 0, '0});
      guard = 0;
      while (observed_count == count && guard < 100) begin
        @(posedge clk);
        guard++;
      end
      if (observed_count == count) fail("no header beat for a probe");
    endtask

    // a probe whose beat must equal the model's prediction
    task automatic probe_expect(key_t key, string what);
      descriptor_t sent;
      result_t wanted;
      probe(key, sent);
      wanted = model.lookup(sent);
      if (observed_length !== wanted.length || observed_data !== wanted.data) begin
        fail($sformatf("%s: hdr_len %0d, expected %0d; %s", what, observed_length, wanted.length,
                       first_difference(wanted.data, observed_data)));
      end
    endtask

    // resets
    task automatic wait_core_ready();
      int guard;
      guard = 0;
      while (!(rst_n === 1'b1 && ready_seen) && guard < 1000) begin
        @(posedge clk);
        guard++;
      end
      if (guard >= 1000) fail("key_ready never rose after reset");
    endtask

    task automatic core_reset(real length);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    endtask

    // A commit is refused after an APB reset until CMD has been written, so software writes it
    // again even where it would hold the same value.
    task automatic apb_reset(real length);
      apb_presetn = 1'b0;
      #(length);
      apb_presetn = 1'b1;
      ctrl_raw = 0;
      cmd_copy = 0;
      cmd_known = 0;
    endtask

    // every lookup reads entry 0 of both ways while masks and secrets are zero
    task automatic clear_entry_zero();
      for (int s = 0; s < SLICES; s++) begin
        invalidate(s, 0, 0);
        invalidate(s, 1, 0);
      end
    endtask

    task automatic check_id();
      check_register(ADDR_ID, {16'h5CC0, 8'd1, 8'(SLICES)}, '1, "ID");
    endtask

    task automatic bring_up(bit clear_tables);
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      #(60.0);
      apb_presetn = 1'b1;
      #(1.37);
      rst_n = 1'b1;
      ctrl_raw = 0;
      cmd_copy = 0;
      cmd_known = 0;
      stage_known = '0;
      wait_core_ready();
      repeat (4) @(posedge apb_pclk);
      check_id();
      check_register(ADDR_CTRL, 0, '1, "CTRL after reset");
      check_register(ADDR_CMD, 0, 32'h0000FF77, "CMD after reset");
      if (clear_tables) clear_entry_zero();
    endtask

    // flows that share addresses, tenants and ports
    function automatic key_t flow_key(int variety);
      key_t key;
      key = '0;
      key[31:0] = {8'd10, 8'd0, 8'($urandom_range(0, 3)), 8'($urandom_range(1, variety))};
      key[63:32] = {8'd192, 8'd168, 8'($urandom_range(0, 1)), 8'($urandom_range(1, 8))};
      key[79:64] = 16'($urandom());
      case ($urandom_range(0, 3))
        0: key[95:80] = 16'd80;
        1: key[95:80] = 16'd443;
        2: key[95:80] = 16'd4789;
        default: key[95:80] = 16'd53;
      endcase
      key[103:96] = $urandom_range(0, 1) ? 8'd6 : 8'd17;
      key[109:104] = 6'($urandom_range(0, 2) * 18);
      key[117:110] = 8'($urandom_range(0, 7));
      key[141:118] = 24'(100 + $urandom_range(0, 3));
      key[153:142] = 12'(10 * $urandom_range(1, 3));
      return key;
    endfunction

    function automatic key_t standard_mask(int slice);
      case (slice % 8)
        0: return FIVE_TUPLE;
        1: return FIELD_DST_ADDR | FIELD_DST_PORT | FIELD_PROTOCOL;
        2: return FIELD_VNI | FIELD_VLAN;
        3: return FIELD_INGRESS | FIELD_DSCP;
        4: return key_t'(32'hFFFFFF00) | (key_t'(32'hFFFFFF00) << 32);
        5: return FIVE_TUPLE | FIELD_VNI;
        6: return '1;
        default: return FIELD_DST_ADDR;
      endcase
    endfunction

    task automatic build_pool(int count, int variety);
      for (int n = 0; n < count; n++) pool.push_back(flow_key(variety));
    endtask

    // which of two contents an entry holds after an interrupted commit, from lookups
    task automatic resolve_rule(int slice, int way, int entry, bit [255:0] old_word, bit [255:0] new_word,
                                key_t old_key, key_t new_key, output bit is_new);
      descriptor_t sent[2];
      bit [6:0] length[2];
      bit [639:0] data[2];
      result_t old_result[2];
      result_t new_result[2];
      bit old_match;
      bit new_match;
      probe(old_key, sent[0]);
      length[0] = observed_length;
      data[0] = observed_data;
      probe(new_key, sent[1]);
      length[1] = observed_length;
      data[1] = observed_data;
      model.store_rule(slice, way, entry, old_word);
      old_result[0] = model.predict(sent[0]);
      old_result[1] = model.predict(sent[1]);
      model.store_rule(slice, way, entry, new_word);
      new_result[0] = model.predict(sent[0]);
      new_result[1] = model.predict(sent[1]);
      old_match = 1;
      new_match = 1;
      for (int n = 0; n < 2; n++) begin
        if (length[n] != old_result[n].length || data[n] != old_result[n].data) old_match = 0;
        if (length[n] != new_result[n].length || data[n] != new_result[n].data) new_match = 0;
      end
      is_new = new_match;
      if (!new_match && !old_match) begin
        fail($sformatf("slice %0d way %0d entry %0d holds neither its old nor its new rule whole", slice, way, entry));
      end
      if (!is_new) model.store_rule(slice, way, entry, old_word);
      for (int n = 0; n < 2; n++) model.count(is_new ? new_result[n] : old_result[n]);
    endtask

    task automatic resolve_template(int slice, int index, stage_t old_word, stage_t new_word, key_t key,
                                    output bit is_new);
      descriptor_t sent;
      result_t old_result;
      result_t new_result;
      probe(key, sent);
      model.store_template(slice, index, old_word);
      old_result = model.predict(sent);
      model.store_template(slice, index, new_word);
      new_result = model.predict(sent);
      is_new = observed_length == new_result.length && observed_data == new_result.data;
      if (!is_new && (observed_length != old_result.length || observed_data != old_result.data)) begin
        fail($sformatf("slice %0d template %0d is neither wholly old nor wholly new (%s)", slice, index,
                       first_difference(new_result.data, observed_data)));
      end
      if (!is_new) model.store_template(slice, index, old_word);
      model.count(is_new ? new_result : old_result);
    endtask

    // a rule at one way of its key's bucket
    task automatic place_rule(int slice, int way, key_t key, bit [7:0] rank, int template_index, output int entry);
      int first;
      int second;
      prepare_key(slice, key, model.mask[slice], model.secret[slice]);
      model.buckets(slice, key & model.mask[slice], first, second);
      entry = way ? second : first;
      write_rule(slice, way, entry, make_rule(key & model.mask[slice], rank, 24'($urandom()), 8'($urandom()),
                                              6'(template_index)));
    endtask

    task automatic corrupt_rule(int slice, int way, int entry, int first_bit, int second_bit);
      stage_t stage;
      stage = rule_stage(model.rule_data[slice][way][entry]);
      stage[first_bit] = ~stage[first_bit];
      if (second_bit >= 0) stage[second_bit] = ~stage[second_bit];
      set_raw(1);
      commit(way, slice, entry, stage);
      set_raw(0);
    endtask

    task automatic corrupt_template(int slice, int index, int first_bit, int second_bit, int third_bit);
      stage_t stage;
      stage = template_stage(model.template_data[slice][index]);
      stage[first_bit] = ~stage[first_bit];
      if (second_bit >= 0) stage[second_bit] = ~stage[second_bit];
      if (third_bit >= 0) stage[third_bit] = ~stage[third_bit];
      set_raw(1);
      commit(TARGET_TEMPLATE, slice, index, stage);
      set_raw(0);
    endtask

    function automatic int free_template(int slice);
      int index;
      do index = $urandom_range(0, TEMPLATES - 1);
      while (model.template_known[slice][index]);
      return index;
    endfunction

    // the winner that the test intends, checked against the model before any lookup
    function automatic void expect_winner(key_t key, int slice, string what);
      result_t result;
      result = model.predict({16'h0, 16'd100, key});
      if (result.winner != slice) begin
        fail($sformatf("bench: %s is won by slice %0d in the model, the test intends %0d", what, result.winner, slice));
      end
    endfunction

    // a rule move of step 3 of the insert procedure, under traffic
    task automatic forced_move(int slice);
      int first;
      int second;
      int other;
      int unused;
      int moves_before;
      bit found;
      bit inserted;
      rule_t occupant;
      key_t added;
      key_t filler;
      found = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        occupant = model.rule_data[slice][0][entry];
        if (model.rule_known[slice][0][entry] && model.rule_status[slice][0][entry] == ECC_OK
            && rule_valid(occupant)) begin
          model.buckets(slice, rule_key(occupant), unused, other);
          if (model.rule_free(slice, 1, other)) begin
            found = 1;
            break;
          end
        end
      end
      if (!found) begin
        fail("bench: no rule at way 0 whose way 1 entry is free");
        return;
      end

      // a rule for the same way 0 entry, and a filler that takes its way 1 entry
      added = rule_key(occupant) ^ find_delta(model.mask[slice], model.secret[slice], 16'hFF00, 16'h00FF);
      add_to_pool(added);
      model.buckets(slice, added, first, second);
      if (model.rule_free(slice, 1, second)) begin
        filler = added ^ find_delta(model.mask[slice], model.secret[slice], 16'h00FF, 16'hFF00);
        add_to_pool(filler);
        write_rule(slice, 1, second, random_rule(slice, filler));
      end
      moves_before = moves;
      insert_rule(slice, random_rule(slice, added), inserted);
      if (!inserted || moves != moves_before + 1) fail("bench: the insert did not take the move step");
    endtask

    task automatic test_workload();
      int way;
      int entry;
      int slice;
      bring_up(1);
      build_pool(24, 8);
      for (int s = 0; s < SLICES; s++) begin
        configure_slice(s, standard_mask(s), random_secret());
        add_templates(s, 2);
      end
      for (int s = 0; s < SLICES; s++) add_rules(s, 3);
      set_enables(ALL_SLICES);
      $display("workload: tables loaded by cycle %0d", edge_count);

      // key_valid stays high through the window, table writes included
      start_traffic(0);
      wait_cycles(20);
      window_cycles = 0;
      window_accepted = 0;
      window_words = 0;
      window_idle = 0;
      window_on = 1;
      for (int n = 0; n < 6; n++) begin
        wait_cycles(1700);
        slice = $urandom_range(0, SLICES - 1);
        case (n % 3)
          0: begin
            if (find_rule(slice, way, entry)) begin
              write_rule(slice, way, entry, random_rule(slice, rule_key(model.rule_data[slice][way][entry])));
            end
          end
          1: write_template(slice, slice_templates[slice][0], make_template(1'($urandom())));
          default: begin
            if (find_rule(slice, way, entry)) delete_rule(slice, way, entry);
            add_rules(slice, 1);
          end
        endcase
      end
      while (window_cycles < 12000) @(posedge clk);
      window_on = 0;
      if (window_idle != 0) fail($sformatf("bench: key_valid low in %0d cycles of the window", window_idle));
      $display("workload: %0d descriptors in %0d cycles with %0d command words, %0d of %0d beats hits",
               window_accepted, window_cycles, window_words, model.hits, model.headers);
      $display("FIGURE lookups_per_kcycle %0d", (1000 * window_accepted) / (window_cycles - window_words));
      check_counters("end of workload");
    endtask

    function automatic bit file_present(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) return 0;
      $fclose(handle);
      return 1;
    endfunction

    task automatic test_vectors();
      string folder;
      int applied;
      int count;
      bit ended;
      counters_t values;
      string names[7];
      folder = "tests/cases/vectors/";
      names = '{"HEADERS", "HITS", "WORDS", "CORRECTED", "UNCORRECTABLE", "ERRCAP", "ENABLES"};
      foreach (vector_files[n]) begin
        if (!file_present({folder, vector_files[n]})) begin
          fail($sformatf("bench data %s%s is missing", folder, vector_files[n]));
          return;
        end
      end
      foreach (vector_ops[n]) vector_ops[n] = '1;
      $readmemh({folder, "ops.hex"}, vector_ops);
      $readmemh({folder, "keys.hex"}, vector_keys);
      $readmemh({folder, "expect.hex"}, vector_expect);
      $readmemh({folder, "counters.hex"}, vector_counters);

      bring_up(0);
      ended = 0;
      applied = 0;
      foreach (vector_ops[n]) begin
        if (vector_ops[n][783:776] == 8'hFF) begin
          ended = 1;
          break;
        end
        if (vector_ops[n][792] != ctrl_raw) set_raw(vector_ops[n][792]);
        commit(vector_ops[n][783:776], vector_ops[n][791:784], vector_ops[n][775:768], vector_ops[n][767:0]);
        applied++;
      end
      if (!ended) fail("ops.hex has no end word");
      $display("vectors: %0d table operations applied by cycle %0d", applied, edge_count);

      count = int'(vector_keys[0]);
      if (count < 1 || count >= $size(vector_keys)) begin
        fail($sformatf("keys.hex gives %0d descriptors", count));
        return;
      end
      for (int n = 0; n < count; n++) begin
        script.push_back('{vector_keys[n+1], 0, 1, vector_expect[n]});
      end
      drain();
      snapshot();
      read_counters(values);
      // entries that no operation wrote hold whatever the SRAM powered up with, so their error events
      // are not compared; they cannot hit
      foreach (values[n]) begin
        if (n inside {3, 4, 5}) continue;
        if (values[n] != vector_counters[n]) begin
          fail($sformatf("%s reads %08h, counters.hex gives %08h", names[n], values[n], vector_counters[n]));
        end
      end
    endtask

    function automatic void key_cycle_range(int first, int last, output int low, output int high, output int count);
      count = 0;
      low = 0;
      high = 0;
      for (int t = first; t <= last; t++) begin
        if (write_commits[t] == 0) continue;
        if (count == 0 || write_cycles_low[t] < low) low = write_cycles_low[t];
        if (count == 0 || write_cycles_high[t] > high) high = write_cycles_high[t];
        count += write_commits[t];
      end
    endfunction

    function automatic string key_cycle_text(int first, int last);
      int low;
      int high;
      int count;
      key_cycle_range(first, last, low, high, count);
      if (count == 0) return "not measured";
      if (low == high) return $sformatf("%0d", low);
      return $sformatf("%0d to %0d", low, high);
    endfunction

    function automatic void check_key_cycles(int first, int last, int wanted, int least, string name);
      int low;
      int high;
      int count;
      key_cycle_range(first, last, low, high, count);
      if (count < least) begin
        fail($sformatf("writes: %0d %s commits measured, expected at least %0d", count, name, least));
      end else if (low != wanted || high != wanted) begin
        fail($sformatf("writes: a %s commit took %0d to %0d key cycles, expected %0d", name, low, high, wanted));
      end
    endfunction

    task automatic test_writes();
      int way;
      int entry;
      int slice;
      int index;
      bit inserted;
      template_t images[2];
      bring_up(1);
      build_pool(24, 4);
      configure_slice(0, FIVE_TUPLE, random_secret());
      add_templates(0, 3);
      configure_slice(5, FIELD_VNI | FIELD_VLAN, random_secret());
      add_templates(5, 3);
      foreach (pool[n]) begin
        if (n % 4 != 3 && !holds_rule(0, pool[n] & model.mask[0])) insert_rule(0, random_rule(0, pool[n]), inserted);
      end
      add_rules(5, 4);
      set_enables(ALL_SLICES);
      start_traffic(0);
      wait_cycles(50);

      // templates in use, rewritten under full traffic
      repeat (16) begin
        slice = $urandom_range(0, 1) ? 0 : 5;
        write_template(slice, slice_templates[slice][$urandom_range(0, 2)], make_template(1'($urandom())));
        wait_cycles($urandom_range(0, 60));
      end

      // rules in use
      repeat (8) begin
        if (find_rule(0, way, entry)) begin
          write_rule(0, way, entry, random_rule(0, rule_key(model.rule_data[0][way][entry])));
        end
        wait_cycles($urandom_range(0, 40));
      end

      // rule moves of the insert procedure
      repeat (2) begin
        forced_move(0);
        wait_cycles(100);
      end
      $display("writes: %0d rule moves under traffic", moves);

      // a template and then a rule, twelve times, with a descriptor offered in every cycle
      index = slice_templates[0][0];
      images[0] = model.template_data[0][index];
      images[1] = images[0];
      images[1][639-8*62-:8] = ~images[0][639-8*62-:8];
      images[1][639-8*30-:8] = ~images[0][639-8*30-:8];
      images[1][639-8*10-:8] = ~images[0][639-8*10-:8];
      start_traffic(0);
      for (int n = 0; n < 12; n++) begin
        write_template(0, index, images[1 - n % 2]);
        if (find_rule(0, way, entry)) begin
          write_rule(0, way, entry, random_rule(0, rule_key(model.rule_data[0][way][entry])));
        end
      end
      $display("writes: template commit %s key cycles, rule commit %s, mask, secret and enables commits %s",
               key_cycle_text(TARGET_TEMPLATE, TARGET_TEMPLATE), key_cycle_text(TARGET_WAY0, TARGET_WAY1),
               key_cycle_text(TARGET_MASK, TARGET_ENABLES));
      check_key_cycles(TARGET_TEMPLATE, TARGET_TEMPLATE, 3, 12, "template");
      check_key_cycles(TARGET_WAY0, TARGET_WAY1, 1, 12, "rule");
      check_key_cycles(TARGET_MASK, TARGET_ENABLES, 1, 1, "mask, secret or enables");
      check_counters("end of writes");
    endtask

    task automatic push_lookup(key_t key);
      script.push_back('{next_descriptor(key), 0, 0, '0});
    endtask

    // A rule at entry 0 of a slice with a zero secret, stored once with a single error at each bit
    // of codeword A and the same bit of B. Slice 7 holds the same key at priority 255 and loses the
    // tie, so that a priority or valid bit corrected wrongly shows as a win of slice 7.
    task automatic sweep_rule_errors(int slice, int way);
      key_t key;
      key_t stored_key;
      rule_t rule;
      stage_t clean;
      stage_t stage;
      bit [6:0] syndrome;
      int offset[2];
      int width[2];
      int other;
      key = random_key();
      rule = make_rule(key, 8'd255, 24'($urandom()), 8'($urandom()), 6'(slice_templates[slice][0]));
      write_rule(slice, way, 0, rule);
      invalidate(slice, 1 - way, 0);
      write_rule(7, 0, 0, make_rule(key, 8'd255, 24'($urandom()), 8'($urandom()), 6'(slice_templates[7][0])));

      // no stored error
      push_lookup(key);
      for (int k = 0; k < 160; k++) push_lookup(key ^ (key_t'(1) << k));

      // codeword A holds key bits 119:0 and codeword B key bits 159:120
      offset = '{0, 120};
      width = '{120, 40};
      clean = rule_stage(rule);
      set_raw(1);
      for (int position = 0; position < 128; position++) begin
        stage = clean;
        stage[position] = ~stage[position];
        stage[128 + position] = ~stage[128 + position];
        commit(way, slice, 0, stage);
        syndrome = bit_column(position);
        push_lookup(key);
        for (int c = 0; c < 2; c++) begin
          stored_key = key;
          if (position < width[c]) begin
            stored_key[offset[c] + position] = ~stored_key[offset[c] + position];
            push_lookup(stored_key);
          end

          // A key that differs from the stored bits in two places whose columns XOR to the
          // stored syndrome gives a zero syndrome with the stored check bits, and must still
          // miss. The pairs taken are neighbours at each level of a binary tree over the key bits.
          for (int a = 0; a < width[c]; a++) begin
            for (int m = 0; m < 7; m++) begin
              other = a ^ (1 << m);
              if (other > a && other < width[c] && (bit_column(a) ^ bit_column(other)) == syndrome) begin
                push_lookup(stored_key ^ (key_t'(1) << (offset[c] + a)) ^ (key_t'(1) << (offset[c] + other)));
              end
            end
          end

          other = $urandom_range(0, width[c] - 1);
          if (other != position) push_lookup(stored_key ^ (key_t'(1) << (offset[c] + other)));
        end
      end
      set_raw(0);
      drain();
    endtask

    // A template named by a rule at entry 0 of way 0, stored once with a single error at each bit
    // position of all six codewords. The header builder writes over different bytes with and without
    // the VLAN flag, so the sweep is run once with each.
    task automatic sweep_template_errors(int slice, bit vlan);
      int double_errors[5][3] = '{'{0, 3, 90}, '{1, 71, 126}, '{2, 120, 127}, '{4, 45, 46}, '{5, 47, 100}};
      key_t key;
      int index;
      int offset;
      stage_t clean;
      stage_t stage;
      key = random_key();
      index = free_template(slice);
      write_template(slice, index, make_template(vlan));
      write_rule(slice, 0, 0, make_rule(key, 8'd255, 24'($urandom()), 8'($urandom()), 6'(index)));
      invalidate(slice, 1, 0);
      clean = template_stage(model.template_data[slice][index]);
      push_lookup(key);

      // Only the staging words that differ from the last commit are written again.
      set_raw(1);
      for (int position = 0; position < 128; position++) begin
        stage = clean;
        for (int c = 0; c < 6; c++) stage[128 * c + position] = ~stage[128 * c + position];
        commit(TARGET_TEMPLATE, slice, index, stage);
        push_lookup(key);
      end

      // double errors, the slice misses
      foreach (double_errors[n]) begin
        offset = 128 * double_errors[n][0];
        stage = clean;
        stage[offset + double_errors[n][1]] = ~stage[offset + double_errors[n][1]];
        stage[offset + double_errors[n][2]] = ~stage[offset + double_errors[n][2]];
        commit(TARGET_TEMPLATE, slice, index, stage);
        push_lookup(key);
      end
      set_raw(0);
      drain();
    endtask

    task automatic test_ecc();
      key_t keys[13];
      int entry;
      int other;
      int corrected_template[MAX_SLICES];
      int failed_template[MAX_SLICES];
      bring_up(1);
      configure_slice(1, FIVE_TUPLE, random_secret());
      add_templates(1, 2);
      configure_slice(4, '1, random_secret());
      add_templates(4, 2);
      configure_slice(6, FIELD_DST_ADDR, random_secret());
      add_templates(6, 2);
      foreach (keys[n]) begin
        keys[n] = random_key();
        add_to_pool(keys[n]);
      end
      repeat (6) add_to_pool(random_key());

      // single errors in rules: a data bit of codeword A, a data bit of B, a check bit, a parity bit
      place_rule(1, 0, keys[0], 8'd100, slice_templates[1][0], entry);
      corrupt_rule(1, 0, entry, 37, -1);
      place_rule(1, 1, keys[1], 8'd100, slice_templates[1][1], entry);
      corrupt_rule(1, 1, entry, 128 + 55, -1);
      place_rule(4, 0, keys[2], 8'd7, slice_templates[4][0], entry);
      corrupt_rule(4, 0, entry, 123, -1);
      place_rule(4, 1, keys[3], 8'd7, slice_templates[4][1], entry);
      corrupt_rule(4, 1, entry, 255, -1);

      // double errors in rules: the way misses
      place_rule(4, 0, keys[4], 8'd9, slice_templates[4][0], entry);
      corrupt_rule(4, 0, entry, 5, 77);
      place_rule(6, 1, keys[5], 8'd9, slice_templates[6][0], entry);
      corrupt_rule(6, 1, entry, 130, 200);
      place_rule(6, 1, keys[6], 8'd9, slice_templates[6][1], entry);
      place_rule(6, 0, keys[6], 8'd9, slice_templates[6][1], entry);
      corrupt_rule(6, 0, entry, 10, 20);

      // templates with errors of their own
      corrected_template[1] = free_template(1);
      write_template(1, corrected_template[1], make_template(1'b0));
      corrupt_template(1, corrected_template[1], 130, 3 * 128 + 7, 5 * 128 + 100);
      place_rule(1, 0, keys[7], 8'd50, corrected_template[1], entry);
      failed_template[4] = free_template(4);
      write_template(4, failed_template[4], make_template(1'b1));
      corrupt_template(4, failed_template[4], 4 * 128 + 3, 4 * 128 + 9, -1);
      place_rule(4, 1, keys[8], 8'd60, failed_template[4], entry);

      // slice 1 loses its hit to an uncorrectable template, so slice 6 wins
      failed_template[1] = free_template(1);
      write_template(1, failed_template[1], make_template(1'b0));
      corrupt_template(1, failed_template[1], 11, 12, -1);
      place_rule(1, 0, keys[9], 8'd200, failed_template[1], entry);
      place_rule(6, 0, keys[9], 8'd100, slice_templates[6][0], entry);

      // corrected rule and corrected template in one lookup
      corrected_template[6] = free_template(6);
      write_template(6, corrected_template[6], make_template(1'b1));
      corrupt_template(6, corrected_template[6], 2 * 128 + 64, -1, -1);
      place_rule(6, 0, keys[10], 8'd80, corrected_template[6], entry);
      corrupt_rule(6, 0, entry, 140, -1);

      // a hit at way 0 while the way 1 entry is uncorrectable
      place_rule(4, 0, keys[11], 8'd90, slice_templates[4][1], entry);
      place_rule(4, 1, keys[11], 8'd90, slice_templates[4][1], other);
      corrupt_rule(4, 1, other, 3, 4);

      // an uncorrectable entry that holds no rule
      prepare_key(1, keys[12], model.mask[1], model.secret[1]);
      model.buckets(1, keys[12] & model.mask[1], entry, other);
      corrupt_rule(1, 0, entry, 60, 61);

      set_enables(SLICES'((1 << 1) | (1 << 4) | (1 << 6)));
      foreach (keys[n]) probe_expect(keys[n], $sformatf("ecc case %0d", n));
      check_counters("ecc cases");

      // first uncorrectable error since the last clear
      clear_capture();
      check_counters("capture cleared");
      probe_expect(keys[5], "uncorrectable rule at way 1");
      check_counters("first capture");
      probe_expect(keys[8], "uncorrectable template");
      check_counters("capture kept");
      clear_capture();
      probe_expect(keys[8], "uncorrectable template after a clear");
      check_counters("capture after a clear");

      start_traffic(0);
      wait_cycles(3000);
      check_counters("ecc traffic");

      // every slice reads entry 0 of both ways from here on
      set_enables('0);
      for (int s = 0; s < SLICES; s++) begin
        if (s inside {1, 4, 6}) commit(TARGET_SECRET, s, 0, '0);
        if (s inside {1, 3, 4, 7}) commit(TARGET_MASK, s, 0, stage_t'(~key_t'(0)));
      end
      add_templates(3, 1);
      add_templates(7, 1);
      set_enables(SLICES'(8'b1001_1010));
      for (int s = 0; s < SLICES; s++) begin
        if (s inside {1, 3, 4}) begin
          sweep_rule_errors(s, 0);
          sweep_rule_errors(s, 1);
        end
      end
      check_counters("error sweep");

      sweep_template_errors(3, 1'b0);
      sweep_template_errors(7, 1'b1);
      check_counters("template error sweep");
    endtask

    task automatic test_occupancy();
      key_t mask;
      int stored;
      int failed;
      int lost;
      bit inserted;
      rule_t rule;
      bring_up(1);
      mask = FIVE_TUPLE;
      configure_slice(2, mask, random_secret());
      add_templates(2, 2);

      // The overflow slice holds the same mask with a zero secret, so that it
      // reads only entry 0 and needs no preparation. It takes two rules.
      configure_slice(3, mask, '0);
      add_templates(3, 1);
      for (int n = 0; n < 192; n++) add_to_pool(random_key());
      set_enables(SLICES'((1 << 2) | (1 << 3)));

      // insert procedure under traffic on every rule key
      start_traffic(0);
      failed = 0;
      lost = 0;
      foreach (pool[n]) begin
        rule = random_rule(2, pool[n]);
        insert_rule(2, rule, inserted);
        if (!inserted) begin
          failed++;
          insert_rule(3, random_rule(3, pool[n]), inserted);
          if (!inserted) lost++;
        end
      end
      drain();

      // every rule once, back to back
      foreach (pool[n]) script.push_back('{next_descriptor(pool[n]), 0, 0, '0});
      drain();
      stored = 0;
      for (int w = 0; w < 2; w++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (model.rule_known[2][w][e] && rule_valid(model.rule_data[2][w][e])) stored++;
        end
      end
      $display("occupancy: %0d of 192 rules stored in slice 2 with %0d moves, %0d failed inserts, %0d in no slice",
               stored, moves, failed, lost);
      start_traffic(0);
      wait_cycles(1000);
      check_counters("occupancy");
    endtask

    task automatic test_priority();
      key_t keys[12];
      int entry;
      bring_up(1);

      // slices 0 to 3 have a zero secret and read only entry 0 of each way
      for (int s = 0; s < SLICES; s++) begin
        configure_slice(s, '1, s < 4 ? secret_t'(0) : random_secret());
        add_templates(s, 1);
      end
      foreach (keys[n]) begin
        keys[n] = random_key();
        add_to_pool(keys[n]);
      end

      // a tie at 200 between slices 3 and 5, and a tie across the ways of slice 3
      place_rule(1, 0, keys[0], 8'd10, slice_templates[1][0], entry);
      place_rule(3, 0, keys[0], 8'd200, slice_templates[3][0], entry);
      place_rule(3, 1, keys[0], 8'd200, slice_templates[3][0], entry);
      place_rule(5, 0, keys[0], 8'd200, slice_templates[5][0], entry);
      place_rule(6, 0, keys[0], 8'd199, slice_templates[6][0], entry);
      place_rule(0, 0, keys[1], 8'd255, slice_templates[0][0], entry);
      place_rule(7, 0, keys[1], 8'd255, slice_templates[7][0], entry);
      place_rule(2, 0, keys[2], 8'd0, slice_templates[2][0], entry);
      place_rule(4, 0, keys[3], 8'd50, slice_templates[4][0], entry);
      place_rule(4, 1, keys[3], 8'd50, slice_templates[4][0], entry);
      place_rule(4, 0, keys[4], 8'd20, slice_templates[4][0], entry);
      place_rule(4, 1, keys[4], 8'd21, slice_templates[4][0], entry);
      place_rule(6, 0, keys[5], 8'd255, slice_templates[6][0], entry);
      place_rule(6, 1, keys[5], 8'd0, slice_templates[6][0], entry);
      place_rule(5, 1, keys[6], 8'd0, slice_templates[5][0], entry);
      place_rule(6, 1, keys[6], 8'd0, slice_templates[6][0], entry);
      place_rule(7, 1, keys[7], 8'd255, slice_templates[7][0], entry);
      place_rule(0, 1, keys[7], 8'd254, slice_templates[0][0], entry);
      place_rule(1, 1, keys[8], 8'd1, slice_templates[1][0], entry);
      place_rule(2, 1, keys[8], 8'd0, slice_templates[2][0], entry);

      set_enables(ALL_SLICES);
      expect_winner(keys[0], 3, "the tie at 200");
      expect_winner(keys[1], 0, "the tie at 255");
      expect_winner(keys[2], 2, "priority 0 alone");
      expect_winner(keys[7], 7, "255 over 254");
      expect_winner(keys[8], 1, "1 over 0");
      expect_winner(keys[9], -1, "a miss");
      start_traffic(0);
      wait_cycles(600);

      // disabled slices miss
      set_enables(ALL_SLICES & ~SLICES'(1 << 3));
      expect_winner(keys[0], 5, "the tie without slice 3");
      wait_cycles(300);
      set_enables(ALL_SLICES & ~SLICES'((1 << 3) | (1 << 5)));
      expect_winner(keys[0], 6, "the tie without slices 3 and 5");
      wait_cycles(300);
      set_enables('0);
      wait_cycles(300);

      // enable changes under traffic
      repeat (24) begin
        set_enables(SLICES'($urandom()));
        wait_cycles($urandom_range(0, 30));
      end
      set_enables(ALL_SLICES);
      wait_cycles(300);
      check_counters("priority");
    endtask

    task automatic test_reset_core();
      key_t error_key;
      key_t masks[MAX_SLICES];
      secret_t secrets[MAX_SLICES];
      stage_t stage;
      counters_t values;
      bit [31:0] data;
      bit error;
      int entry;
      int other;
      bring_up(1);
      build_pool(16, 4);
      for (int s = 0; s < 4; s++) begin
        configure_slice(s, standard_mask(s), random_secret());
        add_templates(s, 2);
      end

      // a rule with masked key zero, which every key hits once the masks are cleared
      if (model.rule_free(2, 0, 0)) write_rule(2, 0, 0, make_rule('0, 8'd3, 24'h00ABCD, 8'd9, 6'(slice_templates[2][0])));
      for (int s = 0; s < 4; s++) add_rules(s, 4);

      // an uncorrectable entry away from entry 0, to fill the error capture
      do begin
        error_key = random_key();
        model.buckets(1, error_key & model.mask[1], other, entry);
      end while (entry == 0);
      for (int s = 0; s < SLICES; s++) prepare_key(s, error_key, model.mask[s], model.secret[s]);
      place_rule(1, 1, error_key, 8'd40, slice_templates[1][0], entry);
      corrupt_rule(1, 1, entry, 9, 90);
      set_enables(SLICES'(4'hF));
      probe_expect(error_key, "uncorrectable rule before the core reset");
      check_counters("before the core reset");

      // registers that the core reset keeps
      set_raw(1);
      set_command(3, 1, 8'h5A);
      for (int j = 0; j < 24; j++) stage[32*j+:32] = $urandom();
      load_stage(stage, 24);
      for (int s = 0; s < SLICES; s++) begin
        masks[s] = model.mask[s];
        secrets[s] = model.secret[s];
      end

      // rst_n alone in mid-traffic, held long enough to try registers and an operation
      start_traffic(0);
      wait_cycles(300);
      fork
        core_reset(150.0 + $urandom_range(0, 943) / 1000.0);
      join_none
      #(70.0);
      check_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS during the core reset");
      operation(OP_SNAPSHOT, error);
      if (!error) fail("snapshot during the core reset ended without pslverr");
      if (rst_n !== 1'b1) @(posedge rst_n);

      // an access in the first APB cycle after the reset
      check_register(ADDR_HEADERS, 0, '1, "HEADERS copy just after the core reset");
      wait_core_ready();
      $display("reset_core: key_ready rose at edge %0d after rst_n", wake_edges);
      repeat (4) @(posedge apb_pclk);
      check_register(ADDR_STATUS, 0, '1, "STATUS after the core reset");
      check_register(ADDR_CTRL, 1, '1, "CTRL after the core reset");
      check_register(ADDR_CMD, cmd_copy, 32'h0000FF77, "CMD after the core reset");
      for (int j = 0; j < 24; j++) begin
        check_register(ADDR_STAGE + 12'(4 * j), stage[32*j+:32], '1, $sformatf("STAGE[%0d] after the core reset", j));
      end
      read_counters(values);
      if (values != '0) fail("snapshot copies are not zero after the core reset");
      set_raw(0);

      // masks and secrets are zero, so every key reads entry 0
      set_enables(SLICES'(4'hF));
      wait_cycles(200);

      // masks back, secrets still zero
      set_enables('0);
      for (int s = 0; s < 4; s++) commit(TARGET_MASK, s, 0, stage_t'(masks[s]));
      set_enables(SLICES'(4'hF));
      wait_cycles(200);

      // secrets back, so the rules kept in the tables hit again
      set_enables('0);
      for (int s = 0; s < 4; s++) commit(TARGET_SECRET, s, 0, stage_t'(secrets[s]));
      set_enables(SLICES'(4'hF));
      wait_cycles(400);
      probe_expect(error_key, "uncorrectable rule after the core reset");
      check_counters("after the core reset");

      // core resets against reads of the copies
      copy_reset_sweep(32);
      if (!copy_checker_present) begin
        $display("reset_core: copy timing check not bound into this build, port-level check only");
      end else if (copy_reads_timed == 0) begin
        fail("the copy timing check judged no read of a copy");
      end else begin
        $display("reset_core: %0d reads of the copies judged by the copy timing check", copy_reads_timed);
      end
    endtask

    // Each read returns the copy of the last snapshot or zero, whole, and ERRCAP is zero while its
    // bit 31 is clear.
    function automatic void judge_copy(int index, bit [31:0] data, counters_t copies, string when);
      if (data != copies[index] && data != 0) begin
        fail($sformatf("%s: copy at %03h reads %08h, neither its snapshot %08h nor zero", when,
                       ADDR_HEADERS + 4 * index, data, copies[index]));
      end
      if (index == 5 && !data[31] && data != 0) begin
        fail($sformatf("%s: ERRCAP reads %08h with bit 31 clear", when, data));
      end
    endfunction

    // The edge of clk that a core reset takes to reach the copies is not known to the bench, so
    // each pass assumes another count of edges and places rst_n that many edges before the one
    // that precedes a chosen load of apb_prdata, at a random point in its clk cycle. The release
    // is placed the same way on a later load.
    function automatic realtime place_reset_edge(realtime clk_edge, real step, realtime load, int count);
      return clk_edge + step * ($floor((load - clk_edge) / step) - count) + step * $urandom_range(50, 950) / 1000.0;
    endfunction

    task automatic copy_reset_sweep(int passes);
      counters_t copies;
      counters_t values;
      bit [31:0] data;
      bit done;
      int catch_all;
      int index;
      int count;
      real step;
      realtime first_load;
      realtime load;
      realtime clk_edge;
      realtime fall;
      realtime rise;
      catch_all = SLICES - 2;
      step = $rtoi(clk_period * 1000.0 + 0.5) / 1000.0;

      // every key hits a catch-all rule with a corrected error and reads an uncorrectable entry
      drain();
      index = free_template(catch_all);
      write_template(catch_all, index, make_template(1'b0));
      write_rule(catch_all, 0, 0, make_rule('0, 8'd1, 24'($urandom()), 8'($urandom()), 6'(index)));
      corrupt_rule(catch_all, 0, 0, 17, -1);
      corrupt_rule(SLICES - 1, 1, 0, 9, 90);

      for (int k = 0; k < passes; k++) begin
        count = 1 + k % 8;

        // every copy nonzero, and checked exactly
        set_enables(SLICES'(1 << catch_all));
        invalidate(SLICES - 3, 1, 0);
        start_traffic(0);
        wait_cycles(16);
        check_counters($sformatf("copy reset %0d", k));
        copies = checked_counters;
        start_traffic(0);

        // reads back to back, each loading apb_prdata at the edge that ends its setup cycle
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        apb_free_at = $realtime;
        first_load = $realtime - APB_DRIVE_NS + 10.0;
        done = 0;
        fork
          for (int n = 0; !done; n++) begin
            read_register(ADDR_HEADERS + 12'(4 * (n % 7)), data);
            judge_copy(n % 7, data, copies, $sformatf("copy reset %0d", k));
          end
          begin
            @(posedge clk);
            clk_edge = $realtime;
            load = first_load + 20.0 * (2 + k % 7);
            fall = place_reset_edge(clk_edge, step, load, count);
            #(fall - $realtime);
            rst_n = 1'b0;

            // the release at the minimum length in every second pass, else placed like the assertion
            if (k % 2 == 0) begin
              rise = fall + RESET_MIN_NS;
            end else begin
              load += k % 8 == 7 ? 140.0 : 40.0;
              do begin
                load += 20.0;
                rise = place_reset_edge(clk_edge, step, load, count);
              end while (rise - fall < RESET_MIN_NS);
            end
            #(rise - $realtime);
            rst_n = 1'b1;
            wait_core_ready();
            repeat (3) @(posedge apb_pclk);
            done = 1;
          end
        join
        read_counters(values);
        if (values != '0) fail($sformatf("copy reset %0d: the copies are not zero after the core reset", k));
      end
    endtask

    // a read in the first APB cycle after apb_presetn rises
    task automatic read_after_apb_reset(bit [11:0] address, bit [31:0] wanted);
      bit [31:0] data;
      bit error;
      int waits;
      bit aborted;
      longint start;
      start = apb_edge_count;
      apb_access(0, address, '0, 4'h0, data, error, waits, aborted);
      if (aborted || error) fail("read after the APB reset ended with pslverr");
      if (data != wanted) fail($sformatf("read after the APB reset gave %08h, expected %08h", data, wanted));
      if (apb_edge_count - start > 4) begin
        fail($sformatf("read after the APB reset ended at APB edge %0d after apb_presetn rose, the limit is 4",
                       apb_edge_count - start));
      end
    endtask

    function automatic bit [23:0] header_spi(bit [639:0] header);
      int o;
      o = {image_byte(header, 12), image_byte(header, 13)} == 16'h8100 ? 18 : 14;
      return {image_byte(header, o + 40), image_byte(header, o + 41), image_byte(header, o + 42)};
    endfunction

    // the SPI of a probe with one slice enabled, and whether the whole beat is the model's
    task automatic slice_answer(int slice, output bit [23:0] seen, output bit [23:0] wanted, output bit same);
      descriptor_t sent;
      result_t result;
      drain();
      set_enables(SLICES'(1 << slice));
      probe(random_key(), sent);
      result = model.lookup(sent);
      same = observed_length == result.length && observed_data == result.data;
      seen = observed_length == 0 ? 24'd0 : header_spi(observed_data);
      wanted = result.length == 0 ? 24'd0 : header_spi(result.data);
    endtask

    function automatic string answers(bit [23:0] seen[2], bit [23:0] wanted[2]);
      return $sformatf("slice 0 returns SPI %06h, expected %06h, and slice 2 SPI %06h, expected %06h", seen[0],
                       wanted[0], seen[1], wanted[1]);
    endfunction

    // an OP commit that apb_presetn cuts in its first cycle, before the core can take it
    task automatic cut_commit();
      bit [31:0] rdata;
      bit error;
      int waits;
      bit aborted;
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_free_at = $realtime;
      fork
        apb_access(1, ADDR_OP, OP_COMMIT, 4'hF, rdata, error, waits, aborted);
        begin
          #($urandom_range(500, 8500) / 1000.0);
          apb_reset(RESET_MIN_NS);
        end
      join
      if (!aborted) fail("the OP access cut by the APB reset got a response");
    endtask

    // The master starts the cut access again without writing CMD. Should it complete, the model
    // takes the operation that CMD held before the reset.
    task automatic repeat_commit(int target, int slice, int address, output bit error);
      bit [31:0] rdata;
      int waits;
      bit aborted;
      op_target = target;
      op_slice = slice;
      op_addr = address;
      op_stage = stage_copy;
      op_raw = ctrl_raw;
      op_words = bubble_cycles(target);
      op_seen = 0;
      op_loose = 1;
      op_armed = 1;
      apb_access(1, ADDR_OP, OP_COMMIT, 4'hF, rdata, error, waits, aborted);
      if (aborted) fail("the repeated OP access was cut");
      op_armed = 0;
    endtask

    // Every key reads entry 0 of both ways while masks and secrets are zero. Slice 0 holds one
    // rule there and slice 2 an older one, and CMD addresses slice 2 when an APB reset cuts the
    // commit. A repeated commit must fail, or write slice 2 alone, and never entry 0 of slice 0.
    task automatic repeated_commits();
      rule_t held;
      rule_t older;
      rule_t rule;
      rule_t plain;
      template_t image;
      bit [23:0] seen[2];
      bit [23:0] wanted[2];
      bit same[2];
      bit error;
      write_template(0, 5, make_template(1'b0));
      write_template(2, 5, make_template(1'b0));
      held = make_rule('0, 8'd20, 24'hCAF4B0, 8'd1, 6'd5);
      older = make_rule('0, 8'd20, 24'h958442, 8'd2, 6'd5);
      rule = make_rule('0, 8'd20, 24'hC14730, 8'd3, 6'd5);
      write_rule(0, 0, 0, held);
      write_rule(2, 0, 0, older);
      repeat (4) add_to_pool(random_key());

      // the enables are written first, because their commit writes CMD
      set_enables('0);
      load_stage(rule_stage(rule), 8);
      set_command(2, TARGET_WAY0, 0);
      start_traffic(0);
      wait_cycles(20);
      cut_commit();
      repeat_commit(TARGET_WAY0, 2, 0, error);
      slice_answer(0, seen[0], wanted[0], same[0]);
      slice_answer(2, seen[1], wanted[1], same[1]);
      if (!error || !same[0] || !same[1]) begin
        fail($sformatf("rule commit repeated after an APB reset without a CMD write ended %s pslverr; %s",
                       error ? "with" : "without", answers(seen, wanted)));
      end

      // CMD written again
      commit(TARGET_WAY0, 2, 0, rule_stage(rule));
      slice_answer(0, seen[0], wanted[0], same[0]);
      slice_answer(2, seen[1], wanted[1], same[1]);
      if (!same[0] || !same[1] || seen[1] != 24'hC14730) begin
        fail($sformatf("rule commit with CMD written again: %s", answers(seen, wanted)));
      end

      // the same with a template
      image = make_template(1'b0);
      set_enables('0);
      load_stage(template_stage(image), 24);
      set_command(2, TARGET_TEMPLATE, 5);
      start_traffic(0);
      wait_cycles(20);
      cut_commit();
      repeat_commit(TARGET_TEMPLATE, 2, 5, error);
      slice_answer(0, seen[0], wanted[0], same[0]);
      slice_answer(2, seen[1], wanted[1], same[1]);
      if (!error || !same[0] || !same[1]) begin
        fail($sformatf("template commit repeated after an APB reset without a CMD write ended %s pslverr; %s",
                       error ? "with" : "without", answers(seen, wanted)));
      end
      commit(TARGET_TEMPLATE, 2, 5, template_stage(image));
      probe_expect(random_key(), "slice 2 after its template commit with CMD written again");

      // no access open at the reset
      plain = make_rule('0, 8'd20, 24'($urandom()), 8'd4, 6'd5);
      load_stage(rule_stage(plain), 8);
      apb_reset(RESET_MIN_NS);
      repeat_commit(TARGET_WAY0, 0, 0, error);
      if (!error) fail("a commit after an APB reset ended without pslverr before CMD was written");
      write_register(ADDR_CMD, 32'h0);
      cmd_copy = 0;
      cmd_known = 1;
      commit(TARGET_WAY0, 0, 0, rule_stage(plain));
      set_enables(SLICES'(1));
      probe_expect(random_key(), "slice 0 after a commit with CMD written again");
      drain();
      pool.delete();
    endtask

    task automatic test_reset_apb();
      counters_t copies_before;
      counters_t after;
      stage_t stage;
      key_t old_key;
      key_t new_key;
      rule_t old_rule;
      rule_t new_rule;
      bit [767:0] new_word;
      bit [255:0] old_word;
      bit [31:0] words_before;
      bit reached;
      bit error;
      bit aborted;
      bit is_new;
      int first;
      int second;
      int probe_first;
      int probe_second;
      bring_up(1);
      repeated_commits();
      build_pool(16, 4);
      for (int s = 0; s < 2; s++) begin
        configure_slice(s, standard_mask(s), random_secret());
        add_templates(s, 2);
        add_rules(s, 5);
      end
      set_enables(SLICES'(2'b11));

      // registers before the reset
      set_raw(1);
      set_command(1, 2, 8'h3A);
      for (int j = 0; j < 24; j++) stage[32*j+:32] = $urandom();
      load_stage(stage, 24);
      drain();
      snapshot();
      read_counters(copies_before);

      // apb_presetn alone in mid-traffic while lookups go on
      start_traffic(0);
      wait_cycles(200);
      #($urandom_range(0, 9999) / 1000.0);
      apb_reset(RESET_MIN_NS + $urandom_range(0, 20000) / 1000.0);
      read_after_apb_reset(ADDR_STAGE + 12'd20, stage[32*5+:32]);
      check_register(ADDR_CTRL, 0, '1, "CTRL after the APB reset");
      check_register(ADDR_CMD, 0, '1, "CMD after the APB reset");
      for (int j = 0; j < 24; j++) begin
        check_register(ADDR_STAGE + 12'(4 * j), stage[32*j+:32], '1, $sformatf("STAGE[%0d] after the APB reset", j));
      end
      read_counters(after);
      if (after != copies_before) fail("snapshot copies changed with the APB reset");
      wait_cycles(200);
      check_counters("after the APB reset");

      // a commit abandoned by an APB reset, at an entry that the traffic does not read
      do begin
        old_key = random_key();
        new_key = old_key ^ find_delta(model.mask[1], model.secret[1], 16'hFF00, 16'h0000);
        model.buckets(1, old_key & model.mask[1], first, second);
        reached = 0;
        foreach (pool[n]) begin
          model.buckets(1, pool[n] & model.mask[1], probe_first, probe_second);
          if (probe_first == first) reached = 1;
        end
      end while (reached);
      for (int s = 0; s < SLICES; s++) begin
        prepare_key(s, old_key, model.mask[s], model.secret[s]);
        prepare_key(s, new_key, model.mask[s], model.secret[s]);
      end
      old_rule = make_rule(old_key & model.mask[1], 8'd60, 24'h111111, 8'd1, 6'(slice_templates[1][0]));
      new_rule = make_rule(new_key & model.mask[1], 8'd61, 24'h222222, 8'd2, 6'(slice_templates[1][1]));
      write_rule(1, 0, first, old_rule);
      old_word = model.rule_word[1][0][first];
      new_word = rule_stage(new_rule);
      load_stage(new_word, 8);
      set_command(1, 0, first);
      start_traffic(0);
      words_before = model.words;
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_free_at = $realtime;
      fork
        commit_try(0, 1, first, new_word, error, aborted);
        begin
          #($urandom_range(0, 60000) / 1000.0);
          apb_reset(RESET_MIN_NS);
        end
      join
      wait_cycles(100);
      op_armed = 0;
      repeat (4) @(posedge apb_pclk);
      resolve_rule(1, 0, first, old_word, new_word[255:0], old_key, new_key, is_new);

      // an abandoned commit can take its bubble and still send no word
      model.words = words_before + 32'(is_new);
      $display("reset_apb: the abandoned commit %s, and left the %s rule", aborted ? string'("was cut") : string'("had completed"),
               is_new ? string'("new") : string'("old"));

      // the next commit is served normally
      write_rule(1, 0, first, new_rule);
      probe_expect(new_key, "rule written after an abandoned commit");
      start_traffic(0);
      wait_cycles(300);
      check_counters("end of reset_apb");
    endtask

    // Both resets at their minimum length from a random state. Inputs, the
    // phase between the clocks and the assertion times are random. The state
    // inside the design is random only where the simulator starts it so.
    // With shift set, scan_en and test_mode are random as well. In a netlist
    // that shifts the chains, and the macro enables then write scan data into
    // the tables, so only a run whose tables are still unknown sets it.
    task automatic both_resets(bit shift);
      real core_delay;
      real apb_delay;
      descriptor_t first;
      int count;
      random_key_inputs = 1;
      random_apb_inputs = 1;
      random_scan = shift;
      #($urandom_range(20000, 60000) / 1000.0);
      random_scan = 0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      core_delay = $urandom_range(0, 3000) / 1000.0;
      apb_delay = $urandom_range(0, 3000) / 1000.0;
      fork
        begin
          #(core_delay);
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          random_key_inputs = 0;
          first = next_descriptor(random_key());
          count = observed_count;
          script.push_back('{first, 1, 0, '0});
          rst_n = 1'b1;
        end
        begin
          #(apb_delay);
          apb_presetn = 1'b0;
          #(RESET_MIN_NS);
          random_apb_inputs = 0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_presetn = 1'b1;
        end
      join
      ctrl_raw = 0;
      cmd_copy = 0;
      cmd_known = 0;
      stage_known = '0;
      apb_free_at = -1.0;

      // the first descriptor is taken in the first cycle of key_ready and misses
      wait_core_ready();
      wait_cycles(LATENCY + 2);
      if (observed_count != count + 1) fail("no header beat for the descriptor offered as key_ready rose");
      else if (observed_length != 0 || observed_data != '0) fail("the first descriptor after reset did not miss");
      model.count(model.predict(first));
      repeat (4) @(posedge apb_pclk);
      check_id();
      check_register(ADDR_CTRL, 0, '1, "CTRL after both resets");
      check_register(ADDR_CMD, 0, '1, "CMD after both resets");
    endtask

    // a slice whose rule at entry 0 hits every key while masks and secrets are zero
    task automatic load_catch_all(int slice, int index);
      write_template(slice, index, make_template(1'($urandom())));
      write_rule(slice, 0, 0, make_rule('0, 8'd1, 24'($urandom()), 8'($urandom()), 6'(index)));
    endtask

    // rst_n asserted in each core cycle of a template commit
    task automatic sweep_template(int slice, int index);
      stage_t old_word;
      stage_t new_word;
      realtime start;
      realtime duration;
      int points;
      int errors_seen;
      int news;
      bit error;
      bit aborted;
      bit is_new;
      real delay;
      realtime done;
      template_t images[2];
      drain();

      // Two templates that differ by one byte in each macro word (image bytes
      // 62, 30 and 10), so that a point reloads few staging words.
      images[0] = make_template(1'b0);
      images[1] = images[0];
      images[1][639-8*62-:8] = ~images[0][639-8*62-:8];
      images[1][639-8*30-:8] = ~images[0][639-8*30-:8];
      images[1][639-8*10-:8] = ~images[0][639-8*10-:8];
      new_word = template_stage(images[0]);
      load_stage(new_word, 24);
      set_command(slice, TARGET_TEMPLATE, index);
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_free_at = $realtime;
      start = $realtime;
      commit(TARGET_TEMPLATE, slice, index, new_word);
      duration = $realtime - start;
      points = $rtoi(duration / clk_period) + 3;
      errors_seen = 0;
      news = 0;
      for (int k = 0; k < points; k++) begin
        old_word = model.template_word[slice][index];
        new_word = template_stage(images[model.template_data[slice][index] == images[0]]);
        load_stage(new_word, 24);
        set_command(slice, TARGET_TEMPLATE, index);
        delay = (k + $urandom_range(0, 999) / 1000.0) * clk_period;
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        apb_free_at = $realtime;
        start = $realtime;
        fork
          commit_try(TARGET_TEMPLATE, slice, index, new_word, error, aborted);
          begin
            #(delay);
            core_reset(RESET_MIN_NS);
          end
        join
        done = apb_done_at;
        wait_core_ready();
        repeat (4) @(posedge apb_pclk);
        set_enables(SLICES'(1 << slice));
        resolve_template(slice, index, old_word, new_word, random_key(), is_new);
        if (!error && !is_new) fail($sformatf("commit ended without pslverr, reset at %0.3f ns, template is old", delay));
        if (error && start + delay > done) fail($sformatf("commit ended with pslverr before its reset at %0.3f ns", delay));
        if (error) errors_seen++;
        if (is_new) news++;
      end
      $display("reset_min: rst_n in %0d cycles of a %0.1f ns template commit: %0d ended with pslverr, %0d left it new",
               points, duration, errors_seen, news);
    endtask

    // rst_n asserted in each APB cycle of a rule commit
    task automatic sweep_rule(int slice, int index);
      bit [255:0] old_word;
      stage_t new_word;
      key_t old_key;
      key_t new_key;
      realtime start;
      realtime duration;
      int points;
      int errors_seen;
      int news;
      bit error;
      bit aborted;
      bit is_new;
      real delay;
      realtime done;
      drain();
      write_template(slice, index, make_template(1'b0));
      commit(TARGET_MASK, slice, 0, '1);
      set_enables(SLICES'(1 << slice));
      new_key = random_key();
      new_word = rule_stage(make_rule(new_key, 8'd5, 24'($urandom()), 8'($urandom()), 6'(index)));
      load_stage(new_word, 8);
      set_command(slice, TARGET_WAY1, 0);
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
      apb_free_at = $realtime;
      start = $realtime;
      commit(TARGET_WAY1, slice, 0, new_word);
      duration = $realtime - start;
      points = $rtoi(duration / 10.0) + 2;
      errors_seen = 0;
      news = 0;
      for (int k = 0; k < points; k++) begin
        old_word = model.rule_word[slice][1][0];
        old_key = rule_key(model.rule_data[slice][1][0]);
        new_key = random_key();
        new_word = rule_stage(make_rule(new_key, 8'd5, 24'($urandom()), 8'($urandom()), 6'(index)));
        load_stage(new_word, 8);
        set_command(slice, TARGET_WAY1, 0);
        delay = (k + $urandom_range(0, 999) / 1000.0) * 10.0;
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        apb_free_at = $realtime;
        start = $realtime;
        fork
          commit_try(TARGET_WAY1, slice, 0, new_word, error, aborted);
          begin
            #(delay);
            core_reset(RESET_MIN_NS);
          end
        join
        done = apb_done_at;
        wait_core_ready();
        repeat (4) @(posedge apb_pclk);
        set_enables(SLICES'(1 << slice));
        commit(TARGET_MASK, slice, 0, '1);
        resolve_rule(slice, 1, 0, old_word, new_word[255:0], old_key, new_key, is_new);
        if (!error && !is_new) fail($sformatf("commit ended without pslverr, reset at %0.3f ns, rule is old", delay));
        if (error && start + delay > done) fail($sformatf("commit ended with pslverr before its reset at %0.3f ns", delay));
        if (error) errors_seen++;
        if (is_new) news++;
      end
      $display("reset_min: rst_n in %0d APB cycles of a %0.1f ns rule commit: %0d ended with pslverr, %0d left it new",
               points, duration, errors_seen, news);
    endtask

    task automatic test_reset_min();
      int slice;
      slice = SLICES - 3;
      $display("reset_min: apb_pclk phase %0.3f ns", apb_phase);
      rst_n = 1'b1;
      apb_presetn = 1'b1;
      both_resets(1);
      clear_entry_zero();
      load_catch_all(slice, 7);
      set_enables(SLICES'(1 << slice));
      repeat (8) add_to_pool(random_key());
      start_traffic(10);
      wait_cycles(300);

      // rst_n alone at its minimum length in mid-traffic
      #($urandom_range(0, 9999) / 1000.0);
      core_reset(RESET_MIN_NS);
      wait_core_ready();
      repeat (4) @(posedge apb_pclk);
      set_enables(SLICES'(1 << slice));
      wait_cycles(200);
      check_counters("after a minimum core reset");

      // apb_presetn alone at its minimum length in mid-traffic
      start_traffic(10);
      wait_cycles(100);
      #($urandom_range(0, 9999) / 1000.0);
      apb_reset(RESET_MIN_NS);
      read_after_apb_reset(ADDR_STAGE, stage_copy[31:0]);
      wait_cycles(200);
      check_counters("after a minimum APB reset");

      sweep_template(slice, 7);
      sweep_rule(slice + 1, 9);

      // both resets again, from the state the sweeps left
      both_resets(0);
      clear_entry_zero();
      load_catch_all(slice, 7);
      set_enables(SLICES'(1 << slice));
      start_traffic(10);
      wait_cycles(300);
      check_counters("after both resets again");
    endtask

    // each byte of each staging word, written with and without its strobe
    task automatic check_stage_strobes();
      bit [31:0] value[3];
      bit [31:0] wanted;
      bit [11:0] address;
      for (int j = 0; j < 24; j++) begin
        address = ADDR_STAGE + 12'(4 * j);
        value[0] = $urandom();
        value[1] = ~value[0];
        value[2] = value[0] ^ 32'hFF00_FF00;
        write_register(address, value[0]);
        write_register(address, value[1], 4'b0101);
        wanted = {value[0][31:24], value[1][23:16], value[0][15:8], value[1][7:0]};
        check_register(address, wanted, '1, $sformatf("STAGE[%0d] after a write to bytes 0 and 2", j));
        write_register(address, value[2], 4'b1010);
        wanted = {value[2][31:24], value[1][23:16], value[2][15:8], value[1][7:0]};
        check_register(address, wanted, '1, $sformatf("STAGE[%0d] after a write to bytes 1 and 3", j));
        write_register(address, ~wanted, 4'b0000);
        check_register(address, wanted, '1, $sformatf("STAGE[%0d] after a write without strobes", j));
        stage_copy[32*j+:32] = wanted;
        stage_known[j] = 1;
      end
    endtask

    // The template of a rule is staged in two writes a word with complementary strobes, the
    // bytes outside each strobe holding the inverse, and a lookup of the rule then uses it.
    task automatic strobed_template(int slice);
      stage_t value;
      bit [31:0] word;
      bit [31:0] filler;
      int way;
      int entry;
      if (!find_rule(slice, way, entry)) begin
        fail($sformatf("bench: slice %0d holds no rule", slice));
        return;
      end
      value = template_stage(make_template(1'($urandom())));
      for (int j = 0; j < 24; j++) begin
        word = value[32*j+:32];
        filler = ~word;
        write_register(ADDR_STAGE + 12'(4 * j), {word[31:24], filler[23:16], word[15:8], filler[7:0]}, 4'b1010);
        write_register(ADDR_STAGE + 12'(4 * j), {filler[31:24], word[23:16], filler[15:8], word[7:0]}, 4'b0101);
        stage_copy[32*j+:32] = word;
        stage_known[j] = 1;
      end
      commit(TARGET_TEMPLATE, slice, rule_template(model.rule_data[slice][way][entry]), value);
      probe_expect(rule_key(model.rule_data[slice][way][entry]), "template staged through partial strobes");
    endtask

    task automatic test_apb_errors();
      bit [11:0] unmapped[14];
      bit [11:0] read_only[9];
      counters_t copies_before;
      counters_t after;
      stage_t stage;
      bit [31:0] data;
      bit error;
      bit aborted;
      int waits;
      bit is_new;
      bit [255:0] old_word;
      stage_t new_word;
      unmapped = '{12'h014, 12'h018, 12'h03C, 12'h0A0, 12'h0FC, 12'h11C, 12'h120, 12'h200, 12'h400, 12'h804,
                   12'hFFC, 12'h002, 12'h041, 12'h106};
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_HEADERS, ADDR_HITS, ADDR_WORDS, ADDR_CORRECTED, ADDR_UNCORRECTABLE,
                    ADDR_ERRCAP, ADDR_ENABLES};
      bring_up(1);
      build_pool(8, 4);
      configure_slice(0, FIVE_TUPLE, random_secret());
      add_templates(0, 1);
      add_rules(0, 6);
      set_enables(SLICES'(1));
      start_traffic(20);
      wait_cycles(200);
      for (int j = 0; j < 24; j++) stage[32*j+:32] = $urandom();
      load_stage(stage, 24);
      set_command(2, 1, 8'hC3);
      drain();
      snapshot();
      read_counters(copies_before);
      start_traffic(20);

      // unmapped addresses
      foreach (unmapped[n]) begin
        expect_read_error(unmapped[n]);
        expect_write_error(unmapped[n], $urandom());
      end

      // writes to read-only registers
      foreach (read_only[n]) begin
        expect_write_error(read_only[n], '1);
        expect_write_error(read_only[n], $urandom(), 4'b0001);
      end
      check_id();
      check_register(ADDR_STATUS, 0, '1, "STATUS");
      check_register(ADDR_CTRL, 0, '1, "CTRL after failed writes");
      check_register(ADDR_CMD, cmd_copy, '1, "CMD after failed writes");
      for (int j = 0; j < 24; j++) begin
        check_register(ADDR_STAGE + 12'(4 * j), stage[32*j+:32], '1, $sformatf("STAGE[%0d] after failed writes", j));
      end
      read_counters(after);
      if (after != copies_before) fail("snapshot copies changed with failed writes");
      check_register(ADDR_OP, 0, '1, "OP");

      // strobes are ignored on OP
      apb_access(1, ADDR_OP, OP_SNAPSHOT, 4'b0000, data, error, waits, aborted);
      if (error) fail("snapshot written with no strobes ended with pslverr");

      // OP 0, and targets 6 and 7, end at once
      apb_access(1, ADDR_OP, 0, 4'hF, data, error, waits, aborted);
      if (!error || waits != 0) fail($sformatf("OP 0 ended with pslverr %0d after %0d wait states", error, waits));
      for (int target = 6; target < 8; target++) begin
        commit_try(target, 0, 1, stage, error, aborted);
        if (!error || op_waits != 0) begin
          fail($sformatf("commit of target %0d ended with pslverr %0d after %0d wait states", target, error, op_waits));
        end
      end

      // strobes
      write_register(ADDR_CTRL, 32'h1, 4'b0000);
      check_register(ADDR_CTRL, 0, 32'h1, "CTRL after a write without strobes");
      write_register(ADDR_CTRL, 32'h1, 4'b1110);
      check_register(ADDR_CTRL, 0, 32'h1, "CTRL after a write to its upper bytes");
      write_register(ADDR_CTRL, 32'h1, 4'b0001);
      check_register(ADDR_CTRL, 1, 32'h1, "CTRL after a write to byte 0");
      write_register(ADDR_CTRL, 32'h0, 4'b0001);
      write_register(ADDR_CMD, 32'h0000_0000, 4'b1111);
      write_register(ADDR_CMD, 32'hFFFF_FFFF, 4'b0001);
      check_register(ADDR_CMD, 32'h0000_0077, 32'h0000FF77, "CMD after a write to byte 0");
      write_register(ADDR_CMD, 32'hFFFF_A5FF, 4'b0010);
      check_register(ADDR_CMD, 32'h0000_A577, 32'h0000FF77, "CMD after a write to byte 1");
      cmd_known = 0;
      write_register(ADDR_STAGE + 12'd28, 32'hAABBCCDD);
      write_register(ADDR_STAGE + 12'd28, 32'h11223344, 4'b0101);
      check_register(ADDR_STAGE + 12'd28, 32'hAA22CC44, '1, "STAGE[7] after a write to bytes 0 and 2");
      write_register(ADDR_STAGE + 12'd28, 32'h55667788, 4'b1010);
      check_register(ADDR_STAGE + 12'd28, 32'h5522_7744, '1, "STAGE[7] after a write to bytes 1 and 3");
      stage_known[7] = 0;
      check_stage_strobes();
      strobed_template(0);

      // operations while the core is in reset end with pslverr
      drain();
      old_word = model.rule_word[0][1][0];
      new_word = rule_stage(make_rule('0, 8'd2, 24'h00C0DE, 8'd3, 6'(slice_templates[0][0])));
      load_stage(new_word, 8);
      set_command(0, TARGET_WAY1, 0);
      fork
        core_reset(300.0);
      join_none
      #(80.0);
      check_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS during the core reset");
      commit_try(TARGET_WAY1, 0, 0, new_word, error, aborted);
      if (!error) fail("commit during the core reset ended without pslverr");
      operation(OP_SNAPSHOT, error);
      if (!error) fail("snapshot during the core reset ended without pslverr");
      operation(OP_CLEAR, error);
      if (!error) fail("clear during the core reset ended without pslverr");
      if (rst_n !== 1'b1) @(posedge rst_n);
      wait_core_ready();
      repeat (4) @(posedge apb_pclk);
      read_counters(after);
      if (after != '0) fail("snapshot copies are not zero after the core reset");
      set_enables(SLICES'(1));
      resolve_rule(0, 1, 0, old_word, new_word[255:0], random_key(), random_key(), is_new);
      $display("apb_errors: the commit during reset left the %s rule", is_new ? string'("new") : string'("old"));
      check_counters("end of apb_errors");
    endtask

    // slice of its own, inputs driven just after the edge
    task automatic unit_idle(int count);
      repeat (count) @(posedge clk);
      #(KEY_DRIVE_NS);
    endtask

    task automatic unit_send(bit lookup, int target, int address, bit [255:0] data);
      unit_command.valid = lookup;
      unit_command.write = !lookup;
      unit_command.target = 3'(target);
      unit_command.addr = 8'(address);
      unit_command.data = data;
      unit_idle(1);
      unit_command.valid = 1'b0;
      unit_command.write = 1'b0;
      unit_command.data = {8{$urandom()}};
    endtask

    // word 3 carries the data of word 0
    task automatic unit_word(int word, int index, stage_t image);
      unit_send(0, TARGET_TEMPLATE, {2'(word), 6'(index)}, image[256*(word%3)+:256]);
    endtask

    task automatic unit_template(int index, stage_t image);
      for (int k = 0; k < 3; k++) unit_word(k, index, image);
    endtask

    task automatic unit_expect(key_t key, rule_t rule, template_t image, string what);
      unit_send(1, 0, 0, 256'(key));
      for (int cycle = 1; cycle < 6; cycle++) begin
        unit_idle(1);
        if (unit_cand_valid !== 1'b0) fail($sformatf("%s: slice candidate %0d cycles after its lookup", what, cycle));
      end
      unit_idle(1);
      if (unit_cand_valid !== 1'b1 || unit_cand_hit !== 1'b1) begin
        fail($sformatf("%s: slice cand_valid %b, cand_hit %b 6 cycles after its lookup, expected a hit", what,
                       unit_cand_valid, unit_cand_hit));
      end else if (unit_cand_priority !== rule_rank(rule) || unit_cand_spi !== rule_spi(rule)
                   || unit_cand_si !== rule_si(rule)) begin
        fail($sformatf("%s: slice candidate priority %0d, SPI %06h, SI %0d, expected %0d, %06h, %0d", what,
                       unit_cand_priority, unit_cand_spi, unit_cand_si, rule_rank(rule), rule_spi(rule),
                       rule_si(rule)));
      end else if (unit_cand_hdr !== image[639:0] || unit_cand_len !== template_length(image)
                   || unit_cand_flags[0] !== image[647]) begin
        fail($sformatf("%s: slice template length %0d, VLAN %b, expected %0d, %b; %s", what, unit_cand_len,
                       unit_cand_flags[0], template_length(image), image[647], first_difference(image[639:0],
                       unit_cand_hdr)));
      end
      if (unit_evt_corrected !== 1'b0 || unit_evt_uncorrectable !== 1'b0) begin
        fail($sformatf("%s: slice error event %b%b on clean entries", what, unit_evt_uncorrectable,
                       unit_evt_corrected));
      end
    endtask

    // Word 2 that does not follow words 0 and 1 of its template in the two cycles before it writes
    // nothing. Every sequence below must leave both templates as they were.
    task automatic unit_template_words();
      key_t mask;
      secret_t secret;
      columns_t columns;
      key_t keys[2];
      rule_t rules[2];
      int index[2];
      template_t images[2];
      stage_t stages[2];
      template_t change;
      stage_t other;
      bit [15:0] hash[2];
      int t;
      int u;

      unit_idle(1);
      unit_clock_on = 1'b1;
      unit_reset_n = 1'b0;
      unit_idle(6);
      unit_reset_n = 1'b1;
      unit_idle(4);

      // mask, secret, two rules and their templates
      mask = FIVE_TUPLE;
      secret = random_secret();
      columns = hash_columns(secret);
      unit_send(0, TARGET_MASK, 0, 256'(mask));
      unit_send(0, TARGET_SECRET, 0, 256'(secret));
      index[0] = $urandom_range(0, 31);
      index[1] = $urandom_range(32, 63);
      for (int n = 0; n < 2; n++) begin
        do begin
          keys[n] = random_key();
          hash[n] = toeplitz(keys[n] & mask, columns);
        end while (n == 1 && (hash[1][15:8] == hash[0][15:8] || hash[1][7:0] == hash[0][7:0]));
        rules[n] = make_rule(keys[n] & mask, 8'($urandom()), 24'($urandom()), 8'($urandom()), 6'(index[n]));
        unit_send(0, TARGET_WAY0, hash[n][15:8], 256'(rule_stage(rules[n])));
        unit_send(0, TARGET_WAY1, hash[n][7:0], 256'(rule_stage('0)));
        images[n] = make_template(1'($urandom()));
        stages[n] = template_stage(images[n]);
        unit_template(index[n], stages[n]);
      end
      unit_idle(6);
      for (int n = 0; n < 2; n++) unit_expect(keys[n], rules[n], images[n], $sformatf("template %0d", index[n]));

      // sequences that write nothing, with the words of another image
      change = make_template(!images[0][647]);
      other = template_stage(change);
      t = index[0];
      u = index[1];
      for (int pattern = 0; pattern < 11; pattern++) begin
        case (pattern)
          0: unit_word(2, t, other);
          1: begin
            unit_word(0, t, other);
            unit_word(2, t, other);
          end
          2: begin
            unit_word(1, t, other);
            unit_word(2, t, other);
          end
          3: begin
            unit_word(0, t, other);
            unit_word(1, t, other);
            unit_idle(1);
            unit_word(2, t, other);
          end
          4: begin
            unit_word(0, t, other);
            unit_idle(1);
            unit_word(1, t, other);
            unit_word(2, t, other);
          end
          5: begin
            unit_word(0, t, other);
            unit_word(1, u, other);
            unit_word(2, t, other);
          end
          6: begin
            unit_word(0, u, other);
            unit_word(1, t, other);
            unit_word(2, t, other);
          end
          7: begin
            unit_word(1, t, other);
            unit_word(0, t, other);
            unit_word(2, t, other);
          end
          8: begin
            unit_word(0, t, other);
            unit_word(1, t, other);
            unit_send(1, 0, 0, 256'(keys[1]));
            unit_word(2, t, other);
          end
          9: begin
            unit_word(0, t, other);
            unit_word(1, t, other);
            unit_word(3, t, other);
          end
          default: begin
            unit_word(0, t, other);
            unit_word(1, t, other);
            unit_word(2, u, other);
          end
        endcase
        unit_idle(8);
        for (int n = 0; n < 2; n++) begin
          unit_expect(keys[n], rules[n], images[n], $sformatf("template %0d after write sequence %0d", index[n],
                                                               pattern));
        end
      end

      // whole templates are taken, also back to back
      unit_template(t, other);
      unit_idle(6);
      unit_expect(keys[0], rules[0], change, $sformatf("template %0d rewritten", t));
      unit_template(t, stages[0]);
      unit_template(u, other);
      unit_idle(6);
      unit_expect(keys[0], rules[0], images[0], $sformatf("template %0d written back", t));
      unit_expect(keys[1], rules[1], change, $sformatf("template %0d written right after it", u));
      unit_open_gates(t, images[0]);
      unit_clock_on = 1'b0;
    endtask

    // One cycle of test_mode with no command in flight opens every clock gate of the slice once.
    // The mask then takes the data of the command register, and the secret takes register 4, which
    // both still hold the last command: here a lone template word 0, which writes nothing and is
    // not masked. A lookup under that mask and secret must hit the rule written for it.
    task automatic unit_open_gates(int index, template_t image);
      bit [255:0] word;
      key_t key;
      bit [15:0] hash;
      rule_t rule;
      for (int k = 0; k < 8; k++) word[32*k+:32] = $urandom();
      unit_send(0, TARGET_TEMPLATE, {2'd0, 6'(index)}, word);
      unit_idle(3);
      unit_command.test_mode = 1'b1;
      unit_idle(1);
      unit_command.test_mode = 1'b0;
      unit_idle(2);

      // rule for a key under the loaded mask and secret
      key = random_key();
      hash = toeplitz(key & word[159:0], hash_columns(word[174:0]));
      rule = make_rule(key & word[159:0], 8'($urandom()), 24'($urandom()), 8'($urandom()), 6'(index));
      unit_send(0, TARGET_WAY0, hash[15:8], 256'(rule_stage(rule)));
      unit_send(0, TARGET_WAY1, hash[7:0], 256'(rule_stage('0)));
      unit_idle(6);
      unit_expect(key, rule, image, "after one cycle of test mode");
    endtask

    task automatic test_tables();
      int way;
      int entry;
      int index;
      bit inserted;
      key_t keys[MAX_SLICES];
      bring_up(1);
      build_pool(16, 6);
      for (int s = 0; s < 4; s++) begin
        configure_slice(s, standard_mask(s), random_secret());
        add_templates(s, 2);
        add_rules(s, 5);
      end
      set_enables(SLICES'(4'hF));
      start_traffic(0);
      wait_cycles(100);

      // back-to-back commits under traffic
      for (int n = 0; n < 24; n++) begin
        if (find_rule(n % 4, way, entry)) begin
          write_rule(n % 4, way, entry, random_rule(n % 4, rule_key(model.rule_data[n % 4][way][entry])));
        end
      end

      // mask and secret of a disabled slice, then its rules again
      set_enables(SLICES'(4'b1011));
      wait_cycles(50);
      configure_slice(2, FIELD_VNI, random_secret());
      for (int w = 0; w < 2; w++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (model.rule_known[2][w][e] && rule_valid(model.rule_data[2][w][e])) delete_rule(2, w, e);
        end
      end
      add_rules(2, 4);
      set_enables(SLICES'(4'hF));
      wait_cycles(300);

      // each slice holds its own entry 0
      for (int s = 4; s < SLICES; s++) begin
        configure_slice(s, '1, '0);
        add_templates(s, 1);
      end
      for (int s = 4; s < SLICES; s++) begin
        keys[s] = random_key();
        add_to_pool(keys[s]);
        write_rule(s, 0, 0, make_rule(keys[s], 8'($urandom()), 24'($urandom()), 8'($urandom()),
                                      6'(slice_templates[s][0])));
      end
      set_enables(ALL_SLICES);
      for (int s = 4; s < SLICES; s++) expect_winner(keys[s], s, $sformatf("the key of slice %0d", s));
      wait_cycles(400);

      // template address bits 7:6 are not part of the template number
      index = slice_templates[4][0];
      commit(TARGET_TEMPLATE, 4, 8'hC0 | index, template_stage(make_template(1'b1)));
      wait_cycles(100);

      // the slice field of an enable write is ignored
      commit(TARGET_ENABLES, 5, 0, stage_t'(ALL_SLICES & ~SLICES'(1 << 1)));
      wait_cycles(200);
      commit(TARGET_ENABLES, 3, 0, stage_t'(ALL_SLICES));
      wait_cycles(200);
      check_counters("end of tables");

      // template word sequences and test mode at the pins of a slice of its own
      if ($test$plusargs("unit=1")) unit_template_words();
    endtask

    task automatic test_counters();
      counters_t values;
      counters_t again;
      longint low[5];
      longint high[5];
      longint floor;
      key_t error_key;
      bit [31:0] capture;
      int way;
      int entry;
      bring_up(1);
      build_pool(24, 6);
      for (int s = 0; s < 3; s++) begin
        configure_slice(s, standard_mask(s), random_secret());
        add_templates(s, 2);
        add_rules(s, 5);
      end

      // a corrected and an uncorrectable entry that the traffic reads
      if (find_rule(0, way, entry)) corrupt_rule(0, way, entry, 17, -1);
      error_key = random_key();
      add_to_pool(error_key);
      place_rule(1, 0, error_key, 8'd10, slice_templates[1][0], entry);
      corrupt_rule(1, 0, entry, 30, 31);
      capture = errcap_value(1, TABLE_WAY0, entry);
      set_enables(SLICES'(3'b111));
      floor = 0;

      // a snapshot in traffic lies between the counts at the start and at the end of its access
      start_traffic(10);
      for (int n = 0; n < 8; n++) begin
        wait_cycles($urandom_range(100, 400));
        low = '{beats, hit_beats, bubbles, corrected_beats, uncorrectable_beats};
        snapshot();
        high = '{model.headers, model.hits, bubbles, model.corrected, model.uncorrectable};
        read_counters(values);
        for (int c = 0; c < 5; c++) begin
          if (c == 2) begin
            if (values[c] != model.words) begin
              fail($sformatf("WORDS %0d in traffic, expected %0d", values[c], model.words));
            end
          end else if (values[c] < low[c] || values[c] > high[c]) begin
            fail($sformatf("counter at %03h reads %0d in traffic, outside %0d to %0d", ADDR_HEADERS + 4 * c,
                           values[c], low[c], high[c]));
          end
        end
        if (low[4] > floor && values[5] != capture) fail($sformatf("ERRCAP %08h in traffic, expected %08h", values[5], capture));
        if (high[4] == floor && values[5] != 0) fail($sformatf("ERRCAP %08h with no error since the clear", values[5]));
        if (values[5] != 0 && values[5] != capture) fail($sformatf("ERRCAP %08h names no stored error", values[5]));
        if (values[6] != 32'(model.enables)) fail($sformatf("ENABLES %08h in traffic", values[6]));

        // the copies hold until the next snapshot
        wait_cycles(100);
        read_counters(again);
        if (again != values) fail("snapshot copies changed without a snapshot");
        if (n == 3) set_enables(SLICES'(3'b011));
        if (n == 5) begin
          drain();
          clear_capture();
          floor = model.uncorrectable;
          start_traffic(10);
        end
        if (n == 6) set_enables(SLICES'(3'b111));
      end
      check_counters("end of counters");
    endtask

    // run
    task automatic finish_run();
      drain();
      if (expected.size() != 0) fail("header beats still outstanding at the end");
      if (max_latency > 0) $display("FIGURE latency_cycles %0d", max_latency);
      $display("%s: %0d descriptors accepted, %0d header beats checked, %0d command words", test_name, accepted_total,
               beats, bubbles);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  scc_tb_software software = new;

  initial begin : main
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    watchdog_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if (test_name == "reset_min") apb_phase = $urandom_range(0, 9999) / 1000.0;
    fork
      run_clk();
      run_apb_clk();
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": software.test_workload();
      "vectors": software.test_vectors();
      "writes": software.test_writes();
      "ecc": software.test_ecc();
      "occupancy": software.test_occupancy();
      "priority": software.test_priority();
      "reset_core": software.test_reset_core();
      "reset_apb": software.test_reset_apb();
      "reset_min": software.test_reset_min();
      "apb_errors": software.test_apb_errors();
      "tables": software.test_tables();
      "counters": software.test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    software.finish_run();
  end

endmodule

// A copy read through APB must have been stable for a clk period when apb_prdata loads it, since
// the two clocks are asynchronous. A load at the same instant as a change fails as well, whichever
// the simulator runs first. While the synchronized core reset is asserted the copies read as zero
// and are not sampled. It is bound into scc_apb of the RTL by a file of its own:
//   bind scc_apb scc_tb_copy_timing copy_timing (.*);
module scc_tb_copy_timing
  import scc_pkg::*;
(
  input logic              apb_pclk,
  input logic              start,
  input logic              apb_pwrite,
  input logic [11:0]       apb_paddr,
  input logic              core_reset_n,
  input logic [31:0]       headers,
  input logic [31:0]       hits,
  input logic [31:0]       words,
  input logic [31:0]       corrected,
  input logic [31:0]       uncorrectable,
  input logic [31:0]       errcap,
  input logic [SLICES-1:0] enables
);

  realtime changed_at[7] = '{default: -1.0e6};
  realtime loaded_at[7] = '{default: -1.0e6};

  initial scc_tb.copy_checker_present = 1'b1;

  function automatic void report(int index, realtime gap);
    scc_tb.fail($sformatf("copy at %03h changed %0.3f ns before the apb_pclk edge that loads it into apb_prdata",
                          12'h100 + 4 * index, gap));
  endfunction

  function automatic void changed(int index);
    changed_at[index] = $realtime;
    if (loaded_at[index] == $realtime) report(index, 0.0);
  endfunction

  always @(headers) changed(0);
  always @(hits) changed(1);
  always @(words) changed(2);
  always @(corrected) changed(3);
  always @(uncorrectable) changed(4);
  always @(errcap) changed(5);
  always @(enables) changed(6);

  always @(posedge apb_pclk) begin
    int index;
    if (start === 1'b1 && apb_pwrite === 1'b0 && core_reset_n === 1'b1 && apb_paddr >= 12'h100
        && apb_paddr <= 12'h118 && apb_paddr[1:0] == 2'b00) begin
      index = int'(apb_paddr - 12'h100) / 4;
      loaded_at[index] = $realtime;
      scc_tb.copy_reads_timed++;
      if ($realtime - changed_at[index] < scc_tb.clk_period) report(index, $realtime - changed_at[index]);
    end
  end

endmodule
