// Receive lane capture and lane FIFO
module rx_lane
  import xbar_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic clk,
  input logic rst_n,
  input logic core_rst_n,
  input logic scan_en,
  input logic rx_clk,
  input logic [15:0] rx_data,
  input logic rx_ctl,
  input logic pop,
  input logic flush,
  input logic epoch,
  output logic head_valid,
  output logic [15:0] head_data,
  output logic head_ctl,
  output logic head_init_ack,
  output logic half_full,
  output logic stopped
);

  localparam int ENTRIES = 16;

  // Lane clock domain
  logic lane_rst_n;
  logic [15:0] capture_data;
  logic capture_ctl;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic [ENTRIES-1:0] entry_clk;
  logic [16:0] entry [ENTRIES];

  // Core clock domain
  logic lane_ready;
  logic [3:0] write_gray_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [3:0] write_sync_binary;
  logic [16:0] read_word;
  logic fifo_valid;
  logic load;
  logic head_ack_even;
  logic head_ack_odd;
  logic [3:0] write_gray_last;
  logic write_moved;
  logic write_moved_last;

  // Reset the write side from the core reset on the lane clock
  reset_sync u_lane_reset (
    .clk(rx_clk),
    .rst_n_in(core_rst_n),
    .rst_n(lane_rst_n)
  );

  // Capture at the pins
  always_ff @(posedge rx_clk) begin
    capture_data <= rx_data;
    capture_ctl <= rx_ctl;
  end

  // Write one entry every lane cycle
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (!lane_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(rx_clk),
      .enable(write_pointer == 4'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[k])
    );

    logic [16:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= {capture_ctl, capture_data};
    end

    assign entry[k] = stored;
  end

  // Bring the write pointer and the lane reset release to the core clock
  sync_cell #(.WIDTH(4)) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  sync_cell #(.WIDTH(1)) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(lane_rst_n),
    .q(lane_ready)
  );

  // Convert the synchronized write pointer to binary
  assign write_sync_binary[3] = write_gray_sync[3];
  assign write_sync_binary[2] = write_sync_binary[3] ^ write_gray_sync[2];
  assign write_sync_binary[1] = write_sync_binary[2] ^ write_gray_sync[1];
  assign write_sync_binary[0] = write_sync_binary[1] ^ write_gray_sync[0];

  // Flag eight or more words behind the head, as the reader sees them, once the lane is out of reset
  assign half_full = lane_ready && 4'(write_sync_binary - read_pointer) >= 4'd8;

  // Flag a lane whose writer has stopped
  // A running lane's synchronized write pointer never stands still for two cycles in a row, even while its phase
  // steps or a Gray bit is sampled at its edge. The flag falls only after two moves in a row, so that it also covers
  // the first word written after a restart, which was captured before the stop.
  assign write_moved = write_gray_sync != write_gray_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_gray_last <= 4'd0;
      write_moved_last <= 1'b1;
      stopped <= 1'b0;
    end else begin
      write_gray_last <= write_gray_sync;
      write_moved_last <= write_moved || !lane_ready;
      if (!lane_ready || (write_moved && write_moved_last)) begin
        stopped <= 1'b0;
      end else if (!write_moved && !write_moved_last) begin
        stopped <= 1'b1;
      end
    end
  end

  // Move the oldest entry into the head register, or empty the FIFO on a flush
  // A lane still in reset keeps its read pointer, since its synchronized write pointer then holds only
  // the value that the stopped flops started with.
  assign fifo_valid = lane_ready && write_gray_sync != read_gray;
  assign load = fifo_valid && (pop || !head_valid);
  assign read_next = read_pointer + 4'd1;
  assign read_word = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      head_valid <= 1'b0;
    end else if (flush && lane_ready) begin
      read_pointer <= write_sync_binary;
      read_gray <= write_gray_sync;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      if (load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= read_word[15:0];
      head_ctl <= read_word[16];
      head_ack_even <= read_word[16] && read_word[15:8] == {KIND_INIT_ACK, 4'h0} && read_word[3:0] == {2'b00, 2'(LANE)};
      head_ack_odd <= read_word[16] && read_word[15:8] == {KIND_INIT_ACK, 4'h1} && read_word[3:0] == {2'b00, 2'(LANE)};
    end
  end

  // Flag an INIT_ACK word of the current epoch
  // Both epochs are decoded at the load, because a word can wait at the head while its link goes down.
  assign head_init_ack = epoch ? head_ack_odd : head_ack_even;

  // Check that the writer never catches up with the reader
  always_ff @(posedge rx_clk) begin
    if (lane_rst_n && lane_ready) begin
      assert (4'(write_pointer - read_pointer) != 4'(ENTRIES - 1));
    end
  end

endmodule
