module scc_builder
  import scc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 valid,
  input  logic                 hit,
  input  logic [23:0]          spi,
  input  logic [7:0]           si,
  input  logic [HDR_BITS-1:0]  image,
  input  logic [6:0]           length,
  input  logic                 vlan,
  input  logic [15:0]          packet_length,
  input  logic [15:0]          tag,
  input  logic [13:0]          flow_hash,
  output logic                 hdr_valid,
  output logic [HDR_BITS-1:0]  hdr_data,
  output logic [6:0]           hdr_len,
  output logic [15:0]          hdr_tag,
  output logic                 hdr_valid_next,
  output logic [6:0]           hdr_len_next
);

  localparam int PLAIN_OFFSET = 14;
  localparam int VLAN_OFFSET = 18;

  // byte k of an image is image[639-8k -: 8]
  function automatic int msb(input int byte_index);
    return HDR_BITS - 1 - 8 * byte_index;
  endfunction

  function automatic logic [HDR_BITS-1:0] overlay(
    input logic [HDR_BITS-1:0] base,
    input int                  offset,
    input logic [15:0]         total_length,
    input logic [15:0]         source_port,
    input logic [15:0]         udp_length,
    input logic [23:0]         path_id,
    input logic [7:0]          path_index
  );
    logic [HDR_BITS-1:0] result;
    result = base;
    result[msb(offset + 2) -: 16] = total_length;
    result[msb(offset + 20) -: 16] = source_port;
    result[msb(offset + 24) -: 16] = udp_length;
    result[msb(offset + 40) -: 24] = path_id;
    result[msb(offset + 43) -: 8] = path_index;
    return result;
  endfunction

  function automatic logic [15:0] header_word(input logic [159:0] header, input int index);
    return header[159 - 16 * index -: 16];
  endfunction

  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [15:0] source_port;
  logic [159:0] ip_header;
  logic [16:0] pair_sum [4];
  logic [18:0] word_sum;
  logic [HDR_BITS-1:0] built;

  logic valid_13;
  logic hit_13;
  logic vlan_13;
  logic [HDR_BITS-1:0] image_13;
  logic [6:0] length_13;
  logic [15:0] tag_13;
  logic [15:0] total_length_13;
  logic [18:0] word_sum_13;

  logic [19:0] sum;
  logic [16:0] fold;
  logic [15:0] folded;
  logic [15:0] checksum;
  logic [HDR_BITS-1:0] finished;

  logic build_clk;
  logic output_clk;

  // lengths and source port
  assign total_length = packet_length + (vlan ? 16'(length) - 16'(VLAN_OFFSET) : 16'(length) - 16'(PLAIN_OFFSET));
  assign udp_length = packet_length + (vlan ? 16'(length) - 16'(VLAN_OFFSET + 20) : 16'(length) - 16'(PLAIN_OFFSET + 20));
  assign source_port = {2'b11, flow_hash};
  assign built = vlan ? overlay(image, VLAN_OFFSET, total_length, source_port, udp_length, spi, si)
                      : overlay(image, PLAIN_OFFSET, total_length, source_port, udp_length, spi, si);

  // checksum partial sum, template words only
  // The total length joins in the next stage, and the checksum word is left out.
  assign ip_header = vlan ? image[msb(VLAN_OFFSET) -: 160] : image[msb(PLAIN_OFFSET) -: 160];

  assign pair_sum[0] = 17'(header_word(ip_header, 0)) + 17'(header_word(ip_header, 2));
  assign pair_sum[1] = 17'(header_word(ip_header, 3)) + 17'(header_word(ip_header, 4));
  assign pair_sum[2] = 17'(header_word(ip_header, 6)) + 17'(header_word(ip_header, 7));
  assign pair_sum[3] = 17'(header_word(ip_header, 8)) + 17'(header_word(ip_header, 9));
  assign word_sum = 19'(18'(pair_sum[0]) + 18'(pair_sum[1])) + 19'(18'(pair_sum[2]) + 18'(pair_sum[3]));

  scc_clock_gate u_build_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(test_enable),
    .gated_clk  (build_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_13 <= 1'b0;
    end else begin
      valid_13 <= valid;
    end
  end

  // a miss leaves a zero image and length
  always_ff @(posedge build_clk) begin
    hit_13 <= hit;
    vlan_13 <= vlan;
    image_13 <= hit ? built : '0;
    length_13 <= hit ? length : 7'd0;
    tag_13 <= tag;
    total_length_13 <= total_length;
    word_sum_13 <= word_sum;
  end

  // checksum fold
  assign sum = 20'(word_sum_13) + 20'(total_length_13);
  assign fold = 17'(sum[15:0]) + 17'(sum[19:16]);
  assign folded = fold[15:0] + 16'(fold[16]);
  assign checksum = ~folded;

  always_comb begin
    finished = image_13;
    if (hit_13 && vlan_13) begin
      finished[msb(VLAN_OFFSET + 10) -: 16] = checksum;
    end else if (hit_13) begin
      finished[msb(PLAIN_OFFSET + 10) -: 16] = checksum;
    end
  end

  scc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid_13),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  assign hdr_valid_next = valid_13;
  assign hdr_len_next = length_13;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= valid_13;
    end
  end

  always_ff @(posedge output_clk) begin
    hdr_data <= finished;
    hdr_len <= length_13;
    hdr_tag <= tag_13;
  end

endmodule
