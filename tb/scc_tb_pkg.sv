package scc_tb_pkg;

  localparam int MAX_SLICES = 8;
  localparam int ENTRIES = 256;
  localparam int TEMPLATES = 64;
  localparam int IMAGE_BYTES = 80;
  localparam int LATENCY = 14;

  typedef bit [159:0] key_t;
  typedef bit [174:0] secret_t;
  typedef bit [191:0] descriptor_t;
  typedef bit [239:0] rule_t;
  typedef bit [719:0] template_t;
  typedef bit [767:0] stage_t;
  typedef bit [159:0][15:0] columns_t;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_CMD = 12'h00C;
  localparam bit [11:0] ADDR_OP = 12'h010;
  localparam bit [11:0] ADDR_STAGE = 12'h040;
  localparam bit [11:0] ADDR_HEADERS = 12'h100;
  localparam bit [11:0] ADDR_HITS = 12'h104;
  localparam bit [11:0] ADDR_WORDS = 12'h108;
  localparam bit [11:0] ADDR_CORRECTED = 12'h10C;
  localparam bit [11:0] ADDR_UNCORRECTABLE = 12'h110;
  localparam bit [11:0] ADDR_ERRCAP = 12'h114;
  localparam bit [11:0] ADDR_ENABLES = 12'h118;

  localparam int OP_COMMIT = 1;
  localparam int OP_SNAPSHOT = 2;
  localparam int OP_CLEAR = 3;

  localparam int TARGET_WAY0 = 0;
  localparam int TARGET_WAY1 = 1;
  localparam int TARGET_TEMPLATE = 2;
  localparam int TARGET_MASK = 3;
  localparam int TARGET_SECRET = 4;
  localparam int TARGET_ENABLES = 5;

  localparam int TABLE_WAY0 = 0;

  // descriptor fields
  localparam key_t FIELD_SRC_ADDR = key_t'({32{1'b1}});
  localparam key_t FIELD_DST_ADDR = key_t'({32{1'b1}}) << 32;
  localparam key_t FIELD_SRC_PORT = key_t'({16{1'b1}}) << 64;
  localparam key_t FIELD_DST_PORT = key_t'({16{1'b1}}) << 80;
  localparam key_t FIELD_PROTOCOL = key_t'({8{1'b1}}) << 96;
  localparam key_t FIELD_DSCP = key_t'({6{1'b1}}) << 104;
  localparam key_t FIELD_INGRESS = key_t'({8{1'b1}}) << 110;
  localparam key_t FIELD_VNI = key_t'({24{1'b1}}) << 118;
  localparam key_t FIELD_VLAN = key_t'({12{1'b1}}) << 142;
  localparam key_t FIVE_TUPLE = FIELD_SRC_ADDR | FIELD_DST_ADDR | FIELD_SRC_PORT | FIELD_DST_PORT
                                | FIELD_PROTOCOL;

  function automatic int bubble_cycles(int target);
    if (target == TARGET_TEMPLATE) return 3;
    if (target >= TARGET_WAY0 && target <= TARGET_ENABLES) return 1;
    return 0;
  endfunction

  // staging words that an operation reads
  function automatic int stage_words(int target);
    case (target)
      TARGET_WAY0, TARGET_WAY1: return 8;
      TARGET_TEMPLATE: return 24;
      TARGET_MASK: return 5;
      TARGET_SECRET: return 6;
      TARGET_ENABLES: return 1;
      default: return 0;
    endcase
  endfunction

  // sec-ded (128,120)
  function automatic bit [6:0][119:0] column_masks();
    int bit_index;
    bit_index = 0;
    column_masks = '0;
    for (int value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        for (int b = 0; b < 7; b++) begin
          column_masks[b][bit_index] = value[b];
        end
        bit_index++;
      end
    end
  endfunction

  localparam bit [6:0][119:0] CHECK_MASKS = column_masks();

  function automatic bit [6:0] check_bits(bit [119:0] data);
    for (int b = 0; b < 7; b++) begin
      check_bits[b] = ^(data & CHECK_MASKS[b]);
    end
  endfunction

  function automatic bit [127:0] ecc_encode(bit [119:0] data);
    bit [6:0] check;
    check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // syndrome of a single error at a codeword bit, 0 for the parity bit
  function automatic bit [6:0] bit_column(int position);
    if (position >= 127) return '0;
    if (position >= 120) return 7'(1) << (position - 120);
    for (int b = 0; b < 7; b++) bit_column[b] = CHECK_MASKS[b][position];
  endfunction

  // data bit whose column is the syndrome, -1 for a check or parity bit
  function automatic int syndrome_bit(bit [6:0] syndrome);
    int power;
    if (syndrome < 3 || (syndrome & (syndrome - 1)) == 0) return -1;
    power = 0;
    for (int b = 0; b < 7; b++) begin
      if (syndrome[b]) power = b;
    end
    return int'(syndrome) - 2 - power;
  endfunction

  typedef enum int {
    ECC_OK,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE
  } ecc_status_t;

  function automatic ecc_status_t ecc_decode(bit [127:0] word, output bit [119:0] data);
    bit [6:0] syndrome;
    int position;
    syndrome = check_bits(word[119:0]) ^ word[126:120];
    data = word[119:0];
    if (^word) begin
      position = syndrome_bit(syndrome);
      if (position >= 0) data[position] = ~data[position];
      return ECC_CORRECTED;
    end
    if (syndrome != 0) return ECC_UNCORRECTABLE;
    return ECC_OK;
  endfunction

  // several codewords, worst status
  function automatic ecc_status_t decode_words(bit [767:0] stored, int count, output bit [719:0] data);
    ecc_status_t worst;
    ecc_status_t status;
    bit [119:0] part;
    worst = ECC_OK;
    data = '0;
    for (int c = 0; c < count; c++) begin
      status = ecc_decode(stored[128*c+:128], part);
      data[120*c+:120] = part;
      if (status > worst) worst = status;
    end
    return worst;
  endfunction

  function automatic bit [767:0] encode_words(bit [719:0] data, int count);
    encode_words = '0;
    for (int c = 0; c < count; c++) begin
      encode_words[128*c+:128] = ecc_encode(data[120*c+:120]);
    end
  endfunction

  // replace the check and parity bits of every codeword
  function automatic bit [767:0] reencode(bit [767:0] stored, int count);
    reencode = stored;
    for (int c = 0; c < count; c++) begin
      reencode[128*c+:128] = ecc_encode(stored[128*c+:120]);
    end
  endfunction

  // toeplitz hash
  function automatic columns_t hash_columns(secret_t secret);
    for (int i = 0; i < 160; i++) begin
      hash_columns[i] = secret[174-i-:16];
    end
  endfunction

  function automatic bit [15:0] toeplitz(key_t masked_key, columns_t columns);
    toeplitz = '0;
    for (int i = 0; i < 160; i++) begin
      if (masked_key[159-i]) toeplitz ^= columns[i];
    end
  endfunction

  // a nonzero change of masked key bits that keeps the hash bits in same and
  // changes at least one in differ, found by elimination over GF(2)
  function automatic key_t find_delta(key_t mask, secret_t secret, bit [15:0] same, bit [15:0] differ);
    columns_t columns;
    bit [15:0] basis_value[16];
    key_t basis_change[16];
    bit [15:0] value;
    key_t change;
    int positions[$];
    int top;
    columns = hash_columns(secret);
    for (int p = 0; p < 160; p++) begin
      if (mask[p]) positions.push_back(p);
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      positions.shuffle();
      for (int b = 0; b < 16; b++) begin
        basis_value[b] = '0;
        basis_change[b] = '0;
      end
      foreach (positions[n]) begin
        value = columns[159-positions[n]] & same;
        change = key_t'(1) << positions[n];
        for (int b = 15; b >= 0; b--) begin
          if (value[b] && basis_value[b] != 0) begin
            value ^= basis_value[b];
            change ^= basis_change[b];
          end
        end
        if (value == 0) begin
          if (differ == 0 || (toeplitz(change, columns) & differ) != 0) return change;
        end else begin
          top = 0;
          for (int b = 0; b < 16; b++) begin
            if (value[b]) top = b;
          end
          basis_value[top] = value;
          basis_change[top] = change;
        end
      end
    end
    return '0;
  endfunction

  function automatic bit [15:0] crc16(key_t key);
    bit feedback;
    crc16 = 16'hFFFF;
    for (int i = 159; i >= 0; i--) begin
      feedback = crc16[15] ^ key[i];
      crc16 = {crc16[14:0], 1'b0};
      if (feedback) crc16 ^= 16'h1021;
    end
  endfunction

  // rule entry
  function automatic rule_t make_rule(key_t masked_key, bit [7:0] rank, bit [23:0] spi, bit [7:0] si,
                                      bit [5:0] template_index);
    return {33'b0, template_index, si, spi, 1'b1, rank, masked_key};
  endfunction

  function automatic key_t rule_key(rule_t rule);
    return rule[159:0];
  endfunction

  function automatic bit [7:0] rule_rank(rule_t rule);
    return rule[167:160];
  endfunction

  function automatic bit rule_valid(rule_t rule);
    return rule[168];
  endfunction

  function automatic bit [23:0] rule_spi(rule_t rule);
    return rule[192:169];
  endfunction

  function automatic bit [7:0] rule_si(rule_t rule);
    return rule[200:193];
  endfunction

  function automatic bit [5:0] rule_template(rule_t rule);
    return rule[206:201];
  endfunction

  function automatic stage_t rule_stage(rule_t rule);
    return stage_t'(encode_words(720'(rule), 2));
  endfunction

  function automatic stage_t template_stage(template_t image);
    return encode_words(image, 6);
  endfunction

  // header image byte access, byte 0 in the top bits
  function automatic bit [7:0] image_byte(bit [639:0] image, int index);
    return image[639-8*index-:8];
  endfunction

  function automatic bit [639:0] put_bytes(bit [639:0] image, int index, int count, bit [31:0] value);
    for (int b = 0; b < count; b++) begin
      image[639-8*(index+b)-:8] = value[8*(count-1-b)+:8];
    end
    return image;
  endfunction

  // outer header template: ethernet, optional 802.1q, ipv4, udp, vxlan-gpe, nsh md type 1
  function automatic template_t make_template(bit vlan);
    bit [639:0] image;
    int o;
    int length;
    image = '0;
    o = vlan ? 18 : 14;
    length = o + 60;
    image = put_bytes(image, 0, 4, $urandom());
    image = put_bytes(image, 4, 4, $urandom());
    image = put_bytes(image, 8, 4, $urandom());
    if (vlan) begin
      image = put_bytes(image, 12, 2, 16'h8100);
      image = put_bytes(image, 14, 2, $urandom_range(1, 4094));
    end
    image = put_bytes(image, o - 2, 2, 16'h0800);
    image = put_bytes(image, o, 4, {8'h45, 8'($urandom_range(0, 63) << 2), 16'($urandom())});
    image = put_bytes(image, o + 4, 4, {16'($urandom()), 16'h4000});
    image = put_bytes(image, o + 8, 4, {8'($urandom_range(1, 255)), 8'd17, 16'($urandom())});
    image = put_bytes(image, o + 12, 4, $urandom());
    image = put_bytes(image, o + 16, 4, $urandom());
    image = put_bytes(image, o + 20, 4, {16'($urandom()), 16'd4790});
    image = put_bytes(image, o + 24, 4, $urandom());
    image = put_bytes(image, o + 28, 4, 32'h0C000004);
    image = put_bytes(image, o + 32, 4, {24'($urandom()), 8'h00});
    image = put_bytes(image, o + 36, 4, 32'h0FC60103);
    image = put_bytes(image, o + 40, 4, $urandom());
    for (int b = o + 44; b < length; b += 4) begin
      image = put_bytes(image, b, 4, $urandom());
    end
    return {72'b0, vlan, 7'(length), image};
  endfunction

  function automatic bit [6:0] template_length(template_t image);
    return image[646:640];
  endfunction

  function automatic bit [15:0] ipv4_checksum(bit [639:0] image, int offset);
    bit [31:0] sum;
    sum = 0;
    for (int w = 0; w < 10; w++) begin
      sum += {image_byte(image, offset + 2 * w), image_byte(image, offset + 2 * w + 1)};
    end
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic bit [639:0] build_header(template_t image, bit [23:0] spi, bit [7:0] si,
                                              bit [15:0] packet_length, bit [15:0] flow_hash);
    bit [639:0] header;
    bit [15:0] length;
    int o;
    header = image[639:0];
    length = 16'(image[646:640]);
    o = image[647] ? 18 : 14;
    header = put_bytes(header, o + 2, 2, 32'(16'(length - 16'(o) + packet_length)));
    header = put_bytes(header, o + 10, 2, 0);
    header = put_bytes(header, o + 20, 2, 32'(16'hC000 | (flow_hash & 16'h3FFF)));
    header = put_bytes(header, o + 24, 2, 32'(16'(length - 16'(o) - 16'd20 + packet_length)));
    header = put_bytes(header, o + 40, 3, 32'(spi));
    header = put_bytes(header, o + 43, 1, 32'(si));
    header = put_bytes(header, o + 10, 2, 32'(ipv4_checksum(header, o)));
    return header;
  endfunction

  function automatic bit [31:0] errcap_value(int slice, int table_id, int entry);
    return {1'b1, 17'b0, 2'(table_id), 1'b0, 3'(slice), 8'(entry)};
  endfunction

endpackage
