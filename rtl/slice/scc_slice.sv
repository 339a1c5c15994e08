module scc_slice
  import scc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [2:0] cmd_target,
  input  logic [7:0] cmd_addr,
  input  logic [WORD_BITS-1:0] cmd_data,
  output logic cand_valid,
  output logic cand_hit,
  output logic [7:0] cand_priority,
  output logic [23:0] cand_spi,
  output logic [7:0] cand_si,
  output logic [HDR_BITS-1:0] cand_hdr,
  output logic [6:0] cand_len,
  output logic [1:0] cand_flags,
  output logic evt_corrected,
  output logic evt_uncorrectable,
  output logic [1:0] evt_table,
  output logic [7:0] evt_addr,
  input  logic scan_en,
  input  logic test_mode,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;
  assign scan_out = '0;

  // The reset is taken into a flop at the pin like every other input, so the slice
  // leaves reset one cycle after rst_n rises.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // command register
  logic valid_3;
  logic write_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
      write_3 <= 1'b0;
    end else begin
      valid_3 <= cmd_valid;
      write_3 <= cmd_write;
    end
  end

  logic command_clock;
  logic [2:0] target_3;
  logic [7:0] address_3;
  logic [WORD_BITS-1:0] data_3;

  scc_clock_gate command_gate (
    .clk        (clk),
    .enable     (cmd_valid | cmd_write),
    .test_enable(test_enable),
    .gated_clk  (command_clock)
  );

  always_ff @(posedge command_clock) begin
    target_3 <= cmd_target;
    address_3 <= cmd_addr;
    data_3 <= cmd_data;
  end

  // command decode
  logic mask_write_3;
  logic [1:0] rule_write_3;
  logic template_write_3;
  logic secret_write_3;

  assign mask_write_3 = write_3 & (target_3 == TARGET_MASK);
  assign rule_write_3[0] = write_3 & (target_3 == TARGET_WAY0);
  assign rule_write_3[1] = write_3 & (target_3 == TARGET_WAY1);
  assign template_write_3 = write_3 & (target_3 == TARGET_TEMPLATE);
  assign secret_write_3 = write_3 & (target_3 == TARGET_SECRET);

  // mask
  logic mask_clock;
  logic [KEY_BITS-1:0] mask;

  scc_clock_gate mask_gate (
    .clk        (clk),
    .enable     (mask_write_3 | !reset_n),
    .test_enable(test_enable),
    .gated_clk  (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (!reset_n) begin
      mask <= '0;
    end else begin
      mask <= data_3[KEY_BITS-1:0];
    end
  end

  // masking, write words pass unmasked
  logic [KEY_BITS-1:0] key_mask;
  logic [WORD_BITS-1:0] payload;

  assign key_mask = write_3 ? '1 : mask;
  assign payload = {data_3[WORD_BITS-1:KEY_BITS], data_3[KEY_BITS-1:0] & key_mask};

  logic valid_4;
  logic [1:0] rule_enable_4;
  logic [1:0] rule_write_4;
  logic template_write_4;
  logic secret_write_4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_4 <= 1'b0;
      rule_enable_4 <= '0;
      rule_write_4 <= '0;
      template_write_4 <= 1'b0;
      secret_write_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      rule_enable_4 <= {2{valid_3}} | rule_write_3;
      rule_write_4 <= rule_write_3;
      template_write_4 <= template_write_3;
      secret_write_4 <= secret_write_3;
    end
  end

  logic payload_4_clock;
  logic [7:0] address_4;
  logic [WORD_BITS-1:0] payload_4;

  scc_clock_gate payload_4_gate (
    .clk        (clk),
    .enable     (valid_3 | write_3),
    .test_enable(test_enable),
    .gated_clk  (payload_4_clock)
  );

  always_ff @(posedge payload_4_clock) begin
    address_4 <= address_3;
    payload_4 <= payload;
  end

  // secret
  logic secret_clock;
  logic [SECRET_BITS-1:0] secret;

  scc_clock_gate secret_gate (
    .clk        (clk),
    .enable     (secret_write_4 | !reset_n),
    .test_enable(test_enable),
    .gated_clk  (secret_clock)
  );

  always_ff @(posedge secret_clock) begin
    if (!reset_n) begin
      secret <= '0;
    end else begin
      secret <= payload_4[SECRET_BITS-1:0];
    end
  end

  // toeplitz hash
  logic [15:0] hash;

  scc_slice_hash toeplitz (
    .key   (payload_4[KEY_BITS-1:0]),
    .secret(secret),
    .hash  (hash)
  );

  // stage 5, beside the rule macros' own input registers
  logic valid_5;
  logic template_write_5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_5 <= 1'b0;
      template_write_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      template_write_5 <= template_write_4;
    end
  end

  logic payload_5_clock;
  logic [7:0] address_5;
  logic [WORD_BITS-1:0] payload_5;
  logic [15:0] index_5;

  scc_clock_gate payload_5_gate (
    .clk        (clk),
    .enable     (valid_4 | template_write_4),
    .test_enable(test_enable),
    .gated_clk  (payload_5_clock)
  );

  always_ff @(posedge payload_5_clock) begin
    address_5 <= address_4;
    payload_5 <= payload_4;
    index_5 <= hash;
  end

  // rule ways
  logic [1:0] hit;
  logic [1:0][7:0] rule_priority;
  logic [1:0][23:0] spi;
  logic [1:0][7:0] si;
  logic [1:0][5:0] template_index;
  logic [1:0] uncorrectable;
  logic [1:0] corrected;

  // Each way holds its own copy of the stage 4 word and the stage 5 key, placed beside its macros.
  // The shared registers reached both ways' write data and compare logic over wires that cost up
  // to 670 ps after routing; the copies move that distance onto their own inputs.
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [WORD_BITS-1:0] word_4;
    logic [KEY_BITS-1:0] key_5;

    always_ff @(posedge payload_4_clock) begin
      word_4 <= payload;
    end

    always_ff @(posedge payload_5_clock) begin
      key_5 <= word_4[KEY_BITS-1:0];
    end

    scc_slice_way way (
      .clk           (clk),
      .test_enable   (test_enable),
      .ce            (rule_enable_4[w]),
      .we            (rule_write_4[w]),
      .write_address (address_4),
      .write_word    (word_4),
      .lookup_index  (hash[8 * (1 - w) +: 8]),
      .lookup_valid  (valid_5),
      .key           (key_5),
      .hit           (hit[w]),
      .rule_priority (rule_priority[w]),
      .spi           (spi[w]),
      .si            (si[w]),
      .template_index(template_index[w]),
      .uncorrectable (uncorrectable[w]),
      .corrected     (corrected[w])
    );
  end

  logic valid_6;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  logic index_6_clock;
  logic [15:0] index_6;

  scc_clock_gate index_6_gate (
    .clk        (clk),
    .enable     (valid_5),
    .test_enable(test_enable),
    .gated_clk  (index_6_clock)
  );

  always_ff @(posedge index_6_clock) begin
    index_6 <= index_5;
  end

  // way select, way 0 wins a tie
  logic way1_wins;
  logic rule_hit;
  logic [5:0] selected_template;

  assign way1_wins = hit[1] & (!hit[0] | (rule_priority[1] > rule_priority[0]));
  assign rule_hit = hit[0] | hit[1];
  assign selected_template = way1_wins ? template_index[1] : template_index[0];

  // rule error event, way 0 first
  logic rule_uncorrectable;
  logic rule_corrected;
  logic event_way1;
  logic [7:0] event_address;

  assign rule_uncorrectable = uncorrectable[0] | uncorrectable[1];
  assign rule_corrected = corrected[0] | corrected[1];
  assign event_way1 = !uncorrectable[0] & (uncorrectable[1] | !corrected[0]);
  assign event_address = event_way1 ? index_6[7:0] : index_6[15:8];

  logic valid_7;
  logic hit_7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_7 <= 1'b0;
      hit_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
      hit_7 <= valid_6 & rule_hit;
    end
  end

  logic rule_7_clock;
  logic [7:0] priority_7;
  logic [23:0] spi_7;
  logic [7:0] si_7;
  logic [5:0] template_7;
  logic uncorrectable_7;
  logic corrected_7;
  logic event_way1_7;
  logic [7:0] event_address_7;

  scc_clock_gate rule_7_gate (
    .clk        (clk),
    .enable     (valid_6),
    .test_enable(test_enable),
    .gated_clk  (rule_7_clock)
  );

  always_ff @(posedge rule_7_clock) begin
    priority_7 <= way1_wins ? rule_priority[1] : rule_priority[0];
    spi_7 <= way1_wins ? spi[1] : spi[0];
    si_7 <= way1_wins ? si[1] : si[0];
    template_7 <= selected_template;
    uncorrectable_7 <= rule_uncorrectable;
    corrected_7 <= rule_corrected;
    event_way1_7 <= event_way1;
    event_address_7 <= event_address;
  end

  // template store
  logic [HDR_BITS-1:0] header;
  logic [6:0] length;
  logic vlan;
  logic template_uncorrectable;
  logic template_corrected;

  scc_slice_templates templates (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .lookup_valid (valid_5),
    .write_valid  (template_write_5),
    .write_address(address_5),
    .write_word   (payload_5),
    .lookup_index (selected_template),
    .read_valid   (hit_7),
    .header       (header),
    .length       (length),
    .vlan         (vlan),
    .uncorrectable(template_uncorrectable),
    .corrected    (template_corrected)
  );

  logic valid_8;
  logic hit_8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_8 <= 1'b0;
      hit_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
      hit_8 <= hit_7;
    end
  end

  logic rule_8_clock;
  logic [7:0] priority_8;
  logic [23:0] spi_8;
  logic [7:0] si_8;
  logic [5:0] template_8;
  logic uncorrectable_8;
  logic corrected_8;
  logic event_way1_8;
  logic [7:0] event_address_8;

  scc_clock_gate rule_8_gate (
    .clk        (clk),
    .enable     (valid_7),
    .test_enable(test_enable),
    .gated_clk  (rule_8_clock)
  );

  always_ff @(posedge rule_8_clock) begin
    priority_8 <= priority_7;
    spi_8 <= spi_7;
    si_8 <= si_7;
    template_8 <= template_7;
    uncorrectable_8 <= uncorrectable_7;
    corrected_8 <= corrected_7;
    event_way1_8 <= event_way1_7;
    event_address_8 <= event_address_7;
  end

  // lookup event, uncorrectable before corrected, then way 0, way 1, template
  logic template_error;
  logic template_fixed;
  logic any_uncorrectable;
  logic any_corrected;
  logic event_template;
  logic [1:0] event_table;

  assign template_error = hit_8 & template_uncorrectable;
  assign template_fixed = hit_8 & template_corrected;
  assign any_uncorrectable = uncorrectable_8 | template_error;
  assign any_corrected = !any_uncorrectable & (corrected_8 | template_fixed);
  assign event_template = uncorrectable_8 ? 1'b0 : (template_error | !corrected_8);
  assign event_table = event_template ? TABLE_TEMPLATE : (event_way1_8 ? TABLE_WAY1 : TABLE_WAY0);

  // candidate register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_hit <= 1'b0;
      evt_corrected <= 1'b0;
      evt_uncorrectable <= 1'b0;
      evt_table <= '0;
      evt_addr <= '0;
    end else begin
      cand_valid <= valid_8;
      cand_hit <= hit_8 & !template_uncorrectable;
      evt_corrected <= valid_8 & any_corrected;
      evt_uncorrectable <= valid_8 & any_uncorrectable;
      if (valid_8) begin
        evt_table <= event_table;
        evt_addr <= event_template ? {2'b00, template_8} : event_address_8;
      end
    end
  end

  logic candidate_clock;

  scc_clock_gate candidate_gate (
    .clk        (clk),
    .enable     (hit_8),
    .test_enable(test_enable),
    .gated_clk  (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    cand_priority <= priority_8;
    cand_spi <= spi_8;
    cand_si <= si_8;
    cand_hdr <= header;
    cand_len <= length;
    cand_flags[0] <= vlan;
  end

  // reserved for the reverse-direction flag
  assign cand_flags[1] = 1'b0;

endmodule
