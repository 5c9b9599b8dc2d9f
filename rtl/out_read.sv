// Crosspoint reads

module out_read
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic flush,
  input logic read_valid,
  input logic [7:0] read_input,
  input logic read_first,
  input logic read_last,
  input logic read_bad,
  input logic abort_word_valid,
  input logic abort_word_header,
  input logic free_valid,
  input logic [7:0] free_input,
  input logic [4:0] free_words,
  output logic [6:0] xr_addr,
  output logic [7:0] xr_en,
  input logic [511:0] xr_data,
  output logic write_valid,
  output logic [63:0] write_data,
  output logic write_first,
  output logic write_last,
  output logic write_bad
);

  typedef struct packed {
    logic header;
    logic first;
    logic last;
    logic bad;
  } word_tag_t;

  // Read pointers
  logic [6:0] read_pointer [PORTS];
  logic [6:0] read_address;
  logic [6:0] free_address;
  logic free_pending;
  logic [7:0] free_target;
  logic [4:0] free_count;

  always_comb begin
    read_address = '0;
    free_address = '0;
    for (int source = 0; source < PORTS; source++) begin
      read_address = read_address | (read_input[source] ? read_pointer[source] : 7'd0);
      free_address = free_address | (free_target[source] ? read_pointer[source] : 7'd0);
    end
  end

  // Hold a whole free for a cycle before moving its pointer
  // A freed input is never read in the cycle after its free, which the assertion below checks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else begin
      free_pending <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_target <= free_input;
    free_count <= free_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int source = 0; source < PORTS; source++) begin
        read_pointer[source] <= '0;
      end
    end else begin
      for (int source = 0; source < PORTS; source++) begin
        if (read_valid & read_input[source]) begin
          read_pointer[source] <= read_address + 7'd1;
        end else if (free_pending & free_target[source]) begin
          read_pointer[source] <= free_address + 7'(free_count);
        end
      end
    end
  end

  // Read address boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xr_addr <= '0;
      xr_en <= '0;
    end else begin
      xr_addr <= read_address;
      xr_en <= read_valid ? read_input : 8'h00;
    end
  end

  // Tag each word along the pipeline, and drop words in flight on a flush
  word_tag_t address_tag;
  word_tag_t macro_tag;
  word_tag_t data_tag;
  logic address_valid;
  logic macro_valid;
  logic data_valid;
  logic [7:0] macro_input;
  logic [7:0] data_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= (read_valid | abort_word_valid) & !flush;
      macro_valid <= address_valid & !flush;
      data_valid <= macro_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      address_tag <= '{header: 1'b0, first: read_first, last: read_last, bad: read_bad};
    end else begin
      address_tag <= '{header: abort_word_header, first: abort_word_header, last: !abort_word_header, bad: !abort_word_header};
    end
    macro_tag <= address_tag;
    data_tag <= macro_tag;
    macro_input <= xr_en;
    data_input <= macro_input;
  end

  // Read data boundary register, one gated slice per crosspoint
  logic [63:0] slice_word [PORTS];

  for (genvar source = 0; source < PORTS; source++) begin : g_slice
    logic slice_clk;
    logic [63:0] slice_data;

    clock_gate u_slice_gate (
      .clk(clk),
      .enable(macro_valid & macro_input[source]),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= xr_data[64*source +: 64];
    end

    assign slice_word[source] = data_input[source] ? slice_data : 64'd0;
  end

  // Build the abort header from the packet's last header
  logic [2:0] packet_dest;
  logic [7:0] packet_number;
  logic [63:0] abort_header;

  always_comb begin
    abort_header = '0;
    abort_header[HDR_KIND_LSB +: 4] = KIND_HEADER;
    abort_header[HDR_DEST_LSB +: 3] = packet_dest;
    abort_header[HDR_LEN_LSB +: 5] = 5'd2;
    abort_header[HDR_END] = 1'b1;
    abort_header[HDR_PACKET_LSB +: 8] = packet_number;
  end

  // Select the word for the egress FIFO
  always_comb begin
    write_data = data_tag.header ? abort_header : 64'd0;
    for (int source = 0; source < PORTS; source++) begin
      write_data = write_data | slice_word[source];
    end
  end

  assign write_valid = data_valid & !flush;
  assign write_first = data_tag.first;
  assign write_last = data_tag.last;
  assign write_bad = data_tag.bad;

  // Remember the header of the packet being sent
  always_ff @(posedge clk) begin
    if (write_valid & data_tag.first & !data_tag.header) begin
      packet_dest <= write_data[HDR_DEST_LSB +: 3];
      packet_number <= write_data[HDR_PACKET_LSB +: 8];
    end
  end

  // Check the read pipeline
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && free_pending && (read_input & free_target) != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && abort_word_valid));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(read_input));

endmodule
