// Link and queue constants
package xbar_pkg;

  // Plane size
  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam int WORDS = 128;
  localparam int MAX_LEN = 31;
  localparam int DESCRIPTORS = 12;

  // Control beat kinds in d[63:60]
  localparam logic [3:0] KIND_IDLE = 4'h1;
  localparam logic [3:0] KIND_HEADER = 4'h2;
  localparam logic [3:0] KIND_INIT = 4'h3;
  localparam logic [3:0] KIND_INIT_ACK = 4'h4;

  // Side word types, plane to line card
  localparam logic [1:0] SIDE_WORD_CREDIT = 2'd0;
  localparam logic [1:0] SIDE_DESC_CREDIT = 2'd1;
  localparam logic [1:0] SIDE_SYNC = 2'd2;

  // Side word types, line card to plane
  localparam logic [1:0] SIDE_WORDS_SENT = 2'd0;
  localparam logic [1:0] SIDE_SEGMENTS_SENT = 2'd1;

  // Header fields
  localparam int HDR_KIND_LSB = 60;
  localparam int HDR_DEST_LSB = 57;
  localparam int HDR_LEN_LSB = 52;
  localparam int HDR_START = 51;
  localparam int HDR_END = 50;
  localparam int HDR_PACKET_LSB = 42;
  localparam int HDR_WORDS_SENT_LSB = 34;
  localparam int HDR_SEGMENTS_SENT_LSB = 26;

  // Segment descriptor, as carried by commit notices
  typedef struct packed {
    logic abort;
    logic start;
    logic last;
    logic [4:0] len;
  } descriptor_t;

  // Side word check bits
  function automatic logic [1:0] side_check(input logic [15:0] word);
    side_check = {^word[15:8], ^word[7:2]};
  endfunction

  // Side word with its check bits
  function automatic logic [15:0] side_word(input logic [1:0] kind, input logic [2:0] output_index, input logic [7:0] count);
    logic [15:0] word;
    word = {1'b1, kind, output_index, count, 2'b00};
    side_word = {word[15:2], side_check(word)};
  endfunction

  // CRC-32 of one 64-bit word, bytes least significant first, reflected
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[0] ^ data[bit_index]) begin
        value = (value >> 1) ^ 32'hEDB88320;
      end else begin
        value = value >> 1;
      end
    end
    crc32_word = value;
  endfunction

endpackage
