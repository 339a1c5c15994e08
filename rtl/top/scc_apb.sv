module scc_apb
  import scc_pkg::*;
(
  input  logic                   apb_pclk,
  input  logic                   reset_n,
  input  logic                   core_reset_n,
  input  logic                   test_enable,

  input  logic                   apb_psel,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // operation to the core domain
  output logic                   request,
  input  logic                   acknowledge,
  output logic [1:0]             op,
  output logic [2:0]             cmd_slice,
  output logic [2:0]             cmd_target,
  output logic [7:0]             cmd_addr,
  output logic                   raw,
  output logic [STAGE_BITS-1:0]  stage,

  // snapshot copies, stable outside a snapshot
  input  logic [31:0]            headers,
  input  logic [31:0]            hits,
  input  logic [31:0]            words,
  input  logic [31:0]            corrected,
  input  logic [31:0]            uncorrectable,
  input  logic [31:0]            errcap,
  input  logic [SLICES-1:0]      enables
);

  localparam int STAGE_WORDS = STAGE_BITS / 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h00C;
  localparam logic [11:0] ADDR_OP = 12'h010;
  localparam logic [11:0] ADDR_STAGE = 12'h040;
  localparam logic [11:0] ADDR_HEADERS = 12'h100;
  localparam logic [11:0] ADDR_HITS = 12'h104;
  localparam logic [11:0] ADDR_WORDS = 12'h108;
  localparam logic [11:0] ADDR_CORRECTED = 12'h10C;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h110;
  localparam logic [11:0] ADDR_ERRCAP = 12'h114;
  localparam logic [11:0] ADDR_ENABLES = 12'h118;

  localparam logic [31:0] ID_VALUE = {16'h5CC0, 8'd1, 8'(SLICES)};

  logic acknowledge_sync;
  logic waiting;
  logic start;
  logic stage_access;
  logic [4:0] stage_index;
  logic mapped;
  logic read_only;
  logic op_access;
  logic [1:0] op_value;
  logic op_refused;
  logic error;
  logic [31:0] read_data;
  logic [STAGE_WORDS-1:0] stage_load;
  logic command_written;
  logic copy_read;

  scc_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // an access is taken in its first cycle, or once the domain leaves reset
  assign start = reset_n && apb_psel && !apb_pready && !waiting;

  // address decode
  assign stage_access = apb_paddr >= ADDR_STAGE && apb_paddr < ADDR_STAGE + 12'(4 * STAGE_WORDS) && apb_paddr[1:0] == 2'b00;
  assign stage_index = 5'((apb_paddr - ADDR_STAGE) >> 2);

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b1;
    read_data = '0;
    copy_read = 1'b0;
    case (apb_paddr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: begin
        read_data = {31'd0, raw};
        read_only = 1'b0;
      end
      ADDR_STATUS: read_data = {30'd0, request || acknowledge_sync, !core_reset_n};
      ADDR_CMD: begin
        read_data = {16'd0, cmd_addr, 1'b0, cmd_target, 1'b0, cmd_slice};
        read_only = 1'b0;
      end
      ADDR_OP: read_only = 1'b0;
      ADDR_HEADERS: begin
        read_data = headers;
        copy_read = 1'b1;
      end
      ADDR_HITS: begin
        read_data = hits;
        copy_read = 1'b1;
      end
      ADDR_WORDS: begin
        read_data = words;
        copy_read = 1'b1;
      end
      ADDR_CORRECTED: begin
        read_data = corrected;
        copy_read = 1'b1;
      end
      ADDR_UNCORRECTABLE: begin
        read_data = uncorrectable;
        copy_read = 1'b1;
      end
      ADDR_ERRCAP: begin
        read_data = errcap;
        copy_read = 1'b1;
      end
      ADDR_ENABLES: begin
        read_data = 32'(enables);
        copy_read = 1'b1;
      end
      default: begin
        mapped = stage_access;
        read_only = 1'b0;
        for (int j = 0; j < STAGE_WORDS; j++) begin
          if (stage_access && stage_index == 5'(j)) begin
            read_data = stage[32 * j +: 32];
          end
        end
      end
    endcase
  end

  // operations 1 to 3 wait for the core, the rest fail at once
  assign op_access = apb_pwrite && apb_paddr == ADDR_OP;
  assign op_value = apb_pwdata[1:0];
  assign op_refused = op_value == 2'd0 || !core_reset_n || (op_value == 2'd1 && (cmd_target >= 3'd6 || !command_written));
  assign error = !mapped || (apb_pwrite && read_only) || (op_access && op_refused);

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (waiting) begin
      if (!core_reset_n) begin
        request <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
      end else if (!acknowledge_sync) begin
        request <= 1'b1;
      end
    end else if (start) begin
      if (op_access && !error) begin
        waiting <= 1'b1;
      end else begin
        apb_pready <= 1'b1;
        apb_pslverr <= error;
      end
    end
  end

  // The core clears the copies as its reset ends, while this domain still holds its synchronized
  // core reset, so they read as zero for that time and a read never samples them as they change.
  always_ff @(posedge apb_pclk) begin
    if (start && !apb_pwrite) begin
      apb_prdata <= copy_read && !core_reset_n ? 32'd0 : read_data;
    end
    if (start && op_access && !error) begin
      op <= op_value;
    end
  end

  // A commit is refused until CMD has been written after an APB reset, which clears it, so that
  // a commit repeated after the reset cannot write entry 0 of slice 0.
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      command_written <= 1'b0;
    end else if (start && apb_pwrite && !error && apb_paddr == ADDR_CMD) begin
      command_written <= 1'b1;
    end
  end

  // control registers
  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      raw <= 1'b0;
      cmd_slice <= '0;
      cmd_target <= '0;
      cmd_addr <= '0;
    end else if (start && apb_pwrite && !error) begin
      if (apb_paddr == ADDR_CTRL && apb_pstrb[0]) begin
        raw <= apb_pwdata[0];
      end
      if (apb_paddr == ADDR_CMD && apb_pstrb[0]) begin
        cmd_slice <= apb_pwdata[2:0];
        cmd_target <= apb_pwdata[6:4];
      end
      if (apb_paddr == ADDR_CMD && apb_pstrb[1]) begin
        cmd_addr <= apb_pwdata[15:8];
      end
    end
  end

  // staging register, one clock gate a word, kept through every reset
  for (genvar j = 0; j < STAGE_WORDS; j++) begin : g_stage
    logic stage_clk;

    assign stage_load[j] = start && apb_pwrite && stage_access && stage_index == 5'(j);

    scc_clock_gate u_gate (
      .clk        (apb_pclk),
      .enable     (stage_load[j]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    logic [31:0] stage_word;

    always_ff @(posedge stage_clk) begin
      for (int b = 0; b < 4; b++) begin
        if (apb_pstrb[b]) begin
          stage_word[8 * b +: 8] <= apb_pwdata[8 * b +: 8];
        end
      end
    end

    assign stage[32 * j +: 32] = stage_word;
  end

endmodule
