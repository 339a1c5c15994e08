Final RTL drop, symmetric service chains. Each slice orders the address and
port pairs of its masked key before the hash, and a way hits in the reverse
direction of a rule with the reverse fields of its spare entry bits and SI 255.
The top's flow hash is taken over the ordered key without ingress port and
DSCP, over two stages of the delay line. ID reads revision 2.

diff --git a/rtl/scc_pkg.sv b/rtl/scc_pkg.sv
index 5ecd375..02b3294 100644
--- a/rtl/scc_pkg.sv
+++ b/rtl/scc_pkg.sv
@@ -21,6 +21,13 @@ package scc_pkg;
   localparam int RULE_SPI_LSB = 169;
   localparam int RULE_SI_LSB = 193;
   localparam int RULE_TIDX_LSB = 201;
+  localparam int RULE_REVERSE_SPI_LSB = 207;
+  localparam int RULE_REVERSE_TIDX_LSB = 231;
+  localparam int RULE_ORIENTATION = 237;
+  localparam int RULE_REVERSE_VALID = 238;
+
+  // address and port pairs, source side in 31:0 and 79:64
+  localparam int PAIR_BITS = 96;
 
   // template entry data bits
   localparam int TPL_LEN_LSB = 640;
@@ -39,6 +46,35 @@ package scc_pkg;
   localparam logic [1:0] TABLE_WAY1 = 2'd1;
   localparam logic [1:0] TABLE_TEMPLATE = 2'd2;
 
+  // unsigned compare as {greater, equal}, a tree that merges the flags of adjacent bits
+  function automatic logic [1:0] compare(input logic [31:0] left, input logic [31:0] right);
+    logic [31:0] greater;
+    logic [31:0] equal;
+    greater = left & ~right;
+    equal = ~(left ^ right);
+    for (int width = 16; width >= 1; width = width / 2) begin
+      for (int i = 0; i < width; i++) begin
+        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
+        equal[i] = equal[2 * i + 1] & equal[2 * i];
+      end
+    end
+    return {greater[0], equal[0]};
+  endfunction
+
+  // source side greater, by address and then by port
+  function automatic logic source_greater(input logic [PAIR_BITS-1:0] pairs);
+    logic [1:0] address_order;
+    logic [1:0] port_order;
+    address_order = compare(pairs[31:0], pairs[63:32]);
+    port_order = compare({16'd0, pairs[79:64]}, {16'd0, pairs[95:80]});
+    return address_order[1] | (address_order[0] & port_order[1]);
+  endfunction
+
+  // both pairs exchanged together
+  function automatic logic [PAIR_BITS-1:0] exchange_pairs(input logic [PAIR_BITS-1:0] pairs);
+    return {pairs[79:64], pairs[95:80], pairs[31:0], pairs[63:32]};
+  endfunction
+
   // sec-ded (128,120): column of data bit j, the j-th non-power-of-two from 3
   function automatic logic [6:0] ecc_column(input int j);
     int count;
diff --git a/rtl/slice/scc_slice.sv b/rtl/slice/scc_slice.sv
index 4f37bee..3a868f4 100644
--- a/rtl/slice/scc_slice.sv
+++ b/rtl/slice/scc_slice.sv
@@ -112,6 +112,13 @@ module scc_slice
   assign key_mask = write_3 ? '1 : mask;
   assign payload = {data_3[WORD_BITS-1:KEY_BITS], data_3[KEY_BITS-1:0] & key_mask};
 
+  // pair order on the masked key
+  // The lookup valid keeps write words out of the exchange, because they pass this stage unmasked
+  // and an exchanged word would be stored with bits that its check bits do not cover.
+  logic swap;
+
+  assign swap = valid_3 & source_greater(data_3[PAIR_BITS-1:0] & mask[PAIR_BITS-1:0]);
+
   logic valid_4;
   logic [1:0] rule_enable_4;
   logic [1:0] rule_write_4;
@@ -137,6 +144,8 @@ module scc_slice
   logic payload_4_clock;
   logic [7:0] address_4;
   logic [WORD_BITS-1:0] payload_4;
+  logic [PAIR_BITS/8-1:0] hash_swap_4;
+  logic order_4;
 
   scc_clock_gate payload_4_gate (
     .clk        (clk),
@@ -145,9 +154,13 @@ module scc_slice
     .gated_clk  (payload_4_clock)
   );
 
