// Egress FIFO

module egress_fifo #(
  parameter int ENTRIES = 16
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic flush,
  input logic reserve,
  output logic space,
  input logic write_valid,
  input logic [63:0] write_data,
  input logic write_first,
  input logic write_last,
  input logic write_bad,
  output logic eg_valid,
  output logic [63:0] eg_data,
  output logic eg_first,
  output logic eg_last,
  output logic eg_bad,
  input logic eg_pop
);

  // The head word is registered for the transmitter, so the slots hold one entry fewer.
  localparam int SLOTS = ENTRIES - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int RESERVED_BITS = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic first;
    logic last;
    logic bad;
    logic [63:0] data;
  } egress_word_t;

  egress_word_t incoming;
  egress_word_t head;
  egress_word_t slot_read;
  egress_word_t [SLOTS-1:0] read_term;
  logic head_valid;
  logic [POINTER_BITS-1:0] read_slot;
  logic [POINTER_BITS-1:0] write_slot;
  logic [COUNT_BITS-1:0] stored;
  logic [RESERVED_BITS-1:0] reserved;
  logic [RESERVED_BITS-1:0] reserved_next;
  logic pop;
  logic take;
  logic load;
  logic bypass;
  logic store;

  assign incoming = '{first: write_first, last: write_last, bad: write_bad, data: write_data};

  // Refill the head from the slots, or straight from the write when they are empty
  assign pop = eg_pop & head_valid;
  assign take = !head_valid | pop;
  assign load = take & (stored != '0);
  assign bypass = take & (stored == '0) & write_valid;
  assign store = write_valid & !bypass;

  // Write slots through their own clock gates
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_slot
    logic slot_clk;
    egress_word_t value;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(store & (write_slot == POINTER_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= incoming;
    end

    assign read_term[entry] = (read_slot == POINTER_BITS'(entry)) ? value : '0;
  end

  always_comb begin
    slot_read = '0;
    for (int entry = 0; entry < SLOTS; entry++) begin
      slot_read = slot_read | read_term[entry];
    end
  end

  // Load the head word
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(load | bypass),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= load ? slot_read : incoming;
  end

  // Move pointers and counts, and empty everything on a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_slot <= '0;
      write_slot <= '0;
      stored <= '0;
    end else if (flush) begin
      head_valid <= 1'b0;
      read_slot <= '0;
      write_slot <= '0;
      stored <= '0;
    end else begin
      head_valid <= load | bypass | (head_valid & !pop);
      if (load) begin
        read_slot <= (read_slot == POINTER_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
      if (store) begin
        write_slot <= (write_slot == POINTER_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(load);
    end
  end

  // Count entries promised to reads in flight
  // Both neighbours of the count and both limits are formed ahead, so the late reserve and pop only select.
  logic [RESERVED_BITS-1:0] reserved_up;
  logic [RESERVED_BITS-1:0] reserved_down;
  logic below_limit;
  logic below_limit_less_one;

  assign reserved_up = reserved + 1'b1;
  assign reserved_down = reserved - 1'b1;
  assign below_limit = reserved < RESERVED_BITS'(ENTRIES);
  assign below_limit_less_one = reserved < RESERVED_BITS'(ENTRIES - 1);

  always_comb begin
    case ({reserve, pop})
      2'b10: reserved_next = reserved_up;
      2'b01: reserved_next = reserved_down;
      default: reserved_next = reserved;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      space <= 1'b1;
    end else if (flush) begin
      reserved <= '0;
      space <= 1'b1;
    end else begin
      reserved <= reserved_next;
      case ({reserve, pop})
        2'b10: space <= below_limit_less_one;
        2'b01: space <= 1'b1;
        default: space <= below_limit;
      endcase
    end
  end

  assign eg_valid = head_valid;
  assign eg_data = head.data;
  assign eg_first = head.first;
  assign eg_last = head.last;
  assign eg_bad = head.bad;

  // Check the depth and that no write finds the FIFO full
  assert property (@(posedge clk) ENTRIES >= 8 && ENTRIES <= 24);
  assert property (@(posedge clk) disable iff (!rst_n) !(store && stored == COUNT_BITS'(SLOTS) && !load));
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= RESERVED_BITS'(ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve && !space));

endmodule
