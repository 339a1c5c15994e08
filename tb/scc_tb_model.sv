package scc_tb_model;

  import scc_tb_pkg::*;

  typedef struct {
    bit hit;
    bit [6:0] length;
    bit [639:0] data;
    bit [15:0] tag;
    int winner;
    int corrected;
    int uncorrectable;
    bit [31:0] capture;
    bit capture_ambiguous;
    bit unknown;
  } result_t;

  class scc_model;

    int slices;

    // stored contents, as written, and their decoded form
    bit [255:0] rule_word[MAX_SLICES][2][ENTRIES];
    rule_t rule_data[MAX_SLICES][2][ENTRIES];
    ecc_status_t rule_status[MAX_SLICES][2][ENTRIES];
    bit rule_known[MAX_SLICES][2][ENTRIES];
    stage_t template_word[MAX_SLICES][TEMPLATES];
    template_t template_data[MAX_SLICES][TEMPLATES];
    ecc_status_t template_status[MAX_SLICES][TEMPLATES];
    bit template_known[MAX_SLICES][TEMPLATES];

    key_t mask[MAX_SLICES];
    secret_t secret[MAX_SLICES];
    columns_t columns[MAX_SLICES];
    bit [MAX_SLICES-1:0] enables;

    // counters in the core domain
    bit [31:0] headers;
    bit [31:0] hits;
    bit [31:0] words;
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    bit [31:0] capture;
    bit capture_ambiguous;

    function new(int slice_count);
      slices = slice_count;
      for (int s = 0; s < MAX_SLICES; s++) begin
        for (int w = 0; w < 2; w++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            rule_known[s][w][e] = 0;
          end
        end
        for (int t = 0; t < TEMPLATES; t++) begin
          template_known[s][t] = 0;
        end
      end
      reset_core();
    endfunction

    function void reset_core();
      for (int s = 0; s < MAX_SLICES; s++) begin
        mask[s] = '0;
        secret[s] = '0;
        columns[s] = '0;
      end
      enables = '0;
      headers = 0;
      hits = 0;
      words = 0;
      corrected = 0;
      uncorrectable = 0;
      capture = 0;
      capture_ambiguous = 0;
    endfunction

    function void store_rule(int s, int way, int entry, bit [255:0] word);
      bit [719:0] data;
      rule_word[s][way][entry] = word;
      rule_status[s][way][entry] = decode_words(768'(word), 2, data);
      rule_data[s][way][entry] = data[239:0];
      rule_known[s][way][entry] = 1;
    endfunction

    function void store_template(int s, int index, stage_t word);
      template_word[s][index] = word;
      template_status[s][index] = decode_words(word, 6, template_data[s][index]);
      template_known[s][index] = 1;
    endfunction

    function void set_secret(int s, secret_t value);
      secret[s] = value;
      columns[s] = hash_columns(value);
    endfunction

    // a table operation as the core applies it
    function void apply(int target, int s, int addr, stage_t stage, bit raw);
      case (target)
        TARGET_WAY0, TARGET_WAY1: begin
          store_rule(s, target, addr & 8'hFF, raw ? stage[255:0] : reencode(stage, 2) & 768'({256{1'b1}}));
        end
        TARGET_TEMPLATE: store_template(s, addr & 6'h3F, raw ? stage : reencode(stage, 6));
        TARGET_MASK: mask[s] = stage[159:0];
        TARGET_SECRET: set_secret(s, stage[174:0]);
        TARGET_ENABLES: begin
          enables = '0;
          for (int n = 0; n < slices; n++) enables[n] = stage[n];
          return;
        end
        default: return;
      endcase
      words += bubble_cycles(target);
    endfunction

    function void buckets(int s, key_t masked_key, output int first, output int second);
      bit [15:0] hash;
      hash = toeplitz(masked_key, columns[s]);
      first = hash[15:8];
      second = hash[7:0];
    endfunction

    // buckets under a mask and secret that the slice does not hold yet
    function void buckets_for(key_t masked_key, secret_t value, output int first, output int second);
      bit [15:0] hash;
      hash = toeplitz(masked_key, hash_columns(value));
      first = hash[15:8];
      second = hash[7:0];
    endfunction

    function bit rule_free(int s, int way, int entry);
      return rule_known[s][way][entry] && rule_status[s][way][entry] != ECC_UNCORRECTABLE
             && !rule_valid(rule_data[s][way][entry]);
    endfunction

    // one slice: candidate rule, its template and the event of the lookup
    function void slice_lookup(int s, key_t key, output bit hit, output rule_t rule, output template_t image,
                               output int event_kind, output int event_table, output int event_entry,
                               output bit unknown);
      key_t masked_key;
      int index[3];
      ecc_status_t status[3];
      bit way_hit[2];
      int pick;
      int reads;
      masked_key = key & mask[s];
      buckets(s, masked_key, index[0], index[1]);
      unknown = 0;
      for (int w = 0; w < 2; w++) begin
        if (!rule_known[s][w][index[w]]) unknown = 1;
        status[w] = rule_status[s][w][index[w]];
        way_hit[w] = status[w] != ECC_UNCORRECTABLE && rule_valid(rule_data[s][w][index[w]])
                     && rule_key(rule_data[s][w][index[w]]) == masked_key;
      end

      pick = 0;
      if (way_hit[0] && way_hit[1]) begin
        if (rule_rank(rule_data[s][1][index[1]]) > rule_rank(rule_data[s][0][index[0]])) pick = 1;
      end else if (way_hit[1]) begin
        pick = 1;
      end
      hit = way_hit[0] || way_hit[1];
      rule = rule_data[s][pick][index[pick]];
      image = '0;
      reads = 2;
      if (hit) begin
        index[2] = rule_template(rule);
        if (!template_known[s][index[2]]) unknown = 1;
        status[2] = template_status[s][index[2]];
        image = template_data[s][index[2]];
        reads = 3;
        if (status[2] == ECC_UNCORRECTABLE) hit = 0;
      end

      event_kind = ECC_OK;
      event_table = 0;
      event_entry = 0;
      for (int r = 0; r < reads; r++) begin
        if (status[r] == ECC_UNCORRECTABLE) begin
          event_kind = ECC_UNCORRECTABLE;
          event_table = r;
          event_entry = index[r];
          break;
        end
      end
      if (event_kind == ECC_OK) begin
        for (int r = 0; r < reads; r++) begin
          if (status[r] == ECC_CORRECTED) begin
            event_kind = ECC_CORRECTED;
            event_table = r;
            event_entry = index[r];
            break;
          end
        end
      end
    endfunction

    // expected header beat and events, with no change to the counters
    function result_t predict(descriptor_t descriptor);
      result_t result;
      key_t key;
      bit hit;
      rule_t rule;
      template_t image;
      int kind;
      int table_id;
      int entry;
      bit unknown;
      rule_t best_rule;
      template_t best_image;
      key = descriptor[159:0];
      result.hit = 0;
      result.length = 0;
      result.data = '0;
      result.tag = descriptor[191:176];
      result.winner = -1;
      result.corrected = 0;
      result.uncorrectable = 0;
      result.capture = 0;
      result.capture_ambiguous = 0;
      result.unknown = 0;
      best_rule = '0;
      best_image = '0;
      for (int s = 0; s < slices; s++) begin
        slice_lookup(s, key, hit, rule, image, kind, table_id, entry, unknown);
        result.unknown |= unknown;
        if (kind == ECC_CORRECTED) result.corrected++;
        if (kind == ECC_UNCORRECTABLE) begin
          result.uncorrectable++;
          if (result.capture[31]) result.capture_ambiguous = 1;
          else result.capture = errcap_value(s, table_id, entry);
        end
        if (hit && enables[s] && (!result.hit || rule_rank(rule) > rule_rank(best_rule))) begin
          result.hit = 1;
          result.winner = s;
          best_rule = rule;
          best_image = image;
        end
      end
      if (result.hit) begin
        result.length = template_length(best_image);
        result.data = build_header(best_image, rule_spi(best_rule), rule_si(best_rule), descriptor[175:160],
                                   crc16(key));
      end
      return result;
    endfunction

    function void count(result_t result);
      headers += 1;
      if (result.hit && result.length != 0) hits += 1;
      corrected += result.corrected;
      uncorrectable += result.uncorrectable;
      if (!capture[31] && result.capture[31]) begin
        capture = result.capture;
        capture_ambiguous = result.capture_ambiguous;
      end
    endfunction

    function result_t lookup(descriptor_t descriptor);
      result_t result;
      result = predict(descriptor);
      count(result);
      return result;
    endfunction

    function void clear_capture();
      capture = 0;
      capture_ambiguous = 0;
    endfunction

  endclass

endpackage
