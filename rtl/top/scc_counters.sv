module scc_counters
  import scc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  // slice events, sampled with the candidates
  input  logic [SLICES-1:0]       cand_valid,
  input  logic [SLICES-1:0]       evt_corrected,
  input  logic [SLICES-1:0]       evt_uncorrectable,
  input  logic [SLICES-1:0][1:0]  evt_table,
  input  logic [SLICES-1:0][7:0]  evt_addr,

  // hdr_valid and a non-zero hdr_len, one cycle ahead
  input  logic                    header_valid_next,
  input  logic                    header_hit_next,
  input  logic                    word_sent,
  input  logic [SLICES-1:0]       enables,
  input  logic                    snapshot,
  input  logic                    clear_capture,

  output logic [31:0]             headers_copy,
  output logic [31:0]             hits_copy,
  output logic [31:0]             words_copy,
  output logic [31:0]             corrected_copy,
  output logic [31:0]             uncorrectable_copy,
  output logic [31:0]             errcap_copy,
  output logic [SLICES-1:0]       enables_copy
);

  function automatic logic [3:0] count_ones(input logic [SLICES-1:0] events);
    logic [3:0] count;
    count = '0;
    for (int s = 0; s < SLICES; s++) begin
      count = count + 4'(events[s]);
    end
    return count;
  endfunction

  logic [SLICES-1:0] corrected_event;
  logic [SLICES-1:0] uncorrectable_event;
  logic [SLICES-1:0][1:0] event_table;
  logic [SLICES-1:0][7:0] event_addr;

  logic [3:0] corrected_count;
  logic [3:0] uncorrectable_count;
  logic lower_event;
  logic [SLICES-1:0] first_select;
  logic [2:0] first_slice_next;
  logic [1:0] first_table_next;
  logic [7:0] first_addr_next;
  logic first_valid;
  logic [2:0] first_slice;
  logic [1:0] first_table;
  logic [7:0] first_addr;

  logic header_count;
  logic hit_count;
  logic [31:0] headers;
  logic [31:0] hits;
  logic [31:0] words;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic capture_load;
  logic capture_valid;
  logic [2:0] capture_slice;
  logic [1:0] capture_table;
  logic [7:0] capture_addr;

  logic reset_delayed;
  logic copy_clear;
  logic copy_clk;
  logic errcap_valid_copy;
  logic [1:0] errcap_table_copy;
  logic [2:0] errcap_slice_copy;
  logic [7:0] errcap_addr_copy;

  // event registers near the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_event <= '0;
      uncorrectable_event <= '0;
    end else begin
      corrected_event <= cand_valid & evt_corrected;
      uncorrectable_event <= cand_valid & evt_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    event_table <= evt_table;
    event_addr <= evt_addr;
  end

  // event counts and the lowest slice with an uncorrectable error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      first_valid <= 1'b0;
    end else begin
      corrected_count <= count_ones(corrected_event);
      uncorrectable_count <= count_ones(uncorrectable_event);
      first_valid <= |uncorrectable_event;
    end
  end

  // The event registers lie along the whole spine, so the lowest slice is taken as a one-hot select and
  // its table and entry are gathered by an OR tree rather than a priority chain.
  always_comb begin
    lower_event = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      first_select[s] = uncorrectable_event[s] && !lower_event;
      lower_event = lower_event || uncorrectable_event[s];
    end
  end

  always_comb begin
    first_slice_next = '0;
    first_table_next = '0;
    first_addr_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      first_slice_next = first_slice_next | ({3{first_select[s]}} & 3'(s));
      first_table_next = first_table_next | ({2{first_select[s]}} & event_table[s]);
      first_addr_next = first_addr_next | ({8{first_select[s]}} & event_addr[s]);
    end
  end

  always_ff @(posedge clk) begin
    first_slice <= first_slice_next;
    first_table <= first_table_next;
    first_addr <= first_addr_next;
  end

  // Count enables are registered beside the counters, because the builder stands at the far end of
  // the spine. They load at the edge that loads hdr_valid, so a beat is counted in the cycle it is on
  // the port. They have no reset, which would lengthen this path. The counters are held clear during a
  // reset, and the builder's valid is clear from the second cycle of a reset, so no beat is counted as
  // it ends.
  always_ff @(posedge clk) begin
    header_count <= header_valid_next;
    hit_count <= header_valid_next && header_hit_next;
  end

  // counters and error capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      headers <= '0;
      hits <= '0;
      words <= '0;
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      headers <= headers + 32'(header_count);
      hits <= hits + 32'(hit_count);
      words <= words + 32'(word_sent);
      corrected <= corrected + 32'(corrected_count);
      uncorrectable <= uncorrectable + 32'(uncorrectable_count);
    end
  end

  // An error in the cycle of a clear is captured, as it comes after the clear.
  assign capture_load = first_valid && (clear_capture || !capture_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else if (capture_load) begin
      capture_valid <= 1'b1;
    end else if (clear_capture) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture_slice <= first_slice;
      capture_table <= first_table;
      capture_addr <= first_addr;
    end
  end

  // The copies clear in the first cycle after a core reset, not as it starts, because the APB
  // domain reads them as zero only once its own synchronizer has seen the reset. Counters, capture
  // and enables are still clear in that cycle, so the copies load zeros.
  always_ff @(posedge clk) begin
    reset_delayed <= reset_n;
  end

  assign copy_clear = reset_n && !reset_delayed;

  // snapshot copies
  scc_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (snapshot || copy_clear),
    .test_enable(test_enable),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    headers_copy <= headers;
    hits_copy <= hits;
    words_copy <= words;
    corrected_copy <= corrected;
    uncorrectable_copy <= uncorrectable;
    errcap_valid_copy <= capture_valid;
    errcap_table_copy <= capture_valid ? capture_table : 2'd0;
    errcap_slice_copy <= capture_valid ? capture_slice : 3'd0;
    errcap_addr_copy <= capture_valid ? capture_addr : 8'd0;
    enables_copy <= enables;
  end

  assign errcap_copy = {errcap_valid_copy, 17'd0, errcap_table_copy, 1'b0, errcap_slice_copy, errcap_addr_copy};

endmodule
