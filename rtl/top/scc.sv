module scc
  import scc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    key_valid,
  input  logic [191:0]            key_data,
  output logic                    key_ready,

  output logic                    hdr_valid,
  output logic [HDR_BITS-1:0]     hdr_data,
  output logic [6:0]              hdr_len,
  output logic [15:0]             hdr_tag,

  input  logic                    apb_pclk,
  input  logic                    apb_presetn,
  input  logic                    apb_psel,
  // The response is registered in the setup cycle, so apb_penable is not
  // needed. apb_pprot is accepted and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    apb_penable,
  input  logic [2:0]              apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    scan_en,
  input  logic                    test_mode,
  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // The merge tree is built for eight slices. With six or seven the absent
  // places miss, and synthesis removes what they feed.
  localparam int MAX_SLICES = 8;
  localparam int COLUMNS = (SLICES + 1) / 2;
  localparam int PAYLOAD_BITS = 24 + 8 + HDR_BITS + 7 + 1;
  localparam int SLICE_SCAN_BITS = SLICES * SLICE_CHAINS;
  localparam int FINAL_SELECTS = 8;
  localparam int FINAL_SHARE = (PAYLOAD_BITS + FINAL_SELECTS - 1) / FINAL_SELECTS;

  logic test_enable;

  logic core_reset_n;
  logic core_reset_n_apb;
  logic apb_reset_n;
  logic apb_reset_n_core;
  logic [COLUMNS-1:0] slice_reset_n;

  logic key_ready_next;
  logic hold_ready;
  logic key_valid_q;
  logic [191:0] key_q;

  logic word_valid;
  logic [SLICES-1:0] word_select;
  logic [2:0] word_target;
  logic [7:0] word_addr;
  logic [WORD_BITS-1:0] word_data;
  logic [SLICES-1:0] enables;
  logic snapshot;
  logic clear_capture;

  logic cmd_valid;
  logic [SLICES-1:0] cmd_write;
  logic [2:0] cmd_target;
  logic [7:0] cmd_addr;
  logic [WORD_BITS-1:0] cmd_data;

  logic [SLICES-1:0] cand_valid;
  logic [SLICES-1:0] cand_hit;
  logic [MAX_SLICES-1:0][7:0] cand_priority;
  logic [MAX_SLICES-1:0][23:0] cand_spi;
  logic [MAX_SLICES-1:0][7:0] cand_si;
  logic [MAX_SLICES-1:0][HDR_BITS-1:0] cand_hdr;
  logic [MAX_SLICES-1:0][6:0] cand_len;
  logic [MAX_SLICES-1:0][1:0] cand_flags;
  logic [SLICES-1:0] evt_corrected;
  logic [SLICES-1:0] evt_uncorrectable;
  logic [SLICES-1:0][1:0] evt_table;
  logic [SLICES-1:0][7:0] evt_addr;
  logic [SLICE_SCAN_BITS-1:0] chain_head;
  logic [SLICE_SCAN_BITS-1:0] chain_tail;
  logic [SLICE_SCAN_BITS-1:0] slice_scan_out;
  logic [MAX_SLICES-1:0] candidate_hit;
  logic [MAX_SLICES-1:0][PAYLOAD_BITS-1:0] candidate_payload;

  logic column_load;
  logic pair_load;
  logic final_load;
  logic build_load;
  logic [SLICES-1:0] merge_enables;
  logic [15:0] packet_length;
  logic [15:0] tag;
  logic [13:0] flow_hash;

  logic [3:0] column_hit;
  logic [3:0][7:0] column_priority;
  logic [3:0][PAYLOAD_BITS-1:0] column_payload;
  logic [1:0] pair_hit;
  logic [1:0][PAYLOAD_BITS-1:0] pair_payload;
  logic [1:0] pair_take_a;
  logic west_column;
  logic east_column;
  logic [3:0] west_ahead;
  logic west_hit;
  logic east_hit;
  logic final_take_west;
  logic final_select_clk;
  logic final_clk;
  logic [FINAL_SELECTS-1:0] final_select;
  logic final_hit;
  logic [PAYLOAD_BITS-1:0] final_payload;
  logic [6:0] hdr_len_next;
  logic hdr_valid_next;

  logic request;
  logic acknowledge;
  logic [1:0] op;
  logic [2:0] op_slice;
  logic [2:0] op_target;
  logic [7:0] op_addr;
  logic raw;
  logic [STAGE_BITS-1:0] stage;
  logic [31:0] headers_copy;
  logic [31:0] hits_copy;
  logic [31:0] words_copy;
  logic [31:0] corrected_copy;
  logic [31:0] uncorrectable_copy;
  logic [31:0] errcap_copy;
  logic [SLICES-1:0] enables_copy;

  assign test_enable = test_mode | scan_en;

  // reset synchronizers, each reset into both domains
  scc_sync u_core_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_reset_n)
  );

  scc_sync u_core_reset_apb_sync (
    .clk(apb_pclk),
    .d  (rst_n),
    .q  (core_reset_n_apb)
  );

  scc_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .d  (apb_presetn),
    .q  (apb_reset_n)
  );

  scc_sync u_apb_reset_core_sync (
    .clk(clk),
    .d  (apb_presetn),
    .q  (apb_reset_n_core)
  );

  // One reset register a column carries the reset to its two slices. The
  // slices leave reset one cycle after the rest of the core domain.
  always_ff @(posedge clk) begin
    slice_reset_n <= {COLUMNS{core_reset_n}};
  end

  // key register and broadcast
  assign key_ready_next = core_reset_n && (&slice_reset_n) && !hold_ready;

  scc_key u_key (
    .clk       (clk),
    .key_valid (key_valid),
    .key_data  (key_data),
    .ready_next(key_ready_next),
    .key_ready (key_ready),
    .valid     (key_valid_q),
    .key       (key_q)
  );

  scc_broadcast u_broadcast (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .test_enable(test_enable),
    .key_valid  (key_valid_q),
    .key        (key_q),
    .word_valid (word_valid),
    .word_select(word_select),
    .word_target(word_target),
    .word_addr  (word_addr),
    .word_data  (word_data),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_target (cmd_target),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data)
  );

  scc_control u_control (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .apb_reset_n  (apb_reset_n_core),
    .test_enable  (test_enable),
    .request      (request),
    .op           (op),
    .slice        (op_slice),
    .target       (op_target),
    .addr         (op_addr),
    .raw          (raw),
    .stage        (stage),
    .acknowledge  (acknowledge),
    .hold_ready   (hold_ready),
    .word_valid   (word_valid),
    .word_select  (word_select),
    .word_target  (word_target),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .enables      (enables),
    .snapshot     (snapshot),
    .clear_capture(clear_capture)
  );

  scc_delay_line u_delay (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .valid        (cmd_valid),
    .key          (cmd_data[191:0]),
    .enables      (enables),
    .column_load  (column_load),
    .pair_load    (pair_load),
    .final_load   (final_load),
    .build_load   (build_load),
    .merge_enables(merge_enables),
    .packet_length(packet_length),
    .tag          (tag),
    .flow_hash    (flow_hash)
  );

  // mask slices, slice s in column s/2
  // The instances are written out so that their names end in the slice
  // number, which the floorplan reads.
  scc_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_reset_n[0]),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write[0]),
    .cmd_target       (cmd_target),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cand_valid       (cand_valid[0]),
    .cand_hit         (cand_hit[0]),
    .cand_priority    (cand_priority[0]),
    .cand_spi         (cand_spi[0]),
    .cand_si          (cand_si[0]),
    .cand_hdr         (cand_hdr[0]),
    .cand_len         (cand_len[0]),
    .cand_flags       (cand_flags[0]),
    .evt_corrected    (evt_corrected[0]),
    .evt_uncorrectable(evt_uncorrectable[0]),
    .evt_table        (evt_table[0]),
    .evt_addr         (evt_addr[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_head[0 +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[0 +: SLICE_CHAINS])
  );

  scc_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_reset_n[0]),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write[1]),
    .cmd_target       (cmd_target),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cand_valid       (cand_valid[1]),
    .cand_hit         (cand_hit[1]),
    .cand_priority    (cand_priority[1]),
    .cand_spi         (cand_spi[1]),
    .cand_si          (cand_si[1]),
    .cand_hdr         (cand_hdr[1]),
    .cand_len         (cand_len[1]),
    .cand_flags       (cand_flags[1]),
    .evt_corrected    (evt_corrected[1]),
    .evt_uncorrectable(evt_uncorrectable[1]),
    .evt_table        (evt_table[1]),
    .evt_addr         (evt_addr[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_head[8 +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[8 +: SLICE_CHAINS])
  );

  scc_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_reset_n[1]),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write[2]),
    .cmd_target       (cmd_target),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cand_valid       (cand_valid[2]),
    .cand_hit         (cand_hit[2]),
    .cand_priority    (cand_priority[2]),
    .cand_spi         (cand_spi[2]),
    .cand_si          (cand_si[2]),
    .cand_hdr         (cand_hdr[2]),
    .cand_len         (cand_len[2]),
    .cand_flags       (cand_flags[2]),
    .evt_corrected    (evt_corrected[2]),
    .evt_uncorrectable(evt_uncorrectable[2]),
    .evt_table        (evt_table[2]),
    .evt_addr         (evt_addr[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_head[16 +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[16 +: SLICE_CHAINS])
  );

  scc_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_reset_n[1]),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write[3]),
    .cmd_target       (cmd_target),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cand_valid       (cand_valid[3]),
    .cand_hit         (cand_hit[3]),
    .cand_priority    (cand_priority[3]),
    .cand_spi         (cand_spi[3]),
    .cand_si          (cand_si[3]),
    .cand_hdr         (cand_hdr[3]),
    .cand_len         (cand_len[3]),
    .cand_flags       (cand_flags[3]),
    .evt_corrected    (evt_corrected[3]),
    .evt_uncorrectable(evt_uncorrectable[3]),
    .evt_table        (evt_table[3]),
    .evt_addr         (evt_addr[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_head[24 +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[24 +: SLICE_CHAINS])
  );

  scc_slice u_slice4 (
    .clk              (clk),
    .rst_n            (slice_reset_n[2]),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write[4]),
    .cmd_target       (cmd_target),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cand_valid       (cand_valid[4]),
    .cand_hit         (cand_hit[4]),
    .cand_priority    (cand_priority[4]),
    .cand_spi         (cand_spi[4]),
    .cand_si          (cand_si[4]),
    .cand_hdr         (cand_hdr[4]),
    .cand_len         (cand_len[4]),
    .cand_flags       (cand_flags[4]),
    .evt_corrected    (evt_corrected[4]),
    .evt_uncorrectable(evt_uncorrectable[4]),
    .evt_table        (evt_table[4]),
    .evt_addr         (evt_addr[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_head[32 +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[32 +: SLICE_CHAINS])
  );

  scc_slice u_slice5 (
    .clk              (clk),
    .rst_n            (slice_reset_n[2]),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write[5]),
    .cmd_target       (cmd_target),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cand_valid       (cand_valid[5]),
    .cand_hit         (cand_hit[5]),
    .cand_priority    (cand_priority[5]),
    .cand_spi         (cand_spi[5]),
    .cand_si          (cand_si[5]),
    .cand_hdr         (cand_hdr[5]),
    .cand_len         (cand_len[5]),
    .cand_flags       (cand_flags[5]),
    .evt_corrected    (evt_corrected[5]),
    .evt_uncorrectable(evt_uncorrectable[5]),
    .evt_table        (evt_table[5]),
    .evt_addr         (evt_addr[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (chain_head[40 +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[40 +: SLICE_CHAINS])
  );

  if (SLICES > 6) begin : g_slice6
    scc_slice u_slice6 (
      .clk              (clk),
      .rst_n            (slice_reset_n[3]),
      .cmd_valid        (cmd_valid),
      .cmd_write        (cmd_write[6]),
      .cmd_target       (cmd_target),
      .cmd_addr         (cmd_addr),
      .cmd_data         (cmd_data),
      .cand_valid       (cand_valid[6]),
      .cand_hit         (cand_hit[6]),
      .cand_priority    (cand_priority[6]),
      .cand_spi         (cand_spi[6]),
      .cand_si          (cand_si[6]),
      .cand_hdr         (cand_hdr[6]),
      .cand_len         (cand_len[6]),
      .cand_flags       (cand_flags[6]),
      .evt_corrected    (evt_corrected[6]),
      .evt_uncorrectable(evt_uncorrectable[6]),
      .evt_table        (evt_table[6]),
      .evt_addr         (evt_addr[6]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (chain_head[48 +: SLICE_CHAINS]),
      .scan_out         (slice_scan_out[48 +: SLICE_CHAINS])
    );
  end

  if (SLICES > 7) begin : g_slice7
    scc_slice u_slice7 (
      .clk              (clk),
      .rst_n            (slice_reset_n[3]),
      .cmd_valid        (cmd_valid),
      .cmd_write        (cmd_write[7]),
      .cmd_target       (cmd_target),
      .cmd_addr         (cmd_addr),
      .cmd_data         (cmd_data),
      .cand_valid       (cand_valid[7]),
      .cand_hit         (cand_hit[7]),
      .cand_priority    (cand_priority[7]),
      .cand_spi         (cand_spi[7]),
      .cand_si          (cand_si[7]),
      .cand_hdr         (cand_hdr[7]),
      .cand_len         (cand_len[7]),
      .cand_flags       (cand_flags[7]),
      .evt_corrected    (evt_corrected[7]),
      .evt_uncorrectable(evt_uncorrectable[7]),
      .evt_table        (evt_table[7]),
      .evt_addr         (evt_addr[7]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (chain_head[56 +: SLICE_CHAINS]),
      .scan_out         (slice_scan_out[56 +: SLICE_CHAINS])
    );
  end

  // places of absent slices never hit
  for (genvar s = SLICES; s < MAX_SLICES; s++) begin : g_absent
    assign cand_priority[s] = '0;
    assign cand_spi[s] = '0;
    assign cand_si[s] = '0;
    assign cand_hdr[s] = '0;
    assign cand_len[s] = '0;
    assign cand_flags[s] = '0;
    assign candidate_hit[s] = 1'b0;
  end

  // Each chain through a slice has a register at both ends, beside the scan pins, because a slice can
  // stand across the die from the pins. These registers are left out of the top's own chains.
  always_ff @(posedge clk) begin
    chain_head <= scan_in[SLICE_SCAN_BITS-1:0];
    chain_tail <= slice_scan_out;
  end

  assign scan_out[SLICE_SCAN_BITS-1:0] = chain_tail;
  assign scan_out[SCAN_CHAINS-1:SLICE_SCAN_BITS] = '0;

  // merge inputs, a disabled slice misses
  for (genvar s = 0; s < MAX_SLICES; s++) begin : g_candidate
    assign candidate_payload[s] = {cand_spi[s], cand_si[s], cand_hdr[s], cand_len[s], cand_flags[s][0]};
  end

  assign candidate_hit[SLICES-1:0] = cand_valid & cand_hit & merge_enables;

  // column merges, the two slices facing each other across the spine
  scc_merge #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_merge_col0 (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (column_load),
    .a_hit       (candidate_hit[0]),
    .a_priority  (cand_priority[0]),
    .a_payload   (candidate_payload[0]),
    .b_hit       (candidate_hit[1]),
    .b_priority  (cand_priority[1]),
    .b_payload   (candidate_payload[1]),
    .win_hit     (column_hit[0]),
    .win_priority(column_priority[0]),
    .win_payload (column_payload[0])
  );

  scc_merge #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_merge_col1 (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (column_load),
    .a_hit       (candidate_hit[2]),
    .a_priority  (cand_priority[2]),
    .a_payload   (candidate_payload[2]),
    .b_hit       (candidate_hit[3]),
    .b_priority  (cand_priority[3]),
    .b_payload   (candidate_payload[3]),
    .win_hit     (column_hit[1]),
    .win_priority(column_priority[1]),
    .win_payload (column_payload[1])
  );

  scc_merge #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_merge_col2 (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (column_load),
    .a_hit       (candidate_hit[4]),
    .a_priority  (cand_priority[4]),
    .a_payload   (candidate_payload[4]),
    .b_hit       (candidate_hit[5]),
    .b_priority  (cand_priority[5]),
    .b_payload   (candidate_payload[5]),
    .win_hit     (column_hit[2]),
    .win_priority(column_priority[2]),
    .win_payload (column_payload[2])
  );

  scc_merge #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_merge_col3 (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (column_load),
    .a_hit       (candidate_hit[6]),
    .a_priority  (cand_priority[6]),
    .a_payload   (candidate_payload[6]),
    .b_hit       (candidate_hit[7]),
    .b_priority  (cand_priority[7]),
    .b_payload   (candidate_payload[7]),
    .win_hit     (column_hit[3]),
    .win_priority(column_priority[3]),
    .win_payload (column_payload[3])
  );

  // merges of column pairs, whose priorities are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  scc_merge #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_merge_pair0 (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (pair_load),
    .a_hit       (column_hit[0]),
    .a_priority  (column_priority[0]),
    .a_payload   (column_payload[0]),
    .b_hit       (column_hit[1]),
    .b_priority  (column_priority[1]),
    .b_payload   (column_payload[1]),
    .win_hit     (pair_hit[0]),
    .win_priority(),
    .win_payload (pair_payload[0])
  );

  scc_merge #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_merge_pair1 (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (pair_load),
    .a_hit       (column_hit[2]),
    .a_priority  (column_priority[2]),
    .a_payload   (column_payload[2]),
    .b_hit       (column_hit[3]),
    .b_priority  (column_priority[3]),
    .b_payload   (column_payload[3]),
    .win_hit     (pair_hit[1]),
    .win_priority(),
    .win_payload (pair_payload[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // final merge
  // The winner is decided a cycle early from the column results and held in eight select copies, so
  // that no select drives all 680 payload multiplexers. Every west column is compared with every east
  // column at once, which takes one comparator level instead of two.
  assign pair_take_a[0] = column_hit[0] && (!column_hit[1] || column_priority[0] >= column_priority[1]);
  assign pair_take_a[1] = column_hit[2] && (!column_hit[3] || column_priority[2] >= column_priority[3]);
  assign west_column = !pair_take_a[0];
  assign east_column = !pair_take_a[1];
  assign west_ahead[0] = column_priority[0] >= column_priority[2];
  assign west_ahead[1] = column_priority[0] >= column_priority[3];
  assign west_ahead[2] = column_priority[1] >= column_priority[2];
  assign west_ahead[3] = column_priority[1] >= column_priority[3];
  assign west_hit = column_hit[0] || column_hit[1];
  assign east_hit = column_hit[2] || column_hit[3];
  assign final_take_west = west_hit && (!east_hit || west_ahead[{west_column, east_column}]);

  scc_clock_gate u_final_select_gate (
    .clk        (clk),
    .enable     (pair_load),
    .test_enable(test_enable),
    .gated_clk  (final_select_clk)
  );

  always_ff @(posedge final_select_clk) begin
    final_select <= {FINAL_SELECTS{final_take_west}};
  end

  scc_clock_gate u_final_gate (
    .clk        (clk),
    .enable     (final_load),
    .test_enable(test_enable),
    .gated_clk  (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_hit <= pair_hit[0] | pair_hit[1];
    for (int b = 0; b < PAYLOAD_BITS; b++) begin
      final_payload[b] <= final_select[b / FINAL_SHARE] ? pair_payload[0][b] : pair_payload[1][b];
    end
  end

  scc_builder u_builder (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_enable   (test_enable),
    .valid         (build_load),
    .hit           (final_hit),
    .spi           (final_payload[PAYLOAD_BITS-1 -: 24]),
    .si            (final_payload[PAYLOAD_BITS-25 -: 8]),
    .image         (final_payload[PAYLOAD_BITS-33 -: HDR_BITS]),
    .length        (final_payload[7:1]),
    .vlan          (final_payload[0]),
    .packet_length (packet_length),
    .tag           (tag),
    .flow_hash     (flow_hash),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_len       (hdr_len),
    .hdr_tag       (hdr_tag),
    .hdr_valid_next(hdr_valid_next),
    .hdr_len_next  (hdr_len_next)
  );

  // counters, error capture and their copies
  scc_counters u_counters (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_enable       (test_enable),
    .cand_valid        (cand_valid),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_table         (evt_table),
    .evt_addr          (evt_addr),
    .header_valid_next (hdr_valid_next),
    .header_hit_next   (hdr_len_next != 7'd0),
    .word_sent         (|cmd_write),
    .enables           (enables),
    .snapshot          (snapshot),
    .clear_capture     (clear_capture),
    .headers_copy      (headers_copy),
    .hits_copy         (hits_copy),
    .words_copy        (words_copy),
    .corrected_copy    (corrected_copy),
    .uncorrectable_copy(uncorrectable_copy),
    .errcap_copy       (errcap_copy),
    .enables_copy      (enables_copy)
  );

  scc_apb u_apb (
    .apb_pclk     (apb_pclk),
    .reset_n      (apb_reset_n),
    .core_reset_n (core_reset_n_apb),
    .test_enable  (test_enable),
    .apb_psel     (apb_psel),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .request      (request),
    .acknowledge  (acknowledge),
    .op           (op),
    .cmd_slice    (op_slice),
    .cmd_target   (op_target),
    .cmd_addr     (op_addr),
    .raw          (raw),
    .stage        (stage),
    .headers      (headers_copy),
    .hits         (hits_copy),
    .words        (words_copy),
    .corrected    (corrected_copy),
    .uncorrectable(uncorrectable_copy),
    .errcap       (errcap_copy),
    .enables      (enables_copy)
  );

endmodule
