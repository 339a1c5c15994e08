package scc_pkg;

  // sizes
  localparam int SLICES = 8;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;
  localparam int KEY_BITS = 160;
  localparam int SECRET_BITS = 175;
  localparam int HDR_BITS = 640;
  localparam int WORD_BITS = 256;
  localparam int STAGE_BITS = 768;

  // descriptor
  localparam int DESC_LEN_LSB = 160;
  localparam int DESC_TAG_LSB = 176;

  // rule entry data bits
  localparam int RULE_PRIO_LSB = 160;
  localparam int RULE_VALID = 168;
  localparam int RULE_SPI_LSB = 169;
  localparam int RULE_SI_LSB = 193;
  localparam int RULE_TIDX_LSB = 201;

  // template entry data bits
  localparam int TPL_LEN_LSB = 640;
  localparam int TPL_VLAN = 647;

  // command targets
  localparam logic [2:0] TARGET_WAY0 = 3'd0;
  localparam logic [2:0] TARGET_WAY1 = 3'd1;
  localparam logic [2:0] TARGET_TEMPLATE = 3'd2;
  localparam logic [2:0] TARGET_MASK = 3'd3;
  localparam logic [2:0] TARGET_SECRET = 3'd4;
  localparam logic [2:0] TARGET_ENABLE = 3'd5;

  // event tables
  localparam logic [1:0] TABLE_WAY0 = 2'd0;
  localparam logic [1:0] TABLE_WAY1 = 2'd1;
  localparam logic [1:0] TABLE_TEMPLATE = 2'd2;

  // sec-ded (128,120): column of data bit j, the j-th non-power-of-two from 3
  function automatic logic [6:0] ecc_column(input int j);
    int count;
    int value;
    count = 0;
    ecc_column = '0;
    for (value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == j) begin
          ecc_column = value[6:0];
        end
        count++;
      end
    end
  endfunction

  function automatic logic [6:0][119:0] ecc_taps();
    logic [6:0][119:0] taps;
    logic [6:0] column;
    for (int j = 0; j < 120; j++) begin
      column = ecc_column(j);
      for (int b = 0; b < 7; b++) begin
        taps[b][j] = column[b];
      end
    end
    return taps;
  endfunction

  // data bits that feed each check bit, fixed at elaboration
  localparam logic [6:0][119:0] ECC_TAPS = ecc_taps();

  function automatic logic [6:0] ecc_hamming(input logic [119:0] data);
    logic [6:0] check;
    for (int b = 0; b < 7; b++) begin
      check[b] = ^(data & ECC_TAPS[b]);
    end
    return check;
  endfunction

  // full codeword from 120 data bits
  function automatic logic [127:0] ecc_encode(input logic [119:0] data);
    logic [6:0] check;
    check = ecc_hamming(data);
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [6:0] ecc_syndrome(input logic [127:0] codeword);
    return ecc_hamming(codeword[119:0]) ^ codeword[126:120];
  endfunction

endpackage