+  // Each swap flag of the hash copy drives 8 multiplexers, so the exchange adds one level in
+  // front of the hash.
   always_ff @(posedge payload_4_clock) begin
     address_4 <= address_3;
     payload_4 <= payload;
+    hash_swap_4 <= {(PAIR_BITS/8){swap}};
+    order_4 <= swap;
   end
 
   // secret
@@ -169,11 +182,22 @@ module scc_slice
     end
   end
 
+  // exchange of the hash copy
+  logic [PAIR_BITS-1:0] partner_4;
+  logic [KEY_BITS-1:0] ordered_4;
+
+  assign partner_4 = exchange_pairs(payload_4[PAIR_BITS-1:0]);
+  assign ordered_4[KEY_BITS-1:PAIR_BITS] = payload_4[KEY_BITS-1:PAIR_BITS];
+
+  for (genvar g = 0; g < PAIR_BITS / 8; g++) begin : g_exchange
+    assign ordered_4[8 * g +: 8] = hash_swap_4[g] ? partner_4[8 * g +: 8] : payload_4[8 * g +: 8];
+  end
+
   // toeplitz hash
   logic [15:0] hash;
 
   scc_slice_hash toeplitz (
-    .key   (payload_4[KEY_BITS-1:0]),
+    .key   (ordered_4),
     .secret(secret),
     .hash  (hash)
   );
@@ -196,6 +220,7 @@ module scc_slice
   logic [7:0] address_5;
   logic [WORD_BITS-1:0] payload_5;
   logic [15:0] index_5;
