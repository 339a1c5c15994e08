module scc_control
  import scc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   apb_reset_n,
  input  logic                   test_enable,

  // operation from the apb domain, held while the request is open
  input  logic                   request,
  input  logic [1:0]             op,
  input  logic [2:0]             slice,
  input  logic [2:0]             target,
  input  logic [7:0]             addr,
  input  logic                   raw,
  input  logic [STAGE_BITS-1:0]  stage,
  output logic                   acknowledge,

  output logic                   hold_ready,
  output logic                   word_valid,
  output logic [SLICES-1:0]      word_select,
  output logic [2:0]             word_target,
  output logic [7:0]             word_addr,
  output logic [WORD_BITS-1:0]   word_data,
  output logic [SLICES-1:0]      enables,
  output logic                   snapshot,
  output logic                   clear_capture
);

  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_SNAPSHOT = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // The last word leaves the word register at edge w, and a slice writes
  // template macros at edge w+6. The acknowledge rises at edge w+7.
  localparam logic [2:0] DRAIN_COUNT = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ISSUE,
    DRAIN,
    DONE
  } state_t;

  state_t state;
  logic request_sync;
  logic request_seen;
  logic start;
  logic [1:0] op_latched;
  logic [2:0] slice_latched;
  logic [2:0] target_latched;
  logic [7:0] addr_latched;
  logic raw_latched;
  logic [1:0] word_index;
  logic [2:0] drain_count;
  logic last_word;
  logic protect;
  logic [WORD_BITS-1:0] staged_word;
  logic [SLICES-1:0] slice_decode;
  logic word_clk;

  scc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // handshake and word sequence
  // A request still open when a reset ends is not taken again, because
  // request_seen leaves reset high and only a rising request starts an operation.
  always_ff @(posedge clk) begin
    if (!reset_n || !apb_reset_n) begin
      state <= IDLE;
      request_seen <= 1'b1;
      acknowledge <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      request_seen <= request_sync;
      word_valid <= state == ISSUE;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (op_latched == OP_COMMIT) begin
            state <= ISSUE;
          end else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        ISSUE: begin
          if (last_word) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 3'd0) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign start = state == IDLE && request_sync && !request_seen;

  always_ff @(posedge clk) begin
    if (start) begin
      op_latched <= op;
      slice_latched <= slice;
      target_latched <= target;
      addr_latched <= addr;
      raw_latched <= raw;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      word_index <= 2'd0;
    end else if (state == ISSUE) begin
      word_index <= word_index + 2'd1;
    end
    if (state == ISSUE) begin
      drain_count <= DRAIN_COUNT;
    end else if (state == DRAIN) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  assign last_word = target_latched != TARGET_TEMPLATE || word_index == 2'd2;
  assign snapshot = state == PREPARE && op_latched == OP_SNAPSHOT;
  assign clear_capture = state == PREPARE && op_latched == OP_CLEAR;

  // key_ready is low one cycle ahead of each word register load
  assign hold_ready = (state == PREPARE && op_latched == OP_COMMIT) || (state == ISSUE && !last_word);

  // word register
  always_comb begin
    staged_word = stage[WORD_BITS-1:0];
    for (int k = 1; k < STAGE_BITS / WORD_BITS; k++) begin
      if (word_index == 2'(k)) begin
        staged_word = stage[k * WORD_BITS +: WORD_BITS];
      end
    end
  end
  assign protect = !raw_latched && target_latched <= TARGET_TEMPLATE;

  always_comb begin
    slice_decode = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_decode[s] = target_latched <= TARGET_SECRET && slice_latched == 3'(s);
    end
  end

  scc_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (state == ISSUE),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_select <= slice_decode;
    word_target <= target_latched;
    word_addr <= target_latched == TARGET_TEMPLATE ? {word_index, addr_latched[5:0]} : addr_latched;
    if (protect) begin
      word_data <= {ecc_encode(staged_word[247:128]), ecc_encode(staged_word[119:0])};
    end else begin
      word_data <= staged_word;
    end
  end

  // slice enables, changed in the slot of their word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enables <= '0;
    end else if (word_valid && word_target == TARGET_ENABLE) begin
      enables <= word_data[SLICES-1:0];
    end
  end

endmodule
