module scc_delay_line
  import scc_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               valid,
  input  logic [191:0]       key,
  input  logic [SLICES-1:0]  enables,
  output logic               column_load,
  output logic               pair_load,
  output logic               final_load,
  output logic               build_load,
  output logic [SLICES-1:0]  merge_enables,
  output logic [15:0]        packet_length,
  output logic [15:0]        tag,
  output logic [13:0]        flow_hash
);

  // Stages are numbered by the edge that loads them. The inputs are stage 2
  // (the broadcast register), and stage 12 feeds the header builder.
  localparam int LAST = 12;
  localparam int MERGE = 9;

  logic [LAST:3] valid_stage;
  logic [15:0] length_stage [3:LAST];
  logic [15:0] tag_stage [3:LAST];
  logic [13:0] hash_stage [3:LAST];
  logic [SLICES-1:0] enable_stage [2:MERGE];

  // crc-16, polynomial 0x1021, initial value 0xffff, key bit 159 first
  function automatic logic [15:0] crc16(input logic [KEY_BITS-1:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  localparam logic [15:0] HASH_OF_ZERO = crc16('0);

  // The serial form synthesizes to a long gate chain, so each hash bit is
  // written as the parity of the key bits that reach it.
  function automatic logic [15:0][KEY_BITS-1:0] crc16_taps();
    logic [15:0][KEY_BITS-1:0] taps;
    logic [15:0] column;
    for (int i = 0; i < KEY_BITS; i++) begin
      column = crc16(KEY_BITS'(1) << i) ^ HASH_OF_ZERO;
      for (int j = 0; j < 16; j++) begin
        taps[j][i] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [15:0][KEY_BITS-1:0] HASH_TAPS = crc16_taps();

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST-1:3], valid};
    end
  end

  // The hash is computed from the broadcast register's copy of the key, so
  // stage 2 is left for a later reordering step. Bits 15:14 never reach the header.
  always_ff @(posedge clk) begin
    length_stage[3] <= key[DESC_LEN_LSB +: 16];
    tag_stage[3] <= key[DESC_TAG_LSB +: 16];
    for (int j = 0; j < 14; j++) begin
      hash_stage[3][j] <= ^(key[KEY_BITS-1:0] & HASH_TAPS[j]) ^ HASH_OF_ZERO[j];
    end
    for (int k = 4; k <= LAST; k++) begin
      length_stage[k] <= length_stage[k-1];
      tag_stage[k] <= tag_stage[k-1];
      hash_stage[k] <= hash_stage[k-1];
    end
  end

  // enables go with each lookup from the cycle after its acceptance
  always_ff @(posedge clk) begin
    enable_stage[2] <= enables;
    for (int k = 3; k <= MERGE; k++) begin
      enable_stage[k] <= enable_stage[k-1];
    end
  end

  assign column_load = valid_stage[MERGE];
  assign pair_load = valid_stage[MERGE+1];
  assign final_load = valid_stage[MERGE+2];
  assign build_load = valid_stage[LAST];
  assign merge_enables = enable_stage[MERGE];
  assign packet_length = length_stage[LAST];
  assign tag = tag_stage[LAST];
  assign flow_hash = hash_stage[LAST];

endmodule
