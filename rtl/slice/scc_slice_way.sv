module scc_slice_way
  import scc_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic ce,
  input  logic we,
  input  logic [7:0] write_address,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [7:0] lookup_index,
  input  logic lookup_valid,
  input  logic [KEY_BITS-1:0] key,
  output logic hit,
  output logic [7:0] rule_priority,
  output logic [23:0] spi,
  output logic [7:0] si,
  output logic [5:0] template_index,
  output logic uncorrectable,
  output logic corrected
);

  // codeword b holds key bits 159:120 and then the rule fields
  localparam int KEY_LOW_BITS = 120;
  localparam int KEY_HIGH_BITS = KEY_BITS - KEY_LOW_BITS;
  localparam int FIELD_BITS = RULE_TIDX_LSB + 6 - KEY_BITS;
  localparam int CHECKED_B_BITS = KEY_HIGH_BITS + FIELD_BITS;
  localparam logic [6:0] FIRST_FIELD_COLUMN = ecc_column(KEY_HIGH_BITS);
  localparam logic [6:0] LAST_FIELD_COLUMN = ecc_column(CHECKED_B_BITS - 1);
  localparam int HIGH_FIRST = int'(FIRST_FIELD_COLUMN[6:4]);
  localparam int HIGH_LAST = int'(LAST_FIELD_COLUMN[6:4]);

  // the syndrome points at one of data bits 0 to bits-1
  function automatic logic key_column(input logic [6:0] syndrome, input int bits);
    return ((syndrome & (syndrome - 7'd1)) != '0) && (syndrome <= ecc_column(bits - 1));
  endfunction

  // exactly one bit set, as a balanced tree of any and several
  function automatic logic single_bit(input logic [127:0] vector);
    logic [127:0] any;
    logic [127:0] several;
    any = vector;
    several = '0;
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2 * i] | several[2 * i + 1] | (any[2 * i] & any[2 * i + 1]);
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    return any[0] & !several[0];
  endfunction

  logic [7:0] address;
  logic [127:0] codeword_a;
  logic [127:0] codeword_b;

  // rule macros
  assign address = we ? write_address : lookup_index;

  scc_ram_256x128 ram_a (
    .clk  (clk),
    .addr (address),
    .ce   (ce),
    .we   (we),
    .wdata(write_word[127:0]),
    .rdata(codeword_a)
  );

  scc_ram_256x64 ram_b_low (
    .clk  (clk),
    .addr (address),
    .ce   (ce),
    .we   (we),
    .wdata(write_word[191:128]),
    .rdata(codeword_b[63:0])
  );

  scc_ram_256x64 ram_b_high (
    .clk  (clk),
    .addr (address),
    .ce   (ce),
    .we   (we),
    .wdata(write_word[255:192]),
    .rdata(codeword_b[127:64])
  );

  // syndromes and parity
  logic [6:0] syndrome_a;
  logic [6:0] syndrome_b;
  logic parity_a;
  logic parity_b;

  scc_slice_syndrome check_a (
    .codeword(codeword_a),
    .syndrome(syndrome_a),
    .parity  (parity_a)
  );

  scc_slice_syndrome check_b (
    .codeword(codeword_b),
    .syndrome(syndrome_b),
    .parity  (parity_b)
  );

  // The syndrome of codeword b is stored as two one-hot groups with the parity folded into the
  // upper one, so that a bit flip in the next cycle is a single AND. Only the upper values that
  // the rule fields' columns use are kept.
  logic [15:0] low_b;
  logic [HIGH_LAST:HIGH_FIRST] high_b;

  for (genvar k = 0; k < 16; k++) begin : g_low
    assign low_b[k] = syndrome_b[3:0] == 4'(k);
  end

  for (genvar k = HIGH_FIRST; k <= HIGH_LAST; k++) begin : g_high
    assign high_b[k] = parity_b & (syndrome_b[6:4] == 3'(k));
  end

  // error class
  logic double_a;
  logic double_b;
  logic uncorrectable_next;
  logic corrected_next;

  assign double_a = !parity_a && (syndrome_a != '0);
  assign double_b = !parity_b && (syndrome_b != '0);
  assign uncorrectable_next = double_a | double_b;
  assign corrected_next = (parity_a | parity_b) & !uncorrectable_next;

  // The corrected key equals the lookup key in two cases only. Either no stored key bit differs
  // and the correction leaves the key bits alone, or exactly one differs and the correction
  // inverts that bit, which holds when the codeword with the lookup key in its key bits has a
  // zero syndrome. Both are decided here, beside the syndrome trees, to keep the next cycle short.
  logic [KEY_LOW_BITS-1:0] difference_a;
  logic [KEY_HIGH_BITS-1:0] difference_b;
  logic [6:0] key_syndrome_a;
  logic [6:0] key_syndrome_b;
  logic exact_a;
  logic exact_b;
  logic repaired_a;
  logic repaired_b;

  assign difference_a = codeword_a[KEY_LOW_BITS-1:0] ^ key[KEY_LOW_BITS-1:0];
  assign difference_b = codeword_b[KEY_HIGH_BITS-1:0] ^ key[KEY_BITS-1:KEY_LOW_BITS];
  assign key_syndrome_a = ecc_hamming(key[KEY_LOW_BITS-1:0]) ^ codeword_a[126:120];
  assign key_syndrome_b = ecc_hamming({codeword_b[119:KEY_HIGH_BITS], key[KEY_BITS-1:KEY_LOW_BITS]}) ^ codeword_b[126:120];
  assign exact_a = (difference_a == '0) & !(parity_a & key_column(syndrome_a, KEY_LOW_BITS));
  assign exact_b = (difference_b == '0) & !(parity_b & key_column(syndrome_b, KEY_HIGH_BITS));
  assign repaired_a = parity_a & (key_syndrome_a == '0) & single_bit(128'(difference_a));
  assign repaired_b = parity_b & (key_syndrome_b == '0) & single_bit(128'(difference_b));

  // read register
  logic read_clock;
  logic [1:0] exact_6;
  logic [1:0] repaired_6;
  logic [FIELD_BITS-1:0] fields_6;
  logic [15:0] low_b_6;
  logic [HIGH_LAST:HIGH_FIRST] high_b_6;
  logic uncorrectable_6;
  logic corrected_6;

  scc_clock_gate read_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    exact_6 <= {exact_b, exact_a};
    repaired_6 <= {repaired_b, repaired_a};
    fields_6 <= codeword_b[CHECKED_B_BITS-1:KEY_HIGH_BITS];
    low_b_6 <= low_b;
    high_b_6 <= high_b;
    uncorrectable_6 <= uncorrectable_next;
    corrected_6 <= corrected_next;
  end

  // field correction
  logic [FIELD_BITS-1:0] flip;
  logic [FIELD_BITS-1:0] fields;
  logic key_match;

  for (genvar j = 0; j < FIELD_BITS; j++) begin : g_flip
    localparam logic [6:0] COLUMN = ecc_column(KEY_HIGH_BITS + j);
    assign flip[j] = low_b_6[COLUMN[3:0]] & high_b_6[COLUMN[6:4]];
  end

  assign fields = fields_6 ^ flip;
  assign key_match = &(exact_6 | repaired_6);

  assign hit = fields[RULE_VALID-KEY_BITS] & key_match & !uncorrectable_6;
  assign rule_priority = fields[RULE_PRIO_LSB-KEY_BITS +: 8];
  assign spi = fields[RULE_SPI_LSB-KEY_BITS +: 24];
  assign si = fields[RULE_SI_LSB-KEY_BITS +: 8];
  assign template_index = fields[RULE_TIDX_LSB-KEY_BITS +: 6];
  assign uncorrectable = uncorrectable_6;
  assign corrected = corrected_6;

endmodule
