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
    logic aborted;
    logic start;
    logic last;
    logic [4:0] len;
  } descriptor_t;

  // Side word check bits
  function automatic logic [1:0] side_check(input logic [13:0] body);
    side_check = {^body[13:6], ^body[5:0]};
  endfunction

  // Side word with its check bits
  function automatic logic [15:0] side_word(input logic [1:0] kind, input logic [2:0] output_index, input logic [7:0] count);
    logic [13:0] body;
    body = {1'b1, kind, output_index, count};
    side_word = {body, side_check(body)};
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

  // Index of the set bit of a one-hot port vector
  function automatic logic [2:0] port_index(input logic [PORTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (onehot[port]) begin
        index = index | 3'(port);
      end
    end
    port_index = index;
  endfunction

  // Bits of a data word that reach each CRC bit
  function automatic logic [31:0][63:0] crc32_data_masks();
    logic [31:0] column;
    logic [31:0][63:0] masks;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = crc32_word(32'd0, 64'd1 << bit_index);
      for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
        masks[crc_bit][bit_index] = column[crc_bit];
      end
    end
    crc32_data_masks = masks;
  endfunction

  // Bits of the running CRC that reach each CRC bit after one word
  function automatic logic [31:0][31:0] crc32_state_masks();
    logic [31:0] column;
    logic [31:0][31:0] masks;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = crc32_word(32'd1 << bit_index, 64'd0);
      for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
        masks[crc_bit][bit_index] = column[crc_bit];
      end
    end
    crc32_state_masks = masks;
  endfunction

  localparam logic [31:0][63:0] CRC32_DATA_MASKS = crc32_data_masks();
  localparam logic [31:0][31:0] CRC32_STATE_MASKS = crc32_state_masks();

  // CRC-32 as two flat XOR terms, so that synthesis builds shallow trees
  function automatic logic [31:0] crc32_data_term(input logic [63:0] data);
    logic [31:0] term;
    for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
      term[crc_bit] = ^(data & CRC32_DATA_MASKS[crc_bit]);
    end
    crc32_data_term = term;
  endfunction

  function automatic logic [31:0] crc32_state_term(input logic [31:0] crc);
    logic [31:0] term;
    for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
      term[crc_bit] = ^(crc & CRC32_STATE_MASKS[crc_bit]);
    end
    crc32_state_term = term;
  endfunction

endpackage