+  logic order_5;
 
   scc_clock_gate payload_5_gate (
     .clk        (clk),
@@ -208,6 +233,7 @@ module scc_slice
     address_5 <= address_4;
     payload_5 <= payload_4;
     index_5 <= hash;
+    order_5 <= order_4;
   end
 
   // rule ways
@@ -218,20 +244,27 @@ module scc_slice
   logic [1:0][5:0] template_index;
   logic [1:0] uncorrectable;
   logic [1:0] corrected;
+  logic [1:0] reverse;
 
   // Each way holds its own copy of the stage 4 word and the stage 5 key, placed beside its macros.
   // The shared registers reached both ways' write data and compare logic over wires that cost up
   // to 670 ps after routing; the copies move that distance onto their own inputs.
+  // The key copy is exchanged on the way's own swap flag, and the write word is never exchanged.
   for (genvar w = 0; w < 2; w++) begin : g_way
     logic [WORD_BITS-1:0] word_4;
+    logic swap_4;
+    logic [PAIR_BITS-1:0] pairs_4;
     logic [KEY_BITS-1:0] key_5;
 
     always_ff @(posedge payload_4_clock) begin
       word_4 <= payload;
+      swap_4 <= swap;
     end
 
+    assign pairs_4 = swap_4 ? exchange_pairs(word_4[PAIR_BITS-1:0]) : word_4[PAIR_BITS-1:0];
+
     always_ff @(posedge payload_5_clock) begin
-      key_5 <= word_4[KEY_BITS-1:0];
+      key_5 <= {word_4[KEY_BITS-1:PAIR_BITS], pairs_4};
     end
 
     scc_slice_way way (
@@ -243,6 +276,7 @@ module scc_slice
       .write_word    (word_4),
       .lookup_index  (hash[8 * (1 - w) +: 8]),
       .lookup_valid  (valid_5),
+      .lookup_order  (order_5),
       .key           (key_5),
       .hit           (hit[w]),
       .rule_priority (rule_priority[w]),
@@ -250,7 +284,8 @@ module scc_slice
       .si            (si[w]),
       .template_index(template_index[w]),
       .uncorrectable (uncorrectable[w]),
-      .corrected     (corrected[w])
+      .corrected     (corrected[w]),
+      .reverse       (reverse[w])
     );
   end
 
@@ -320,6 +355,7 @@ module scc_slice
   logic corrected_7;
   logic event_way1_7;
   logic [7:0] event_address_7;
+  logic reverse_7;
 
   scc_clock_gate rule_7_gate (
     .clk        (clk),
@@ -337,6 +373,7 @@ module scc_slice
     corrected_7 <= rule_corrected;
     event_way1_7 <= event_way1;
     event_address_7 <= event_address;
+    reverse_7 <= way1_wins ? reverse[1] : reverse[0];
   end
 
   // template store
@@ -385,6 +422,7 @@ module scc_slice
   logic corrected_8;
   logic event_way1_8;
   logic [7:0] event_address_8;
+  logic reverse_8;
 
   scc_clock_gate rule_8_gate (
     .clk        (clk),
@@ -402,6 +440,7 @@ module scc_slice
     corrected_8 <= corrected_7;
     event_way1_8 <= event_way1_7;
     event_address_8 <= event_address_7;
+    reverse_8 <= reverse_7;
   end
 
   // lookup event, uncorrectable before corrected, then way 0, way 1, template
@@ -455,10 +494,7 @@ module scc_slice
     cand_si <= si_8;
     cand_hdr <= header;
     cand_len <= length;
-    cand_flags[0] <= vlan;
+    cand_flags <= {reverse_8, vlan};
   end
 
-  // reserved for the reverse-direction flag
-  assign cand_flags[1] = 1'b0;
-
 endmodule
diff --git a/rtl/slice/scc_slice_way.sv b/rtl/slice/scc_slice_way.sv
index 5837076..5838c3a 100644
--- a/rtl/slice/scc_slice_way.sv
+++ b/rtl/slice/scc_slice_way.sv
@@ -9,6 +9,7 @@ module scc_slice_way
   input  logic [WORD_BITS-1:0] write_word,
   input  logic [7:0] lookup_index,
   input  logic lookup_valid,
+  input  logic lookup_order,
   input  logic [KEY_BITS-1:0] key,
   output logic hit,
   output logic [7:0] rule_priority,
@@ -16,13 +17,14 @@ module scc_slice_way
   output logic [7:0] si,
   output logic [5:0] template_index,
   output logic uncorrectable,
-  output logic corrected
+  output logic corrected,
+  output logic reverse
 );
 
   // codeword b holds key bits 159:120 and then the rule fields
   localparam int KEY_LOW_BITS = 120;
   localparam int KEY_HIGH_BITS = KEY_BITS - KEY_LOW_BITS;
-  localparam int FIELD_BITS = RULE_TIDX_LSB + 6 - KEY_BITS;
+  localparam int FIELD_BITS = RULE_REVERSE_VALID + 1 - KEY_BITS;
   localparam int CHECKED_B_BITS = KEY_HIGH_BITS + FIELD_BITS;
   localparam logic [6:0] FIRST_FIELD_COLUMN = ecc_column(KEY_HIGH_BITS);
   localparam logic [6:0] LAST_FIELD_COLUMN = ecc_column(CHECKED_B_BITS - 1);
@@ -157,6 +159,7 @@ module scc_slice_way
   logic [HIGH_LAST:HIGH_FIRST] high_b_6;
   logic uncorrectable_6;
   logic corrected_6;
+  logic order_6;
 
   scc_clock_gate read_gate (
     .clk        (clk),
@@ -173,6 +176,7 @@ module scc_slice_way
     high_b_6 <= high_b;
     uncorrectable_6 <= uncorrectable_next;
     corrected_6 <= corrected_next;
+    order_6 <= lookup_order;
   end
 
   // field correction
@@ -188,12 +192,20 @@ module scc_slice_way
   assign fields = fields_6 ^ flip;
   assign key_match = &(exact_6 | repaired_6);
 
-  assign hit = fields[RULE_VALID-KEY_BITS] & key_match & !uncorrectable_6;
+  // direction against the rule's orientation, reverse hits only where the rule allows them
+  logic direction;
+  logic direction_allowed;
+
+  assign direction = order_6 ^ fields[RULE_ORIENTATION-KEY_BITS];
+  assign direction_allowed = !direction | fields[RULE_REVERSE_VALID-KEY_BITS];
+
+  assign hit = fields[RULE_VALID-KEY_BITS] & key_match & !uncorrectable_6 & direction_allowed;
   assign rule_priority = fields[RULE_PRIO_LSB-KEY_BITS +: 8];
-  assign spi = fields[RULE_SPI_LSB-KEY_BITS +: 24];
-  assign si = fields[RULE_SI_LSB-KEY_BITS +: 8];
-  assign template_index = fields[RULE_TIDX_LSB-KEY_BITS +: 6];
+  assign spi = direction ? fields[RULE_REVERSE_SPI_LSB-KEY_BITS +: 24] : fields[RULE_SPI_LSB-KEY_BITS +: 24];
+  assign si = fields[RULE_SI_LSB-KEY_BITS +: 8] | {8{direction}};
+  assign template_index = direction ? fields[RULE_REVERSE_TIDX_LSB-KEY_BITS +: 6] : fields[RULE_TIDX_LSB-KEY_BITS +: 6];
   assign uncorrectable = uncorrectable_6;
   assign corrected = corrected_6;
+  assign reverse = direction;
 
 endmodule
diff --git a/rtl/top/scc_apb.sv b/rtl/top/scc_apb.sv
index 4912700..80d4e80 100644
--- a/rtl/top/scc_apb.sv
+++ b/rtl/top/scc_apb.sv
@@ -51,7 +51,7 @@ module scc_apb
   localparam logic [11:0] ADDR_ERRCAP = 12'h114;
   localparam logic [11:0] ADDR_ENABLES = 12'h118;
 
-  localparam logic [31:0] ID_VALUE = {16'h5CC0, 8'd1, 8'(SLICES)};
+  localparam logic [31:0] ID_VALUE = {16'h5CC0, 8'd2, 8'(SLICES)};
 
   logic acknowledge_sync;
   logic waiting;
diff --git a/rtl/top/scc_delay_line.sv b/rtl/top/scc_delay_line.sv
index 8f58591..87e9b78 100644
--- a/rtl/top/scc_delay_line.sv
+++ b/rtl/top/scc_delay_line.sv
@@ -24,7 +24,9 @@ module scc_delay_line
   logic [LAST:3] valid_stage;
   logic [15:0] length_stage [3:LAST];
   logic [15:0] tag_stage [3:LAST];
-  logic [13:0] hash_stage [3:LAST];
+  logic [PAIR_BITS-1:0] pairs_3;
+  logic [13:0] partial_3;
+  logic [13:0] hash_stage [4:LAST];
   logic [SLICES-1:0] enable_stage [2:MERGE];
 
   // crc-16, polynomial 0x1021, initial value 0xffff, key bit 159 first
@@ -55,6 +57,9 @@ module scc_delay_line
 
   localparam logic [15:0][KEY_BITS-1:0] HASH_TAPS = crc16_taps();
 
+  // key bits of the second share, without the pairs, DSCP and ingress port (117:104)
+  localparam logic [KEY_BITS-1:0] OTHER_BITS = {{(KEY_BITS - 118){1'b1}}, 14'd0, 8'hFF, PAIR_BITS'(0)};
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       valid_stage <= '0;
@@ -63,15 +68,22 @@ module scc_delay_line
     end
   end
 
-  // The hash is computed from the broadcast register's copy of the key, so
-  // stage 2 is left for a later reordering step. Bits 15:14 never reach the header.
+  // The symmetric hash is split over stages 3 and 4. The CRC is affine in the key, so the share of
+  // the ordered pairs is added to the share of the other bits, and the CRC's constant goes into the
+  // second share alone, since two copies would cancel. Bits 15:14 never reach the header.
   always_ff @(posedge clk) begin
     length_stage[3] <= key[DESC_LEN_LSB +: 16];
     tag_stage[3] <= key[DESC_TAG_LSB +: 16];
+    pairs_3 <= source_greater(key[PAIR_BITS-1:0]) ? exchange_pairs(key[PAIR_BITS-1:0]) : key[PAIR_BITS-1:0];
+    for (int j = 0; j < 14; j++) begin
+      partial_3[j] <= ^(key[KEY_BITS-1:0] & OTHER_BITS & HASH_TAPS[j]) ^ HASH_OF_ZERO[j];
+    end
+    length_stage[4] <= length_stage[3];
+    tag_stage[4] <= tag_stage[3];
     for (int j = 0; j < 14; j++) begin
-      hash_stage[3][j] <= ^(key[KEY_BITS-1:0] & HASH_TAPS[j]) ^ HASH_OF_ZERO[j];
+      hash_stage[4][j] <= ^(pairs_3 & HASH_TAPS[j][PAIR_BITS-1:0]) ^ partial_3[j];
     end
-    for (int k = 4; k <= LAST; k++) begin
+    for (int k = 5; k <= LAST; k++) begin
       length_stage[k] <= length_stage[k-1];
       tag_stage[k] <= tag_stage[k-1];
       hash_stage[k] <= hash_stage[k-1];
