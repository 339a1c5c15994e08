module scc_slice_templates
  import scc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic lookup_valid,
  input  logic write_valid,
  input  logic [7:0] write_address,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [5:0] lookup_index,
  input  logic read_valid,
  output logic [HDR_BITS-1:0] header,
  output logic [6:0] length,
  output logic vlan,
  output logic uncorrectable,
  output logic corrected
);

  localparam int USED_BITS = TPL_VLAN + 1;
  localparam int LAST_BITS = USED_BITS - 5 * 120;

  // word sequence
  logic [1:0] word;
  logic first_word;
  logic second_word;
  logic third_word;
  logic same_template;
  logic complete;
  logic [5:0] template_address;

  assign word = write_address[7:6];
  assign first_word = write_valid & (word == 2'd0);
  assign second_word = write_valid & (word == 2'd1);
  assign third_word = write_valid & (word == 2'd2);
  assign same_template = write_address[5:0] == template_address;
  assign complete = third_word & same_template;

  logic first_seen;
  logic second_seen;
  logic write_6;
  logic enable_6;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_seen <= 1'b0;
      second_seen <= 1'b0;
      write_6 <= 1'b0;
      enable_6 <= 1'b0;
    end else begin
      first_seen <= first_word;
      second_seen <= second_word & first_seen & same_template;
      write_6 <= complete & second_seen;
      enable_6 <= lookup_valid | (complete & second_seen);
    end
  end

  // Words 0 and 1 wait here for word 2. A new word 0 can load in the cycle of the write,
  // which still takes the old contents.
  logic [2:0] word_clock;
  logic [2:0][WORD_BITS-1:0] word_6;

  for (genvar k = 0; k < 3; k++) begin : g_word
    scc_clock_gate word_gate (
      .clk        (clk),
      .enable     (write_valid & (word == 2'(k))),
      .test_enable(test_enable),
      .gated_clk  (word_clock[k])
    );

    always_ff @(posedge word_clock[k]) begin
      word_6[k] <= write_word;
    end
  end

  always_ff @(posedge word_clock[0]) begin
    template_address <= write_address[5:0];
  end

  // template macros
  logic [5:0] address;
  logic [2:0][WORD_BITS-1:0] read_word;

  assign address = write_6 ? template_address : lookup_index;

  for (genvar k = 0; k < 3; k++) begin : g_ram
    scc_ram_64x256 ram (
      .clk  (clk),
      .addr (address),
      .ce   (enable_6),
      .we   (write_6),
      .wdata(word_6[k]),
      .rdata(read_word[k])
    );
  end

  // syndromes and parity
  logic [5:0][127:0] codeword;
  logic [5:0][6:0] syndrome;
  logic [5:0] parity;
  logic [5:0] double;
  logic [USED_BITS-1:0] data;

  for (genvar c = 0; c < 6; c++) begin : g_check
    assign codeword[c] = read_word[c / 2][128 * (c % 2) +: 128];
    assign double[c] = !parity[c] && (syndrome[c] != '0);

    scc_slice_syndrome check (
      .codeword(codeword[c]),
      .syndrome(syndrome[c]),
      .parity  (parity[c])
    );
  end

  for (genvar c = 0; c < 5; c++) begin : g_data
    assign data[120 * c +: 120] = codeword[c][119:0];
  end

  assign data[USED_BITS-1:5*120] = codeword[5][LAST_BITS-1:0];

  // read register
  logic read_clock;
  logic [USED_BITS-1:0] data_8;
  logic [5:0][6:0] syndrome_8;
  logic [5:0] parity_8;
  logic uncorrectable_8;
  logic corrected_8;

  scc_clock_gate read_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    data_8 <= data;
    syndrome_8 <= syndrome;
    parity_8 <= parity;
    uncorrectable_8 <= |double;
    corrected_8 <= (|parity) & !(|double);
  end

  // correction
  logic [USED_BITS-1:0] flip;
  logic [USED_BITS-1:0] fixed;

  for (genvar i = 0; i < USED_BITS; i++) begin : g_flip
    localparam int CODEWORD = i / 120;
    localparam logic [6:0] COLUMN = ecc_column(i % 120);
    assign flip[i] = parity_8[CODEWORD] & (syndrome_8[CODEWORD] == COLUMN);
  end

  assign fixed = data_8 ^ flip;
  assign header = fixed[HDR_BITS-1:0];
  assign length = fixed[TPL_LEN_LSB +: 7];
  assign vlan = fixed[TPL_VLAN];
  assign uncorrectable = uncorrectable_8;
  assign corrected = corrected_8;

endmodule
